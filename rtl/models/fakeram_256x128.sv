// =============================================================================
// fakeram_256x128.sv : simulation model, 256x128 single-port macro
// =============================================================================

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  localparam int DEFECT_ROW = 3;
  localparam int DEFECT_BIT = 5;

  logic [127:0] memory [256];
  logic         defect;
  string        requested;
  string        own_path;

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
  // Single port, registered read
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
      end else if (we_in === 1'b0) begin
        rd_out <= memory[addr_in];
        if (defect && addr_in == 8'(DEFECT_ROW)) begin
          rd_out[DEFECT_BIT] <= 1'b0;
        end
      end else begin
        memory[addr_in] <= 'x;
        rd_out          <= 'x;
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
    end
  end

endmodule
