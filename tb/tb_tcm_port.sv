// =============================================================================
// tb_tcm_port.sv : TCM crossbar model for one slice port
// =============================================================================

module tb_tcm_port
  import vlsq_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [8:0]   req_tag,
  input  logic [319:0] req_addr,
  input  logic [15:0]  req_be,
  input  logic [127:0] req_data,
  output logic         req_credit,
  output logic         rsp_valid,
  output logic [8:0]   rsp_tag,
  output logic         rsp_err,
  output logic [127:0] rsp_data,
  input  logic         rsp_credit,
  input  longint       seed
);

  // ===========================================================================
  // State
  // ===========================================================================

  typedef struct {
    bit         write;
    bit [8:0]   tag;
    bit [319:0] addr;
    bit [15:0]  be;
    bit [127:0] data;
  } request_t;

  typedef struct {
    bit         write;
    bit [8:0]   tag;
    bit         err;
    bit [127:0] data;
    longint     ready_cycle;
    request_t   request;
  } response_t;

  request_t  buffer[$];
  response_t responses[$];
  bit        tag_busy[512];
  int        credits_owed;
  int        slice_credits;
  int        own_credits;
  int        release_count;
  bit        lost_pulse;
  rng_t      rng;

  initial begin
    rng = new(seed * 7 + PORT);
    req_credit = 0;
    rsp_valid  = 0;
    rsp_tag    = 0;
    rsp_err    = 0;
    rsp_data   = 0;
    credits_owed  = 0;
    slice_credits = 0;
    own_credits   = 0;
    release_count = -1;
    lost_pulse    = 0;
    foreach (tag_busy[t])
      tag_busy[t] = 0;
  end

  function automatic bit [39:0] byte_address(bit [319:0] lanes, int position);
    return lanes[40 * (position / 2) +: 40] + 40'(position % 2);
  endfunction

  function automatic bit touches(request_t request, bit [39:0] lo, bit [39:0] hi);
    for (int position = 0; position < 16; position++)
      if (request.be[position]) begin
        bit [39:0] address = byte_address(request.addr, position);
        if (address >= lo && address <= hi)
          return 1;
      end
    return 0;
  endfunction

  // ===========================================================================
  // Serve one request against the shared memory
  // ===========================================================================

  function automatic response_t serve(request_t request);
    response_t response;
    bit error = 0;
    for (int position = 0; position < 16; position++)
      if (request.be[position] && in_error_window(byte_address(request.addr, position)))
        error = 1;
    response.write = request.write;
    response.tag   = request.tag;
    response.err   = error;
    response.data  = {rng.next(), rng.next(), rng.next(), rng.next()};
    for (int position = 0; position < 16; position++)
      if (request.be[position]) begin
        bit [39:0] address = byte_address(request.addr, position);
        if (request.write && !error)
          memory[address] = request.data[8 * position +: 8];
        else if (!request.write && !error)
          response.data[8 * position +: 8] = memory_read(address);
      end
    response.ready_cycle = cycle + rng.range(tcm_latency_min[PORT], tcm_latency_max[PORT]);
    response.request     = request;
    if (request.write && error && !store_error_seen) begin
      store_error_seen  = 1;
      store_error_entry = int'(request.tag[7:3]);
    end
    return response;
  endfunction

  function automatic bit eligible(response_t response);
    if (response.ready_cycle > cycle)
      return 0;
    if (hold_write_on && response.write && touches(response.request, hold_write_lo, hold_write_hi))
      return 0;
    if (hold_read_on && !response.write && touches(response.request, hold_read_lo, hold_read_hi))
      return 0;
    return 1;
  endfunction

  // ===========================================================================
  // Cycle
  // ===========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      buffer.delete();
      responses.delete();
      foreach (tag_busy[t])
        tag_busy[t] = 0;
      credits_owed  = tcm_depth[PORT];
      slice_credits = 0;
      own_credits   = 0;
      release_count = 0;
      lost_pulse    = 0;
      if (tcm_early_pulses[PORT])
        lost_pulse = rng.chance(50);
      req_credit <= lost_pulse;
      rsp_valid  <= 0;
      tcm_outstanding[PORT] = 0;
    end else begin

      // Draws are taken apart from the conditions that use them, because the
      // simulator misjudged a draw inside a longer condition.
      bit serve_draw, respond_draw, credit_draw;
      serve_draw   = rng.chance(tcm_serve_pct[PORT]);
      respond_draw = rng.chance(tcm_respond_pct[PORT]);
      credit_draw  = rng.chance(tcm_credit_pct[PORT]);

      // Request from the slice, judged with the credits held before this edge
      if (req_valid) begin
        request_t request;
        if (slice_credits <= 0)
          fail($sformatf("tcm%0d: request without a credit", PORT));
        slice_credits--;
        if (req_be == 0)
          fail($sformatf("tcm%0d: request with no active lane", PORT));
        if (tag_busy[req_tag])
          fail($sformatf("tcm%0d: tag %h reused while outstanding", PORT, req_tag));
        tag_busy[req_tag] = 1;
        request.write = req_write;
        request.tag   = req_tag;
        request.addr  = req_addr;
        request.be    = req_be;
        request.data  = req_data;
        buffer.push_back(request);
      end

      // Credit pulse of the cycle that ends here
      if (req_credit && !lost_pulse)
        slice_credits++;

      // Response credits from the slice
      if (rsp_credit) begin
        own_credits++;
        if (own_credits > 4)
          fail($sformatf("tcm%0d: slice granted more than 4 response credits", PORT));
      end

      // Serve one buffered request, in any order
      if (buffer.size() > 0 && serve_draw) begin
        int pick;
        pick = tcm_reorder[PORT] ? rng.range(0, buffer.size() - 1) : 0;
        responses.push_back(serve(buffer[pick]));
        buffer.delete(pick);
        credits_owed++;
      end

      // Respond, in any order, while a response credit is held
      rsp_valid <= 0;
      if (own_credits > 0 && respond_draw) begin
        int candidates[$];
        candidates.delete();
        foreach (responses[r])
          if (eligible(responses[r]))
            candidates.push_back(r);
        if (candidates.size() > 0) begin
          int pick;
          pick = candidates[tcm_reorder[PORT] ? rng.range(0, candidates.size() - 1) : 0];
          rsp_valid <= 1;
          rsp_tag   <= responses[pick].tag;
          rsp_err   <= responses[pick].err;
          rsp_data  <= responses[pick].data;
          tag_busy[responses[pick].tag] = 0;
          responses.delete(pick);
          own_credits--;
        end
      end

      // Request credits. The pulse driven here is seen on the next edge.
      req_credit <= 0;
      lost_pulse  = 0;
      if (release_count + 1 >= tcm_credit_delay[PORT] && credits_owed > 0 && !tcm_withhold[PORT] &&
          credit_draw) begin
        req_credit <= 1;
        credits_owed--;
      end
      release_count++;

      tcm_outstanding[PORT] = buffer.size() + responses.size();
    end
  end

endmodule
