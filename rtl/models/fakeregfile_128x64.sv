// =============================================================================
// fakeregfile_128x64.sv : simulation model, 128x64 1R1W macro
// =============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam int DEFECT_ROW = 3;
  localparam int DEFECT_BIT = 5;

  logic [63:0] memory [128];
  logic        defect;
  string       requested;
  string       own_path;

  // ---------------------------------------------------------------------------
  // Defect selection
  // ---------------------------------------------------------------------------

  function automatic string normalize_path(input string path);
    string result;
    result = "";
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] == "/") begin
        result = {result, "."};
      end else if (path[index] != "\\" && path[index] != " ") begin
        result = {result, string'(path[index])};
      end
    end
    return result;
  endfunction

  // The path is taken in a block without declarations, so that it names the
  // instance and not a block scope
  initial begin
    defect = 1'b0;
    if ($value$plusargs("sram_defect=%s", requested)) begin
      own_path = normalize_path($sformatf("%m"));
      requested = normalize_path(requested);
      if (requested.len() > 0 && requested.len() <= own_path.len()) begin
        if (own_path.substr(own_path.len() - requested.len(), own_path.len() - 1) == requested) begin
          defect = 1'b1;
          $display("%m: bit %0d of row %0d stuck at 0", DEFECT_BIT, DEFECT_ROW);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write port, bit mask
  // ---------------------------------------------------------------------------

  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      memory[waddr_in] <= 'x;
    end
  end

  // ---------------------------------------------------------------------------
  // Read port, registered output
  // ---------------------------------------------------------------------------

  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= memory[raddr_in];
      if (defect && raddr_in == 7'(DEFECT_ROW)) begin
        rdata_out[DEFECT_BIT] <= 1'b0;
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
