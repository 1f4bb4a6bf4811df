// =============================================================================
// fakeregfile_64x64.sv : simulation model of the 64x64 1R1W macro
// =============================================================================

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam int DEFECT_ROW = 3;
  localparam int DEFECT_BIT = 5;

  logic [63:0] memory [64];
  logic        defect;
  string       wanted;
  string       own_path;

  // ---------------------------------------------------------------------------
  // Defect selection
  // ---------------------------------------------------------------------------

  // +sram_defect=<path> makes one bit of one row stuck at 0 when the given
  // text ends this instance's path, with '/' read as '.'.
  function automatic string normalize(input string text);
    string result;
    result = "";
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] == "/") begin
        result = {result, "."};
      end else if (text[index] != "\\" && text[index] != " ") begin
        result = {result, string'(text[index])};
      end
    end
    return result;
  endfunction

  // No declarations in this block, so that %m names the instance itself
  initial begin
    defect = 1'b0;
    if ($value$plusargs("sram_defect=%s", wanted)) begin
      wanted   = normalize(wanted);
      own_path = normalize($sformatf("%m"));
      if (wanted.len() > 0 && wanted.len() <= own_path.len()) begin
        if (own_path.substr(own_path.len() - wanted.len(), own_path.len() - 1) == wanted) begin
          defect = 1'b1;
          $display("fakeregfile_64x64: defect at %s row %0d bit %0d", own_path, DEFECT_ROW, DEFECT_BIT);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write port
  // ---------------------------------------------------------------------------

  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      memory[waddr_in] <= 'x;
    end
  end

  // ---------------------------------------------------------------------------
  // Registered read port
  // ---------------------------------------------------------------------------

  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= memory[raddr_in];
      if (defect && raddr_in == 6'(DEFECT_ROW)) begin
        rdata_out[DEFECT_BIT] <= 1'b0;
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
