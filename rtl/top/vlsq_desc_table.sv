// =============================================================================
// vlsq_desc_table.sv : descriptor table, 64 entries by 128 bits
// =============================================================================

module vlsq_desc_table (
  input  logic         clk,
  input  logic         rst_n,

  // Write from dispatch, registered here
  input  logic         write_valid,
  input  logic [5:0]   write_row,
  input  logic [127:0] write_data,

  // Read from the issue sequencer flops
  input  logic         read_valid,
  input  logic [5:0]   read_row,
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

  // ---------------------------------------------------------------------------
  // Write registers
  // ---------------------------------------------------------------------------

  logic         write_valid_q;
  logic [5:0]   write_row_q;
  logic [127:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      write_row_q  <= write_row;
      write_data_q <= write_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Two macros side by side
  // ---------------------------------------------------------------------------

  vlsq_regfile_64x64 u_ram_low (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (read_valid),
    .read_row     (read_row),
    .read_data    (read_data[63:0]),
    .write_enable (write_valid_q),
    .write_row    (write_row_q),
    .write_data   (write_data_q[63:0]),
    .bist_en      (bist_en),
    .bist_clear   (bist_clear),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_fail    (bist_fail[0])
  );

  vlsq_regfile_64x64 u_ram_high (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (read_valid),
    .read_row     (read_row),
    .read_data    (read_data[127:64]),
    .write_enable (write_valid_q),
    .write_row    (write_row_q),
    .write_data   (write_data_q[127:64]),
    .bist_en      (bist_en),
    .bist_clear   (bist_clear),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_fail    (bist_fail[1])
  );

endmodule
