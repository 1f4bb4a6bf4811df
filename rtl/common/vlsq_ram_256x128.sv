// =============================================================================
// vlsq_ram_256x128.sv : 256x128 single-port macro with BIST collar
// =============================================================================

module vlsq_ram_256x128 (
  input  logic         clk,
  input  logic         rst_n,

  // Functional port
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   row,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,

  // BIST bus
  input  logic         bist_en,
  input  logic         bist_clear,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_pattern,
  output logic         bist_fail
);

  // ---------------------------------------------------------------------------
  // Collar registers
  // ---------------------------------------------------------------------------

  // The select is held in equal copies, each driving an eighth of the data
  // pins and the first also the control pins, to keep its load small
  localparam int COPIES = 8;

  logic [COPIES-1:0] select_q;
  logic              clear_q;
  logic              write_q;
  logic              read_q;
  logic [7:0]        row_q;
  logic [127:0]      pattern_data_q;

  logic [127:0] pattern_data;

  // Patterns 0 to 3: zeros, ones, checkerboard, inverse checkerboard
  always_comb begin
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      pattern_data[bit_index] = bist_pattern[1] ? (bist_addr[0] ^ bit_index[0] ^ bist_pattern[0])
                                                : bist_pattern[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= '0;
      clear_q  <= 1'b0;
      write_q  <= 1'b0;
      read_q   <= 1'b0;
    end else begin
      select_q <= {COPIES{bist_en}};
      clear_q  <= bist_clear;
      write_q  <= bist_en & bist_write;
      read_q   <= bist_en & bist_read;
    end
  end

  always_ff @(posedge clk) begin
    row_q          <= bist_addr;
    pattern_data_q <= pattern_data;
  end

  // ---------------------------------------------------------------------------
  // Macro, one collar mux on each input
  // ---------------------------------------------------------------------------

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wd;
  logic [127:0] macro_rd;

  vlsq_collar_mux #(.WIDTH(10)) u_control_mux (
    .select           (select_q[0]),
    .test_value       ({write_q | read_q, write_q, row_q}),
    .functional_value ({enable, write_enable, row}),
    .macro_value      ({macro_ce, macro_we, macro_addr})
  );

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_data
    vlsq_collar_mux #(.WIDTH(16)) u_data_mux (
      .select           (select_q[copy]),
      .test_value       (pattern_data_q[16*copy +: 16]),
      .functional_value (write_data[16*copy +: 16]),
      .macro_value      (macro_wd[16*copy +: 16])
    );
  end

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wd),
    .rd_out  (macro_rd)
  );

  // Read data straight into a flop
  logic [127:0] rdata_q;

  always_ff @(posedge clk) begin
    rdata_q <= macro_rd;
  end

  assign read_data = rdata_q;

  // ---------------------------------------------------------------------------
  // Compare one cycle after capture
  // ---------------------------------------------------------------------------

  logic         expect_valid_1;
  logic         expect_valid_2;
  logic [127:0] expect_data_1;
  logic [127:0] expect_data_2;
  logic         fail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_valid_1 <= 1'b0;
      expect_valid_2 <= 1'b0;
    end else begin
      expect_valid_1 <= select_q[0] & read_q & ~write_q;
      expect_valid_2 <= expect_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    expect_data_1 <= pattern_data_q;
    expect_data_2 <= expect_data_1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_q) begin
      fail_q <= 1'b0;
    end else if (expect_valid_2 && rdata_q != expect_data_2) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

endmodule
