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
  localparam int BRIDGE_ROW = 6;
  localparam int BRIDGE_BIT = 8;

  logic [63:0] memory [64];
  logic        defect;
  logic         bridge;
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

  // No declarations in this block, so that %m names the instance itself
  initial begin
    defect = 1'b0;
    if ($value$plusargs("sram_defect=%s", wanted)) begin
      wanted   = normalize(wanted);
      own_path = normalize($sformatf("%m"));
      if (path_matches(own_path, wanted)) begin
        defect = 1'b1;
        $display("fakeregfile_64x64: defect at %s row %0d bit %0d", own_path, DEFECT_ROW, DEFECT_BIT);
      end
    end
  end

  // +sram_bridge shorts two neighbouring bits of one row, which read as
  // their AND. Only the checkerboard backgrounds write them apart.
  initial begin
    bridge = 1'b0;
    if ($value$plusargs("sram_bridge=%s", wanted)) begin
      own_path = normalize($sformatf("%m"));
      wanted = normalize(wanted);
      if (path_matches(own_path, wanted)) begin
        bridge = 1'b1;
        $display("%m: bits %0d and %0d of row %0d bridged", BRIDGE_BIT, BRIDGE_BIT + 1, BRIDGE_ROW);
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
      if (bridge && raddr_in == 6'(BRIDGE_ROW)) begin
        rdata_out[BRIDGE_BIT]     <= memory[raddr_in][BRIDGE_BIT] & memory[raddr_in][BRIDGE_BIT + 1];
        rdata_out[BRIDGE_BIT + 1] <= memory[raddr_in][BRIDGE_BIT] & memory[raddr_in][BRIDGE_BIT + 1];
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
