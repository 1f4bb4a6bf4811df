// =============================================================================
// tb_ring_master.sv : register ring master on ring_clk
// =============================================================================

module tb_ring_master
  import vlsq_tb_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  longint ring_cycle;
  bit     previous_valid;
  int     reset_edges;
  int     since_release;
  bit     ring_reset_seen;

  initial begin
    ring_in_valid   = 0;
    ring_in_data    = 0;
    ring_cycle      = 0;
    previous_valid  = 0;
    reset_edges     = 0;
    since_release   = 100;
    ring_reset_seen = 0;
  end

  // ===========================================================================
  // Node timing: every byte leaves one cycle after it enters
  // ===========================================================================

  // The ring reset may take four ring cycles to reach the node, as the core
  // reset does, so the node is judged from the fifth edge of a reset on.
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (!ring_rst_n) begin
      reset_edges++;
      since_release = 0;
      ring_reset_seen = 1;
      if (reset_edges >= 5 && ring_out_valid !== 1'b0)
        fail("ring_out_valid not low during ring reset");
    end else begin
      reset_edges = 0;
      if (since_release < 100)
        since_release++;
      if (since_release >= 6) begin
        if (ring_out_valid && !previous_valid)
          fail("ring_out_valid with no byte entering the cycle before");
        if (!ring_out_valid && previous_valid)
          fail("ring byte entered and did not leave one cycle later");
      end
      if (ring_reset_seen && since_release > 4 && $isunknown(ring_out_valid))
        fail("ring_out_valid unknown");
    end
    previous_valid <= ring_in_valid && ring_rst_n;
  end

  // ===========================================================================
  // Frames
  // ===========================================================================

  // Sends up to three bytes and returns what leaves the node for each. Bytes
  // are driven and the node's output sampled at the falling edge, away from
  // the edge on which the node's flops load.
  task automatic frame(input bit [7:0] header, input bit [7:0] address, input bit [7:0] data,
                       input int length, output bit [7:0] out[3], output bit out_valid[3]);
    for (int b = 0; b < 3; b++) begin
      out[b] = 0;
      out_valid[b] = 0;
    end
    for (int b = 0; b <= length; b++) begin
      @(negedge ring_clk);
      if (b >= 1) begin
        out_valid[b - 1] = ring_out_valid;
        out[b - 1]       = ring_out_data;
      end
      if (b < length) begin
        ring_in_valid = 1;
        ring_in_data  = b == 0 ? header : b == 1 ? address : data;
      end else begin
        ring_in_valid = 0;
        ring_in_data  = 8'h00;
      end
    end
  endtask

  task automatic write_register(input bit [7:0] address, input bit [7:0] data);
    bit [7:0] out[3];
    bit       out_valid[3];
    frame(8'h80, address, data, 3, out, out_valid);
    if (!(out_valid[0] && out_valid[1] && out_valid[2]))
      fail($sformatf("ring write %h: frame did not leave the node", address));
    else if (out[0] != 8'h88 || out[1] != address || out[2] != data)
      fail($sformatf("ring write %h: node returned %h %h %h", address, out[0], out[1], out[2]));
  endtask

  task automatic read_register(input bit [7:0] address, output bit [7:0] data);
    bit [7:0] out[3];
    bit       out_valid[3];
    frame(8'h00, address, 8'h00, 3, out, out_valid);
    data = out[2];
    if (!(out_valid[0] && out_valid[1] && out_valid[2]))
      fail($sformatf("ring read %h: frame did not leave the node", address));
    else if (out[0] != 8'h08 || out[1] != address)
      fail($sformatf("ring read %h: node returned header %h address %h", address, out[0], out[1]));
  endtask

  // A frame for another node passes with its hop count less one
  task automatic pass_through(input bit [7:0] header, input bit [7:0] address, input bit [7:0] data);
    bit [7:0] out[3];
    bit       out_valid[3];
    bit [7:0] expected;
    frame(header, address, data, 3, out, out_valid);
    expected = header[3] ? header : {header[7], header[6:4] - 3'd1, header[3:0]};
    if (!(out_valid[0] && out_valid[1] && out_valid[2]))
      fail("ring pass-through frame did not leave the node");
    else if (out[0] != expected || out[1] != address || out[2] != data)
      fail($sformatf("ring pass-through %h %h %h returned %h %h %h",
                     header, address, data, out[0], out[1], out[2]));
  endtask

  // A frame shorter than three bytes is not served. Its header still leaves
  // as if the frame were served or passed on, and its address byte unchanged.
  task automatic short_frame(input bit [7:0] header, input bit [7:0] address, input int length);
    bit [7:0] out[3];
    bit       out_valid[3];
    bit [7:0] expected;
    frame(header, address, 8'h00, length, out, out_valid);
    if (header[3])
      expected = header;
    else if (header[6:4] == 0)
      expected = header | 8'h08;
    else
      expected = {header[7], header[6:4] - 3'd1, header[3:0]};
    if (!out_valid[0] || (length > 1 && !out_valid[1]))
      fail($sformatf("ring short frame of %0d bytes did not leave the node", length));
    else if (out[0] != expected || (length > 1 && out[1] != address))
      fail($sformatf("ring short frame %h %h of %0d bytes returned %h %h, expected %h %h",
                     header, address, length, out[0], out[1], expected, address));
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

endmodule
