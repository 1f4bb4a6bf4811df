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
  localparam int BRIDGE_ROW = 6;
  localparam int BRIDGE_BIT = 8;

  logic [127:0] memory [256];
  logic         defect;
  logic         bridge;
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

  // A netlist flattened for simulation may name the macro by its whole path
  // in one escaped name, with a prefix of its own (u_u_lrb.u_ram_high.u_macro),
  // so a requested name also matches the end of a name after an underscore
  function automatic bit path_matches(input string own, input string requested);
    int own_end;
    int requested_end;
    own_end = own.len();
    requested_end = requested.len();
    if (requested_end == 0) begin
      return 1'b0;
    end
    while (requested_end > 0) begin
      int    own_start;
      int    requested_start;
      string own_name;
      string requested_name;
      if (own_end <= 0) begin
        return 1'b0;
      end
      own_start = own_end;
      while (own_start > 0 && own[own_start - 1] != ".") begin
        own_start--;
      end
      requested_start = requested_end;
      while (requested_start > 0 && requested[requested_start - 1] != ".") begin
        requested_start--;
      end
      own_name = own.substr(own_start, own_end - 1);
      requested_name = requested.substr(requested_start, requested_end - 1);
      if (own_name != requested_name) begin
        if (own_name.len() <= requested_name.len()) begin
          return 1'b0;
        end
        if (own_name.substr(own_name.len() - requested_name.len() - 1, own_name.len() - 1) != {"_", requested_name}) begin
          return 1'b0;
        end
      end
      own_end = own_start - 1;
      requested_end = requested_start - 1;
    end
    return 1'b1;
  endfunction

  // The path is taken in a block without declarations, so that it names the
  // instance and not a block scope
  initial begin
    defect = 1'b0;
    if ($value$plusargs("sram_defect=%s", requested)) begin
      own_path = normalize_path($sformatf("%m"));
      requested = normalize_path(requested);
      if (path_matches(own_path, requested)) begin
        defect = 1'b1;
        $display("%m: bit %0d of row %0d stuck at 0", DEFECT_BIT, DEFECT_ROW);
      end
    end
  end

  // +sram_bridge shorts two neighbouring bits of one row, which read as
  // their AND. Only the checkerboard backgrounds write them apart.
  initial begin
    bridge = 1'b0;
    if ($value$plusargs("sram_bridge=%s", requested)) begin
      own_path = normalize_path($sformatf("%m"));
      requested = normalize_path(requested);
      if (path_matches(own_path, requested)) begin
        bridge = 1'b1;
        $display("%m: bits %0d and %0d of row %0d bridged", BRIDGE_BIT, BRIDGE_BIT + 1, BRIDGE_ROW);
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
        if (bridge && addr_in == 8'(BRIDGE_ROW)) begin
          rd_out[BRIDGE_BIT]     <= memory[addr_in][BRIDGE_BIT] & memory[addr_in][BRIDGE_BIT + 1];
          rd_out[BRIDGE_BIT + 1] <= memory[addr_in][BRIDGE_BIT] & memory[addr_in][BRIDGE_BIT + 1];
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
