// =============================================================================
// vlsq_ring_event.sv : sticky event crossing from clk to the ring
// =============================================================================

module vlsq_ring_event #(
  parameter int WIDTH = 1
) (
  // Core side
  input  logic             clk,
  input  logic             rst_n,
  input  logic             event_valid,
  input  logic [WIDTH-1:0] event_data,

  // Ring side
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  output logic             arrived,
  output logic [WIDTH-1:0] arrived_data
);

  // ===========================================================================
  // Core side: one event in flight, the first later one waits
  // ===========================================================================

  logic             request;
  logic [WIDTH-1:0] request_data;
  logic             waiting;
  logic [WIDTH-1:0] waiting_data;
  logic             acknowledge_sync;
  logic             launch;

  assign launch = ~request & ~acknowledge_sync & (waiting | event_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (request && acknowledge_sync) begin
        request <= 1'b0;
      end else if (launch) begin
        request <= 1'b1;
      end
      if (launch) begin
        waiting <= 1'b0;
      end else if (event_valid) begin
        waiting <= 1'b1;
      end
    end
  end

  // Data is held stable while the request is up
  always_ff @(posedge clk) begin
    if (launch) begin
      request_data <= waiting ? waiting_data : event_data;
    end
    if (event_valid && !waiting && !launch) begin
      waiting_data <= event_data;
    end
  end

  // ===========================================================================
  // Ring side
  // ===========================================================================

  logic request_sync;
  logic acknowledge;

  vlsq_sync u_request_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      acknowledge  <= 1'b0;
      arrived      <= 1'b0;
      arrived_data <= '0;
    end else begin
      arrived     <= request_sync & ~acknowledge;
      acknowledge <= request_sync;
      if (request_sync && !acknowledge) begin
        arrived_data <= request_data;
      end
    end
  end

  vlsq_sync u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

endmodule
