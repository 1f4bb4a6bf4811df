// =============================================================================
// vlsq_regfile_128x64.sv : 128x64 1R1W macro with BIST collar
// =============================================================================

module vlsq_regfile_128x64 (
  input  logic        clk,
  input  logic        rst_n,

  // Functional ports
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,

  // BIST bus
  input  logic        bist_en,
  input  logic        bist_clear,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  output logic        bist_fail
);

  // ---------------------------------------------------------------------------
  // Collar registers
  // ---------------------------------------------------------------------------

  // The select is held in equal copies, each driving a quarter of the data
  // pins and the first also the control pins, to keep its load small
  localparam int COPIES = 4;

  logic [COPIES-1:0] select_q;
  logic              clear_q;
  logic              write_q;
  logic              read_q;
  logic [6:0]        row_q;
  logic [63:0]       pattern_data_q;

  logic        row_in_range;
  logic [63:0] pattern_data;

  // Rows 128 to 255 of the March belong to the larger macros
  assign row_in_range = ~bist_addr[7];

  // Patterns 0 to 3: zeros, ones, checkerboard, inverse checkerboard
  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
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
      write_q  <= bist_en & bist_write & row_in_range;
      read_q   <= bist_en & bist_read & row_in_range;
    end
  end

  always_ff @(posedge clk) begin
    row_q          <= bist_addr[6:0];
    pattern_data_q <= pattern_data;
  end

  // ---------------------------------------------------------------------------
  // Macro, one collar mux on each input
  // ---------------------------------------------------------------------------

  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;

  vlsq_collar_mux #(.WIDTH(16)) u_control_mux (
    .select           (select_q[0]),
    .test_value       ({read_q, row_q, write_q, row_q}),
    .functional_value ({read_enable, read_row, write_enable, write_row}),
    .macro_value      ({macro_ren, macro_raddr, macro_wen, macro_waddr})
  );

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_data
    vlsq_collar_mux #(.WIDTH(16)) u_data_mux (
      .select           (select_q[copy]),
      .test_value       (pattern_data_q[16*copy +: 16]),
      .functional_value (write_data[16*copy +: 16]),
      .macro_value      (macro_wdata[16*copy +: 16])
    );
  end

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

  // Read data straight into a flop
  logic [63:0] rdata_q;

  always_ff @(posedge clk) begin
    rdata_q <= macro_rdata;
  end

  assign read_data = rdata_q;

  // ---------------------------------------------------------------------------
  // Compare one cycle after capture
  // ---------------------------------------------------------------------------

  logic        expect_valid_1;
  logic        expect_valid_2;
  logic [63:0] expect_data_1;
  logic [63:0] expect_data_2;
  logic        fail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_valid_1 <= 1'b0;
      expect_valid_2 <= 1'b0;
    end else begin
      expect_valid_1 <= select_q[0] & read_q;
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
