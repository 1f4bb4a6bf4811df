// =============================================================================
// vlsq_regfile_64x64.sv : 64x64 1R1W macro with BIST collar
// =============================================================================

module vlsq_regfile_64x64 (
  input  logic        clk,
  input  logic        rst_n,

  // Functional ports, driven from flops
  input  logic        read_enable,
  input  logic [5:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_row,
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

  logic        select_q;
  logic        clear_q;
  logic        write_q;
  logic        read_q;
  logic [5:0]  row_q;
  logic [63:0] pattern_data_q;

  logic        row_in_range;
  logic [63:0] pattern_data;

  assign row_in_range = (bist_addr[7:6] == 2'b00);

  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      case (bist_pattern)
        2'd0: pattern_data[bit_index] = 1'b0;
        2'd1: pattern_data[bit_index] = 1'b1;
        2'd2: pattern_data[bit_index] = bist_addr[0] ^ bit_index[0];
        default: pattern_data[bit_index] = ~(bist_addr[0] ^ bit_index[0]);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= 1'b0;
      clear_q  <= 1'b0;
      write_q  <= 1'b0;
      read_q   <= 1'b0;
    end else begin
      select_q <= bist_en;
      clear_q  <= bist_clear;
      write_q  <= bist_en & bist_write & row_in_range;
      read_q   <= bist_en & bist_read & row_in_range;
    end
  end

  always_ff @(posedge clk) begin
    row_q          <= bist_addr[5:0];
    pattern_data_q <= pattern_data;
  end

  // ---------------------------------------------------------------------------
  // Macro, one collar mux on each input
  // ---------------------------------------------------------------------------

  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;

  assign macro_ren   = select_q ? read_q         : read_enable;
  assign macro_raddr = select_q ? row_q          : read_row;
  assign macro_wen   = select_q ? write_q        : write_enable;
  assign macro_waddr = select_q ? row_q          : write_row;
  assign macro_wdata = select_q ? pattern_data_q : write_data;

  fakeregfile_64x64 u_macro (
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
      expect_valid_1 <= select_q & read_q;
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
