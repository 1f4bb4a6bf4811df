// =============================================================================
// vlsq_sdb.sv : store data buffer, two 128x64 macros
// =============================================================================

module vlsq_sdb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Row writes from the store-data port
  input  logic         wr_valid,
  input  logic         wr_idx,
  input  logic [7:0]   wr_row,
  input  logic [127:0] wr_data,

  // Reads: forwarding output commands first, then drains
  input  logic         forward_read,
  input  logic [6:0]   forward_row,
  input  logic         drain_read,
  input  logic [6:0]   drain_row,
  output logic         drain_grant,
  output logic [127:0] read_data,

  // BIST bus
  input  logic         bist_en,
  input  logic         bist_clear,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_pattern,
  output logic [1:0]   bist_fail
);

  logic       write_enable;
  logic       read_enable;
  logic [6:0] read_row;

  assign write_enable = wr_valid & ~wr_idx;
  assign drain_grant  = ~forward_read;
  assign read_enable  = forward_read | drain_read;
  assign read_row     = forward_read ? forward_row : drain_row;

  vlsq_regfile_128x64 u_ram_low (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data[63:0]),
    .write_enable (write_enable),
    .write_row    (wr_row[6:0]),
    .write_data   (wr_data[63:0]),
    .bist_en      (bist_en),
    .bist_clear   (bist_clear),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_fail    (bist_fail[0])
  );

  vlsq_regfile_128x64 u_ram_high (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data[127:64]),
    .write_enable (write_enable),
    .write_row    (wr_row[6:0]),
    .write_data   (wr_data[127:64]),
    .bist_en      (bist_en),
    .bist_clear   (bist_clear),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_fail    (bist_fail[1])
  );

  // The checks start after the first reset of 3 cycles or more. From a
  // random start the reset pipeline can show a shorter pulse before the
  // pin's reset reaches it, while the other registers hold any value. In the
  // test modes the flops hold scan data, so the checks stop there until the
  // next such reset.
  logic [1:0] reset_cycles = 2'd0;

  always_ff @(posedge clk) begin
    if (test_mode) begin
      reset_cycles <= 2'd0;
    end else if (!rst_n) begin
      reset_cycles <= reset_cycles + 2'(reset_cycles != 2'd3);
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= 2'd0;
    end else begin
      data_row_range: assert (!write_enable || !wr_row[7]);
      one_drain: assert (!(drain_read && forward_read));
    end
  end

endmodule
