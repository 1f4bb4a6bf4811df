// =============================================================================
// vlsq_lrb.sv : load return buffer, two 128x64 macros
// =============================================================================

module vlsq_lrb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Response writes
  input  logic         write,
  input  logic [6:0]   write_row,
  input  logic [127:0] write_data,
  input  logic         write_low,
  input  logic         write_high,
  input  logic         write_err,

  // Output command reads
  input  logic         read,
  input  logic [6:0]   read_row,
  output logic [127:0] read_data,
  output logic         read_err,

  // BIST bus
  input  logic         bist_en,
  input  logic         bist_clear,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_pattern,
  output logic [1:0]   bist_fail
);

  // ---------------------------------------------------------------------------
  // Row error flags
  // ---------------------------------------------------------------------------

  // Every row is read once per load beat, so the read clears its flag for the
  // next load in that entry
  logic [127:0] row_err;
  logic         read_err_q1;
  logic         read_err_q2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_err     <= '0;
      read_err_q1 <= 1'b0;
      read_err_q2 <= 1'b0;
    end else begin
      if (read) begin
        row_err[read_row] <= 1'b0;
      end
      if (write && write_err) begin
        row_err[write_row] <= 1'b1;
      end
      read_err_q1 <= read & row_err[read_row];
      read_err_q2 <= read_err_q1;
    end
  end

  assign read_err = read_err_q2;

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  vlsq_regfile_128x64 u_ram_low (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (read),
    .read_row     (read_row),
    .read_data    (read_data[63:0]),
    .write_enable (write & write_low),
    .write_row    (write_row),
    .write_data   (write_data[63:0]),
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
    .read_enable  (read),
    .read_row     (read_row),
    .read_data    (read_data[127:64]),
    .write_enable (write & write_high),
    .write_row    (write_row),
    .write_data   (write_data[127:64]),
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
      no_collision: assert (!(read && write && read_row == write_row));
    end
  end

endmodule
