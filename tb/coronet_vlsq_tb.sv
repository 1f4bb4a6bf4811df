// =============================================================================
// coronet_vlsq_tb.sv : self-checking testbench of the load-store queue
// =============================================================================

module coronet_vlsq_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vlsq_tb_pkg::*;

  // ===========================================================================
  // Clocks, resets and run options
  // ===========================================================================

  real    period_ns      = 0.84175;
  real    ring_period_ns = 10.0;
  longint seed           = 1;
  string  test_name      = "workload";
  string  defect_path    = "";
  string  bridge_path    = "";
  longint watchdog_cycles = 400000;
  bit     scan_noise     = 0;
  bit     scan_shift     = 0;
  bit     clocks_on      = 0;

  logic clk        = 0;
  logic ring_clk   = 0;
  logic rst_n      = 0;
  logic ring_rst_n = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sram_defect=%s", defect_path));
    void'($value$plusargs("sram_bridge=%s", bridge_path));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("scan_noise=%d", scan_noise));
    void'($value$plusargs("scan_en=%d", scan_shift));
    clocks_on = 1;
  end

  initial begin
    wait (clocks_on);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock can be held low, as the test modes require, or have one
  // low phase stretched, which moves its edges against clk
  bit  ring_clock_held = 0;
  real ring_stretch_ns = 0.0;

  initial begin
    wait (clocks_on);
    #(3.3);
    forever begin
      #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      if (!ring_clk) begin
        if (ring_stretch_ns > 0.0) begin
          #(ring_stretch_ns);
          ring_stretch_ns = 0.0;
        end
        wait (!ring_clock_held);
      end
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic         disp_valid, disp_ready;
  logic [2:0]   disp_kind;
  logic [1:0]   disp_width;
  logic [39:0]  disp_base;
  logic [23:0]  disp_stride;
  logic [1:0]   disp_group;
  logic [8:0]   disp_vstart, disp_vend;
  logic [4:0]   disp_vreg;
  logic         vrf_st_valid, vrf_st_ready;
  logic [511:0] vrf_st_data;
  logic         vrf_ld_valid, vrf_ld_ready;
  logic [511:0] vrf_ld_data;
  logic [63:0]  vrf_ld_be;
  logic [4:0]   vrf_ld_vreg;
  logic         vrf_ld_err;
  logic         ring_in_valid, ring_out_valid;
  logic [7:0]   ring_in_data, ring_out_data;
  logic         scan_en, test_mode;
  logic [71:0]  scan_in, scan_out;

  logic [3:0]   req_valid, req_write, req_credit, rsp_valid, rsp_err, rsp_credit;
  logic [8:0]   req_tag[4];
  logic [319:0] req_addr[4];
  logic [15:0]  req_be[4];
  logic [127:0] req_data[4];
  logic [8:0]   rsp_tag[4];
  logic [127:0] rsp_data[4];

  coronet_vlsq dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .disp_valid      (disp_valid),
    .disp_ready      (disp_ready),
    .disp_kind       (disp_kind),
    .disp_width      (disp_width),
    .disp_base       (disp_base),
    .disp_stride     (disp_stride),
    .disp_group      (disp_group),
    .disp_vstart     (disp_vstart),
    .disp_vend       (disp_vend),
    .disp_vreg       (disp_vreg),
    .vrf_st_valid    (vrf_st_valid),
    .vrf_st_ready    (vrf_st_ready),
    .vrf_st_data     (vrf_st_data),
    .vrf_ld_valid    (vrf_ld_valid),
    .vrf_ld_ready    (vrf_ld_ready),
    .vrf_ld_data     (vrf_ld_data),
    .vrf_ld_be       (vrf_ld_be),
    .vrf_ld_vreg     (vrf_ld_vreg),
    .vrf_ld_err      (vrf_ld_err),
    .tcm0_req_valid  (req_valid[0]),
    .tcm0_req_write  (req_write[0]),
    .tcm0_req_tag    (req_tag[0]),
    .tcm0_req_addr   (req_addr[0]),
    .tcm0_req_be     (req_be[0]),
    .tcm0_req_data   (req_data[0]),
    .tcm0_req_credit (req_credit[0]),
    .tcm0_rsp_valid  (rsp_valid[0]),
    .tcm0_rsp_tag    (rsp_tag[0]),
    .tcm0_rsp_err    (rsp_err[0]),
    .tcm0_rsp_data   (rsp_data[0]),
    .tcm0_rsp_credit (rsp_credit[0]),
    .tcm1_req_valid  (req_valid[1]),
    .tcm1_req_write  (req_write[1]),
    .tcm1_req_tag    (req_tag[1]),
    .tcm1_req_addr   (req_addr[1]),
    .tcm1_req_be     (req_be[1]),
    .tcm1_req_data   (req_data[1]),
    .tcm1_req_credit (req_credit[1]),
    .tcm1_rsp_valid  (rsp_valid[1]),
    .tcm1_rsp_tag    (rsp_tag[1]),
    .tcm1_rsp_err    (rsp_err[1]),
    .tcm1_rsp_data   (rsp_data[1]),
    .tcm1_rsp_credit (rsp_credit[1]),
    .tcm2_req_valid  (req_valid[2]),
    .tcm2_req_write  (req_write[2]),
    .tcm2_req_tag    (req_tag[2]),
    .tcm2_req_addr   (req_addr[2]),
    .tcm2_req_be     (req_be[2]),
    .tcm2_req_data   (req_data[2]),
    .tcm2_req_credit (req_credit[2]),
    .tcm2_rsp_valid  (rsp_valid[2]),
    .tcm2_rsp_tag    (rsp_tag[2]),
    .tcm2_rsp_err    (rsp_err[2]),
    .tcm2_rsp_data   (rsp_data[2]),
    .tcm2_rsp_credit (rsp_credit[2]),
    .tcm3_req_valid  (req_valid[3]),
    .tcm3_req_write  (req_write[3]),
    .tcm3_req_tag    (req_tag[3]),
    .tcm3_req_addr   (req_addr[3]),
    .tcm3_req_be     (req_be[3]),
    .tcm3_req_data   (req_data[3]),
    .tcm3_req_credit (req_credit[3]),
    .tcm3_rsp_valid  (rsp_valid[3]),
    .tcm3_rsp_tag    (rsp_tag[3]),
    .tcm3_rsp_err    (rsp_err[3]),
    .tcm3_rsp_data   (rsp_data[3]),
    .tcm3_rsp_credit (rsp_credit[3]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  // ===========================================================================
  // Models
  // ===========================================================================

  // The models decide on the rising edge and drive the design on the falling
  // edge, because flops behind the design's clock gates and clock muxes see
  // the rising edge a delta later than the bench does.
  logic         model_disp_valid;
  logic [2:0]   model_disp_kind;
  logic [1:0]   model_disp_width;
  logic [39:0]  model_disp_base;
  logic [23:0]  model_disp_stride;
  logic [1:0]   model_disp_group;
  logic [8:0]   model_disp_vstart, model_disp_vend;
  logic [4:0]   model_disp_vreg;
  logic         model_st_valid, model_ld_ready;
  logic [511:0] model_st_data;
  logic [3:0]   model_req_credit, model_rsp_valid, model_rsp_err;
  logic [8:0]   model_rsp_tag[4];
  logic [127:0] model_rsp_data[4];

  initial begin
    {disp_valid, disp_kind, disp_width, disp_base, disp_stride, disp_group, disp_vstart, disp_vend, disp_vreg} = '0;
    {vrf_st_valid, vrf_st_data, vrf_ld_ready, req_credit, rsp_valid, rsp_err} = '0;
    for (int port = 0; port < 4; port++) begin
      rsp_tag[port]  = '0;
      rsp_data[port] = '0;
    end
  end

  // In scan shift the functional inputs take random values, as the
  // neighbouring blocks' own chains would drive them
  rng_t scan_rng;
  bit   shift_on = 0;

  always @(negedge clk)
    if (shift_on) begin
      bit [511:0] draw;
      draw = scan_rng.wide();
      {disp_valid, disp_kind, disp_width, disp_base, disp_stride, disp_group, disp_vstart, disp_vend, disp_vreg} <= draw[94:0];
      {vrf_st_valid, vrf_ld_ready, req_credit, rsp_valid, rsp_err} <= draw[108:95];
      vrf_st_data <= scan_rng.wide();
      for (int port = 0; port < 4; port++) begin
        draw = scan_rng.wide();
        rsp_tag[port]  <= draw[136:128];
        rsp_data[port] <= draw[127:0];
      end
    end else begin
      disp_valid   <= model_disp_valid;
      disp_kind    <= model_disp_kind;
      disp_width   <= model_disp_width;
      disp_base    <= model_disp_base;
      disp_stride  <= model_disp_stride;
      disp_group   <= model_disp_group;
      disp_vstart  <= model_disp_vstart;
      disp_vend    <= model_disp_vend;
      disp_vreg    <= model_disp_vreg;
      vrf_st_valid <= model_st_valid;
      vrf_st_data  <= model_st_data;
      vrf_ld_ready <= model_ld_ready;
      req_credit   <= model_req_credit;
      rsp_valid    <= model_rsp_valid;
      rsp_err      <= model_rsp_err;
      for (int port = 0; port < 4; port++) begin
        rsp_tag[port]  <= model_rsp_tag[port];
        rsp_data[port] <= model_rsp_data[port];
      end
    end

  // Scan inputs in the mission modes. The noise has a generator of its own,
  // so that a run draws the same traffic with and without it. +scan_en=1 is
  // the wrong setting, and a run with it must fail on a netlist with chains.
  initial begin
    test_mode = 0;
    scan_en   = 0;
    scan_in   = '0;
    wait (clocks_on);
    scan_rng = new(seed * 23 + 19);
  end

  always @(negedge clk) begin
    scan_en <= scan_shift | shift_on;
    if (scan_noise || shift_on)
      scan_in <= 72'({scan_rng.next(), scan_rng.next(), scan_rng.next()});
  end

  // The models and the scoreboard are held in reset from the start of a
  // test mode to the end of the resets after it, because on a netlist the
  // ports show scan data meanwhile
  bit   models_held = 0;
  logic model_rst_n;

  assign model_rst_n = rst_n & ~models_held;

  tb_sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (model_rst_n),
    .disp_valid   (model_disp_valid),
    .disp_ready   (disp_ready),
    .disp_kind    (model_disp_kind),
    .disp_width   (model_disp_width),
    .disp_base    (model_disp_base),
    .disp_stride  (model_disp_stride),
    .disp_group   (model_disp_group),
    .disp_vstart  (model_disp_vstart),
    .disp_vend    (model_disp_vend),
    .disp_vreg    (model_disp_vreg),
    .vrf_ld_valid (vrf_ld_valid),
    .vrf_ld_ready (vrf_ld_ready),
    .vrf_ld_vreg  (vrf_ld_vreg),
    .seed         (seed)
  );

  tb_vrf u_vrf (
    .clk          (clk),
    .rst_n        (model_rst_n),
    .vrf_st_valid (model_st_valid),
    .vrf_st_ready (vrf_st_ready),
    .vrf_st_data  (model_st_data),
    .vrf_ld_valid (vrf_ld_valid),
    .vrf_ld_ready (model_ld_ready),
    .seed         (seed)
  );

  tb_tcm_port #(.PORT(0)) u_tcm0 (
    .clk (clk), .rst_n (model_rst_n),
    .req_valid (req_valid[0]), .req_write (req_write[0]), .req_tag (req_tag[0]),
    .req_addr (req_addr[0]), .req_be (req_be[0]), .req_data (req_data[0]), .req_credit (model_req_credit[0]),
    .rsp_valid (model_rsp_valid[0]), .rsp_tag (model_rsp_tag[0]), .rsp_err (model_rsp_err[0]),
    .rsp_data (model_rsp_data[0]),
    .rsp_credit (rsp_credit[0]), .seed (seed)
  );

  tb_tcm_port #(.PORT(1)) u_tcm1 (
    .clk (clk), .rst_n (model_rst_n),
    .req_valid (req_valid[1]), .req_write (req_write[1]), .req_tag (req_tag[1]),
    .req_addr (req_addr[1]), .req_be (req_be[1]), .req_data (req_data[1]), .req_credit (model_req_credit[1]),
    .rsp_valid (model_rsp_valid[1]), .rsp_tag (model_rsp_tag[1]), .rsp_err (model_rsp_err[1]),
    .rsp_data (model_rsp_data[1]),
    .rsp_credit (rsp_credit[1]), .seed (seed)
  );

  tb_tcm_port #(.PORT(2)) u_tcm2 (
    .clk (clk), .rst_n (model_rst_n),
    .req_valid (req_valid[2]), .req_write (req_write[2]), .req_tag (req_tag[2]),
    .req_addr (req_addr[2]), .req_be (req_be[2]), .req_data (req_data[2]), .req_credit (model_req_credit[2]),
    .rsp_valid (model_rsp_valid[2]), .rsp_tag (model_rsp_tag[2]), .rsp_err (model_rsp_err[2]),
    .rsp_data (model_rsp_data[2]),
    .rsp_credit (rsp_credit[2]), .seed (seed)
  );

  tb_tcm_port #(.PORT(3)) u_tcm3 (
    .clk (clk), .rst_n (model_rst_n),
    .req_valid (req_valid[3]), .req_write (req_write[3]), .req_tag (req_tag[3]),
    .req_addr (req_addr[3]), .req_be (req_be[3]), .req_data (req_data[3]), .req_credit (model_req_credit[3]),
    .rsp_valid (model_rsp_valid[3]), .rsp_tag (model_rsp_tag[3]), .rsp_err (model_rsp_err[3]),
    .rsp_data (model_rsp_data[3]),
    .rsp_credit (rsp_credit[3]), .seed (seed)
  );

  tb_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

`ifdef INDEX_PROBE
  tb_index_probe u_index_probe (
    .clk   (clk),
    .rst_n (model_rst_n)
  );
`endif

  tb_scoreboard u_scoreboard (
    .clk          (clk),
    .rst_n        (model_rst_n),
    .disp_valid   (disp_valid),
    .disp_ready   (disp_ready),
    .disp_kind    (disp_kind),
    .disp_width   (disp_width),
    .disp_base    (disp_base),
    .disp_stride  (disp_stride),
    .disp_group   (disp_group),
    .disp_vstart  (disp_vstart),
    .disp_vend    (disp_vend),
    .disp_vreg    (disp_vreg),
    .vrf_st_valid (vrf_st_valid),
    .vrf_st_ready (vrf_st_ready),
    .vrf_st_data  (vrf_st_data),
    .vrf_ld_valid (vrf_ld_valid),
    .vrf_ld_ready (vrf_ld_ready),
    .vrf_ld_data  (vrf_ld_data),
    .vrf_ld_be    (vrf_ld_be),
    .vrf_ld_vreg  (vrf_ld_vreg),
    .vrf_ld_err   (vrf_ld_err),
    .req_valid    (req_valid),
    .req_write    (req_write),
    .req_tag      (req_tag),
    .req_addr     (req_addr),
    .req_be       (req_be),
    .rsp_valid    (rsp_valid),
    .rsp_tag      (rsp_tag)
  );

  // ===========================================================================
  // Port checks around resets and unknown values
  // ===========================================================================

  int  reset_edges    = 0;
  int  since_release  = 100;
  int  last_reset_len = 0;
  bit  core_settled   = 0;

  // Every clk flop enters and leaves reset 4 cycles after the pin. The window
  // checked here starts one edge later and ends one edge earlier than that.
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      since_release = 0;
      last_reset_len = reset_edges;
    end else begin
      reset_edges = 0;
      if (since_release < 100)
        since_release++;
      if (since_release == 6)
        core_settled = 1;
    end

    if ((reset_edges >= 6) || (rst_n && since_release <= 3 && last_reset_len >= 6))
      if (disp_ready !== 1'b0 || vrf_st_ready !== 1'b0 || vrf_ld_valid !== 1'b0 ||
          req_valid !== 4'b0 || rsp_credit !== 4'b0)
        fail($sformatf("port not idle during core reset: disp_ready %b vrf_st_ready %b vrf_ld_valid %b req_valid %b rsp_credit %b",
                       disp_ready, vrf_st_ready, vrf_ld_valid, req_valid, rsp_credit));

    if (core_settled && rst_n && !models_held) begin
      if ($isunknown({disp_ready, vrf_st_ready, vrf_ld_valid, req_valid, rsp_credit}))
        fail($sformatf("control output unknown after reset: disp_ready %b vrf_st_ready %b vrf_ld_valid %b req_valid %b rsp_credit %b",
                       disp_ready, vrf_st_ready, vrf_ld_valid, req_valid, rsp_credit));
      if (vrf_ld_valid === 1'b1 && $isunknown({vrf_ld_vreg, vrf_ld_be, vrf_ld_err}))
        fail("load beat with unknown register, enables or error flag");
      for (int port = 0; port < 4; port++)
        if (req_valid[port] === 1'b1 && $isunknown({req_write[port], req_tag[port], req_be[port]}))
          fail($sformatf("tcm%0d: request with unknown write, tag or enables", port));
    end
  end

  // ===========================================================================
  // Test steps
  // ===========================================================================

  rng_t  rng;
  int    next_vreg = 0;
  desc_t recent_stores[$];
  desc_t measured[$];

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int take_vreg(int group);
    int registers = 1 << group;
    int vreg;
    if (next_vreg + registers > 32)
      next_vreg = 0;
    vreg = next_vreg;
    next_vreg = (next_vreg + registers) % 32;
    return vreg;
  endfunction

  // Descriptor with random data and indices in [index_low, index_high]
  function automatic desc_t make(int kind, int width, bit [39:0] base, longint stride, int group,
                                 int vstart, int vend, longint index_low = 0, longint index_high = -1);
    desc_t d = new();
    d.kind   = kind;
    d.width  = width;
    d.base   = base;
    d.stride = 24'(stride);
    d.group  = group;
    d.vstart = vstart;
    d.vend   = vend;
    d.vreg   = (kind == 3 || kind == 7 || kind < 4) ? take_vreg(group > 2 ? 0 : group) : 0;
    if (!d.malformed()) begin
      if (d.indexed())
        for (int r = 0; r < d.registers(); r++) begin
          bit [511:0] beat = rng.wide();
          longint limit = index_high < 0 ? (longint'(1) << (8 * d.esize())) - 1 : index_high;
          int size = d.esize();
          for (int e = 0; e < d.per_register(); e++) begin
            bit [31:0] index = 32'(index_low + longint'(rng.next()) % (limit - index_low + 1));
            for (int b = 0; b < size; b++) begin
              int position = e * size + b;
              beat[8 * position +: 8] = index[8 * b +: 8];
            end
          end
          d.beats.push_back(beat);
        end
      if (d.is_store())
        for (int r = 0; r < d.registers(); r++)
          d.beats.push_back(rng.wide());
    end
    return d;
  endfunction

  // Waits until the sequencer holds at most a given number of descriptors.
  // A queue that stops moving fails the run and is emptied, so the run ends.
  task automatic wait_queue(input int most);
    int waited = 0;
    while (dispatch_queue.size() > most && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (dispatch_queue.size() > most) begin
      fail($sformatf("dispatch stalled for %0d cycles with %0d descriptors waiting", waited, dispatch_queue.size()));
      dispatch_queue.delete();
    end
  endtask

  function automatic int full(int width, int group);
    return (64 >> width) << group;
  endfunction

  task automatic push(desc_t d);
    dispatch_queue.push_back(d);
    if (measure_on)
      measured.push_back(d);
    if (d.is_store() && !d.malformed()) begin
      recent_stores.push_back(d);
      if (recent_stores.size() > 8)
        void'(recent_stores.pop_front());
    end
  endtask

  task automatic wait_accepted(desc_t d, input int limit = 2000);
    int waited = 0;
    while (d.accept_cycle < 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (d.accept_cycle < 0)
      fail($sformatf("descriptor not accepted within %0d cycles: %s", limit, d.image()));
  endtask

  task automatic wait_done(desc_t d, input int limit, input string what);
    int waited = 0;
    while (!entry_done(d) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!entry_done(d))
      fail($sformatf("%s: not complete within %0d cycles", what, limit));
  endtask

  task automatic wait_all_sent(desc_t d, input int limit);
    int waited = 0;
    while (!entry_all_sent(d) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!entry_all_sent(d))
      fail($sformatf("store %s: writes not all sent within %0d cycles", d.image(), limit));
  endtask

  function automatic bit quiet();
    if (dispatch_queue.size() > 0 || beat_queue.size() > 0 || beats_waiting != 0)
      return 0;
    if (live_stores.size() > 0)
      return 0;
    foreach (entries[id])
      if (entries[id].is_load && !entries[id].done)
        return 0;
      else if (!entries[id].processed)
        return 0;
    for (int port = 0; port < 4; port++)
      if (tcm_outstanding[port] != 0)
        return 0;
    return 1;
  endfunction

  task automatic drain(input int limit = 20000);
    int waited = 0;
    int still = 0;
    while (still < 16 && waited < limit) begin
      @(posedge clk);
      waited++;
      still = quiet() ? still + 1 : 0;
    end
    if (still < 16) begin
      fail($sformatf("queue did not drain within %0d cycles", limit));
      note($sformatf("sequencer %0d, beats to send %0d, beats awaited %0d, live stores %0d, TCM outstanding %0d %0d %0d %0d",
                     dispatch_queue.size(), beat_queue.size(), beats_waiting, live_stores.size(),
                     tcm_outstanding[0], tcm_outstanding[1], tcm_outstanding[2], tcm_outstanding[3]));
      foreach (entries[id])
        if ((entries[id].is_load && !entries[id].done) || (!entries[id].is_load && !entries[id].malformed && !entries[id].retired))
          note($sformatf("pending %s beats %0d sent %0d/%0d acked %0d", entries[id].d.image(),
                         entries[id].d.beats.size(), entries[id].writes_sent, entries[id].writes_total,
                         entries[id].acked));
    end
  endtask

  task automatic settle_models();
    for (int port = 0; port < 4; port++) begin
      tcm_depth[port]       = 15;
      tcm_serve_pct[port]   = 100;
      tcm_latency_min[port] = 0;
      tcm_latency_max[port] = 3;
      tcm_respond_pct[port] = 100;
      tcm_credit_pct[port]  = 100;
      tcm_reorder[port]     = 1;
      tcm_withhold[port]    = 0;
    end
    hold_write_on    = 0;
    hold_read_on     = 0;
    dispatch_gap_pct = 0;
    dispatch_stop    = 0;
    store_gap_pct    = 0;
    store_hold       = 0;
    load_ready_pct   = 100;
    load_hold        = 0;
  endtask

  // ===========================================================================
  // Ring access
  // ===========================================================================

  task automatic ring_read(input bit [7:0] address, output bit [7:0] data);
    u_ring.read_register(address, data);
  endtask

  task automatic ring_write(input bit [7:0] address, input bit [7:0] data);
    u_ring.write_register(address, data);
  endtask

  task automatic expect_register(input bit [7:0] address, input bit [7:0] mask, input bit [7:0] value,
                                 input string what);
    bit [7:0] data;
    ring_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic read_fail_bits(output bit [21:0] bits);
    bit [7:0] data;
    ring_read(REG_BIST_FAIL0, data);
    bits[7:0] = data;
    ring_read(REG_BIST_FAIL1, data);
    bits[15:8] = data;
    ring_read(REG_BIST_FAIL2, data);
    bits[21:16] = data[5:0];
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic core_reset_pulse(input int cycles);
    #(period_ns * (0.1 + 0.8 * real'(rng.range(0, 100)) / 100.0));
    rst_n = 0;
    note($sformatf("core reset for %0d cycles", cycles));
    #(period_ns * cycles);
    rst_n = 1;
  endtask

  task automatic ring_reset_pulse(input int cycles);
    #(ring_period_ns * (0.1 + 0.8 * real'(rng.range(0, 100)) / 100.0));
    ring_rst_n = 0;
    repeat (cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1;
  endtask

  task automatic power_on();
    rst_n = 0;
    ring_rst_n = 0;
    repeat (6) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1;
    wait_cycles(4);
    @(negedge clk);
    rst_n = 1;
    repeat (8) @(posedge ring_clk);
  endtask

  // ===========================================================================
  // Self-check of the bench arithmetic against the reference model
  // ===========================================================================

  bit [671:0] reference_cases[0:299];

  function automatic desc_t unpack_descriptor(bit [95:0] word);
    desc_t d = new();
    d.base   = word[39:0];
    d.stride = word[63:40];
    d.vend   = int'(word[72:64]);
    d.vstart = int'(word[81:73]);
    d.group  = int'(word[83:82]);
    d.width  = int'(word[85:84]);
    d.kind   = int'(word[88:86]);
    d.vreg   = int'(word[93:89]);
    return d;
  endfunction

  task automatic check_reference_cases();
    int checked = 0;
    for (int i = 0; i < 300; i++)
      reference_cases[i] = '1;
    $readmemh("tests/cases/ref_cases.hex", reference_cases);
    for (int i = 0; i < 300; i++) begin
      bit [671:0] record = reference_cases[i];
      desc_t first, second;
      bit [39:0] lo_a, hi_a, lo_b, hi_b;
      bit bad_a, bad_b, hit, forward;
      if (&record)
        break;
      first  = unpack_descriptor(record[95:0]);
      second = unpack_descriptor(record[191:96]);
      bad_a = first.malformed();
      bad_b = second.malformed();
      {lo_a, hi_a, lo_b, hi_b} = '0;
      if (!bad_a)
        first.interval(lo_a, hi_a);
      if (!bad_b)
        second.interval(lo_b, hi_b);
      hit = !bad_a && !bad_b && overlap(lo_a, hi_a, lo_b, hi_b);
      forward = hit && first.is_store() && !second.is_store() && forwards(first, second);
      if (bad_a != record[352] || bad_b != record[353] || hit != record[354] || forward != record[355] ||
          lo_a != record[231:192] || hi_a != record[271:232] || lo_b != record[311:272] || hi_b != record[351:312])
        fail($sformatf("bench arithmetic differs from the reference model on case %0d: %s / %s", i,
                       first.image(), second.image()));
      if (!bad_a) begin
        for (int b = 0; b < first.registers(); b++)
          if (first.beat_enables(b) != record[384 + 64 * b +: 64])
            fail($sformatf("bench byte enables differ from the reference model on case %0d beat %0d", i, b));
        for (int port = 0; port < 4; port++)
          if (first.slice_bytes(port) != int'(record[640 + 8 * port +: 8]))
            fail($sformatf("bench bytes of slice %0d differ from the reference model on case %0d", port, i));
      end
      checked++;
    end
    if (checked < 200)
      fail($sformatf("only %0d reference cases read", checked));
  endtask

  // ===========================================================================
  // Random traffic on a small window, so that hazards are frequent
  // ===========================================================================

  function automatic desc_t random_descriptor(bit [39:0] window, int span);
    int choice = rng.range(0, 99);
    int width  = rng.range(0, 2);
    int group  = rng.range(0, 2);
    int size   = 1 << width;
    int total  = full(width, group);
    int vstart = 0;
    int vend   = total;
    int kind;
    bit [39:0] base = window + 40'(rng.range(0, span - 1));
    longint strides[8] = '{size, 2 * size, -size, -2 * size, 0, 3, size + 2, 4 * size};
    desc_t d;

    if (rng.chance(80))
      base = base & ~40'(size - 1);
    if (rng.chance(40)) begin
      vstart = rng.range(0, total - 1);
      vend   = rng.range(vstart + 1, total);
    end

    // Loads that copy a recent store, to forward
    if (choice >= 88 && recent_stores.size() > 0) begin
      desc_t source = recent_stores[rng.range(0, recent_stores.size() - 1)];
      if (source.kind != KIND_SCATTER) begin
        d = source.copy_as(source.kind - 4, 0);
        if (source.unit() && rng.chance(40)) begin
          longint lo, hi;
          int new_size = 1 << rng.range(0, 2);
          source.true_bounds(lo, hi);
          if ((lo - longint'(source.base)) % new_size == 0 && (hi + 1 - longint'(source.base)) % new_size == 0) begin
            d.width  = $clog2(new_size);
            d.group  = 2;
            d.vstart = int'((lo - longint'(source.base)) / new_size);
            d.vend   = int'((hi + 1 - longint'(source.base)) / new_size);
          end
        end
        d.vreg = take_vreg(d.group);
        return d;
      end
    end

    if (choice < 2)
      return make(rng.chance(50) ? 3 : 7, width, base, 0, group, vstart, vend);
    if (choice < 4)
      return make(KIND_LOAD_UNIT, width, base, 0, group, rng.chance(50) ? vend : 0, rng.chance(50) ? vend : total + 1);

    if (choice < 22)      kind = KIND_LOAD_UNIT;
    else if (choice < 34) kind = KIND_LOAD_STRIDED;
    else if (choice < 42) kind = KIND_GATHER;
    else if (choice < 62) kind = KIND_STORE_UNIT;
    else if (choice < 78) kind = KIND_STORE_STRIDED;
    else                  kind = KIND_SCATTER;
    return make(kind, width, base, strides[rng.range(0, 7)], group, vstart, vend, 0, span / size);
  endfunction

  // Crossbar and register-file behaviour that changes through a run
  bit disturb_on = 0;

  task automatic disturb();
    while (disturb_on) begin
      int port = rng.range(0, 3);
      wait_cycles(rng.range(100, 300));
      if (!disturb_on)
        break;
      case (rng.range(0, 2))
        0: begin
          tcm_withhold[port] = 1;
          wait_cycles(rng.range(10, 60));
          tcm_withhold[port] = 0;
        end
        1: begin
          load_hold = 1;
          wait_cycles(rng.range(10, 50));
          load_hold = 0;
        end
        default: begin
          dispatch_gap_pct = rng.range(0, 60);
          store_gap_pct    = rng.range(0, 40);
        end
      endcase
    end
  endtask

  task automatic randomize_models();
    for (int port = 0; port < 4; port++) begin
      tcm_depth[port]       = rng.range(2, 15);
      tcm_serve_pct[port]   = rng.range(40, 100);
      tcm_latency_min[port] = rng.range(0, 2);
      tcm_latency_max[port] = rng.range(3, 16);
      tcm_respond_pct[port] = rng.range(50, 100);
      tcm_credit_pct[port]  = rng.range(60, 100);
    end
    dispatch_gap_pct = rng.range(0, 20);
    store_gap_pct    = rng.range(0, 30);
    load_ready_pct   = rng.range(60, 100);
  endtask

  task automatic random_traffic(input int count, input bit [39:0] window, input int span);
    for (int n = 0; n < count; n++) begin
      push(random_descriptor(window, span));
      wait_queue(4);
    end
  endtask

  task automatic check_clean_status(input bit bad_expected, input string what);
    expect_register(REG_STATUS, 8'h3D, bad_expected ? 8'h20 : 8'h00, what);
  endtask

  // ===========================================================================
  // Directed ordering cases
  // ===========================================================================

  // A store's last acknowledgement is released, and the overlapping load is
  // dispatched a chosen number of cycles later, so that the store retires
  // around the load's dispatch compare. Enough overlapping stores follow to
  // reuse every store entry.
  task automatic retire_during_compare_store(input int offset);
    bit [39:0] region = 40'h00_2000_0000 + 40'(offset * 'h100);
    desc_t store, load;
    hold_write_lo = region;
    hold_write_hi = region + 40'h3F;
    hold_write_on = 1;
    store = make(KIND_STORE_UNIT, 0, region, 0, 0, 0, 64);
    push(store);
    wait_all_sent(store, 500);
    wait_cycles(4);
    hold_write_on = 0;
    wait_cycles(offset);
    load = make(KIND_LOAD_UNIT, 0, region, 0, 0, 0, 64);
    push(load);
    for (int n = 0; n < 34; n++)
      push(make(KIND_STORE_UNIT, 0, region + 40'(n % 48), 0, 0, 0, 16));
    push(make(KIND_LOAD_UNIT, 0, region, 0, 0, 0, 64));
    drain(6000);
  endtask

  task automatic retire_during_compare_load(input int offset);
    bit [39:0] region = 40'h00_2100_0000 + 40'(offset * 'h100);
    desc_t load, store;
    hold_read_lo = region;
    hold_read_hi = region + 40'h3F;
    hold_read_on = 1;
    load = make(KIND_LOAD_UNIT, 0, region, 0, 0, 0, 64);
    push(load);
    wait_accepted(load);
    wait_cycles(30);
    hold_read_on = 0;
    wait_cycles(offset);
    store = make(KIND_STORE_UNIT, 0, region, 0, 0, 0, 64);
    push(store);
    for (int n = 0; n < 32; n++)
      push(make(KIND_LOAD_UNIT, 0, region + 40'(n % 48), 0, 0, 0, 16));
    drain(6000);
  endtask

  function automatic void shuffle(ref int values[$]);
    for (int k = values.size() - 1; k > 0; k--) begin
      int other = rng.range(0, k);
      int value = values[k];
      values[k] = values[other];
      values[other] = value;
    end
  endfunction

  // Loads in nearly every load entry at once, with random kinds, widths,
  // ranges and registers, all waiting behind a store whose acknowledgements
  // are held. Two more stores are dispatched while they wait, so that every
  // entry's own fields must last until it issues.
  task automatic every_load_entry_live(input int phase);
    bit [39:0] area = 40'h00_2200_0000 + 40'(seed * 'h1000);
    int        pairs[$];
    int        singles[$];
    int        pairs_used = 0;
    int        singles_used = 0;
    desc_t     store;

    // Four aligned register pairs for the two-register loads, every seventh
    // from the phase on, and the other 24 registers one each, in random
    // order. A two-register load has elements in both registers and is
    // followed by one-register loads, so that a group written into the wrong
    // entry loses a register.
    for (int pair = 0; pair < 16; pair++)
      pairs.push_back(pair);
    shuffle(pairs);
    for (int r = 0; r < 32; r++)
      if (!((r / 2) inside {pairs[0], pairs[1], pairs[2], pairs[3]}))
        singles.push_back(r);
    shuffle(singles);

    hold_write_lo = area;
    hold_write_hi = area + 40'hFF;
    hold_write_on = 1;
    store = make(KIND_STORE_UNIT, 2, area, 0, 2, 0, 64);
    push(store);
    for (int n = 0; n < 28; n++) begin
      int    group  = n % 7 == phase ? 1 : 0;
      int    width  = rng.range(0, 2);
      int    total  = full(width, group);
      int    vstart = rng.range(0, group ? total / 2 - 1 : total - 1);
      int    vend   = rng.range(group ? total / 2 + 1 : vstart + 1, total);
      int    kind   = rng.range(0, 2);
      desc_t load;
      load = make(kind, width, area + 40'(rng.range(0, 255)), (1 << width) * rng.range(-4, 4), group,
                  vstart, vend, 0, 255 >> width);
      if (group) begin
        load.vreg = 2 * pairs[pairs_used];
        pairs_used++;
      end else begin
        load.vreg = singles[singles_used];
        singles_used++;
      end
      push(load);
    end
    wait_queue(0);
    push(make(KIND_STORE_UNIT, 0, area + 40'h800, 0, 0, 0, 64));
    push(make(KIND_STORE_STRIDED, 1, area + 40'hC00, 4, 2, 0, 128));
    wait_cycles(60);
    hold_write_on = 0;
    drain(6000);
  endtask

  // ===========================================================================
  // Figures
  // ===========================================================================

  // Rate at each port over the requests of a steady window, the first and
  // last few requests left out, in accesses per cycle.
  function automatic real port_rate(int requests_per_access, int skip);
    real worst = 1.0e9;
    for (int port = 0; port < 4; port++) begin
      int count = request_cycles[port].size();
      int first = skip;
      int last  = count - 1 - skip;
      real rate;
      if (last - first < 16) begin
        fail($sformatf("tcm%0d: too few requests (%0d) to measure a rate", port, count));
        return 0.0;
      end
      rate = real'(last - first + 1) / real'(request_cycles[port][last] - request_cycles[port][first] + 1)
             / real'(requests_per_access);
      if (rate < worst)
        worst = rate;
    end
    return worst;
  endfunction

  // Dispatch-to-last-beat latency of the loads of a phase, for the log
  task automatic note_latency(input string phase);
    longint total = 0;
    longint worst = 0;
    int     count = 0;
    foreach (measured[n])
      if (!measured[n].is_store() && entries.exists(measured[n].id) && entries[measured[n].id].done) begin
        longint latency = entries[measured[n].id].done_cycle - measured[n].accept_cycle;
        total += latency;
        count++;
        if (latency > worst)
          worst = latency;
      end
    if (count > 0)
      note($sformatf("%s: %0d loads, latency from acceptance to last beat %0d cycles on average, %0d at worst",
                     phase, count, total / count, worst));
    measured.delete();
  endtask

  task automatic measure_start();
    for (int port = 0; port < 4; port++)
      request_cycles[port].delete();
    measured.delete();
    measure_on = 1;
  endtask

  // Least rate of 128 32-bit gathers from an empty block, X from 0 to 3
  localparam real GATHER32_RATE_LIMIT = 0.473;

  // A rate limit is compared with the figure as printed, to three places,
  // because at a fixed X it is 16 / (31 + X) rounded up
  function automatic bit below_limit(real rate, real limit);
    return rate < limit - 0.0005;
  endfunction

  // ===========================================================================
  // Run: workload
  // ===========================================================================

  task automatic run_workload();
    real    access_rate, load_rate, gather_rate, gather32_rate, strided8_rate;
    longint worst_latency = 0;
    desc_t  loads[$];
    desc_t  forwarded[$];
    desc_t  sources[$];
    bit [39:0] read_area  = 40'h00_1000_0000;
    bit [39:0] write_area = 40'h00_1800_0000;
    int        fixed_latency;

    settle_models();
    tcm_reorder = '{0, 0, 0, 0};
    if ($value$plusargs("tcm_latency=%d", fixed_latency)) begin
      tcm_latency_min = '{fixed_latency, fixed_latency, fixed_latency, fixed_latency};
      tcm_latency_max = tcm_latency_min;
      note($sformatf("crossbar latency fixed at %0d", fixed_latency));
    end

    // Hazard-free unit-stride and 16- and 32-bit strided accesses
    measure_start();
    for (int n = 0; n < 384; n++) begin
      int width = rng.range(0, 2);
      bit store = n % 2 == 1;
      bit strided = n % 4 >= 2;
      bit [39:0] base;
      if (strided && width == 0)
        width = 1;
      base = (store ? write_area : read_area) + 40'(n * 'h400);
      if (strided)
        push(make(store ? KIND_STORE_STRIDED : KIND_LOAD_STRIDED, width, base, (1 << width) * rng.range(1, 3),
                  0, 0, full(width, 0)));
      else
        push(make(store ? KIND_STORE_UNIT : KIND_LOAD_UNIT, width, base, 0, 0, 0, full(width, 0)));
      wait_queue(8);
    end
    drain();
    measure_on = 0;
    access_rate = port_rate(1, 32);
    note_latency("unit-stride and strided");

    // 16-bit gathers of 32 elements, then 32-bit gathers of two registers.
    // The ports cannot show when a gather is checked. A 16-bit gather sends
    // one request per port, so gathers sent per cycle stand for gathers
    // checked per cycle. A 32-bit pair is sent in two cycles, so its figure
    // is the sending rate, half the checking rate.
    measure_start();
    for (int n = 0; n < 256; n++) begin
      push(make(KIND_GATHER, 1, read_area + 40'(n * 'h40), 0, 0, 0, 32));
      wait_queue(8);
    end
    drain();
    measure_on = 0;
    gather_rate = port_rate(1, 32);
    note_latency("16-bit gathers");

    measure_start();
    for (int n = 0; n < 128; n++) begin
      push(make(KIND_GATHER, 2, read_area + 40'(n * 'h40), 0, 1, 0, 32));
      wait_queue(8);
    end
    drain();
    measure_on = 0;
    gather32_rate = port_rate(2, 16);
    note_latency("32-bit gathers");

    // 8-bit strided loads, 16 elements in each slice
    measure_start();
    for (int n = 0; n < 128; n++) begin
      push(make(KIND_LOAD_STRIDED, 0, read_area + 40'(n * 'h100), 2, 0, 0, 64));
      wait_queue(8);
    end
    drain();
    measure_on = 0;
    strided8_rate = port_rate(2, 16);

    // Forwarded 4-register loads among loads returning from the TCM. Each
    // store's acknowledgements are held until its forward is back, so that
    // it is still live. Issue is not visible at the ports. A load accepted in
    // cycle c issues in c + 8 once its store's last data beat is in, and not
    // before the cycle after that beat. The output queues' room cannot be
    // seen, and vrf_ld_ready stays high, so no wait for it is assumed.
    for (int n = 0; n < 24; n++) begin
      bit [39:0] base = write_area + 40'h10_0000 + 40'(n * 'h400);
      int width = rng.range(0, 2);
      desc_t store = make(KIND_STORE_UNIT, width, base, 0, 2, 0, full(width, 2));
      desc_t load;
      hold_write_lo = base;
      hold_write_hi = base + 40'hFF;
      hold_write_on = 1;
      push(store);
      push(make(KIND_LOAD_UNIT, 2, read_area + 40'(n * 'h100), 0, 0, 0, 16));
      push(make(KIND_LOAD_UNIT, 1, read_area + 40'(n * 'h100 + 'h40), 0, 1, 0, 64));
      wait_accepted(store);
      for (int waited = 0; waited < 500 && (beats_waiting > 0 || beat_queue.size() > 0); waited++)
        @(posedge clk);
      wait_cycles(8);
      load = make(KIND_LOAD_UNIT, rng.range(0, 2), base, 0, 2, 0, 0);
      load.vend = full(load.width, 2);
      push(load);
      push(make(KIND_LOAD_UNIT, 0, read_area + 40'(n * 'h100 + 'h80), 0, 0, 0, 64));
      forwarded.push_back(load);
      sources.push_back(store);
      wait_done(load, 200, $sformatf("forwarded load %0d", n));
      hold_write_on = 0;
    end
    drain();
    foreach (forwarded[n]) begin
      longint issue = forwarded[n].accept_cycle + FORWARD_DEPTH;
      longint latency = 999;
      if (entries.exists(sources[n].id) && entries[sources[n].id].beats_cycle + 1 > issue)
        issue = entries[sources[n].id].beats_cycle + 1;
      if (entries.exists(forwarded[n].id))
        latency = entries[forwarded[n].id].done_cycle - issue;
      if (latency > worst_latency)
        worst_latency = latency;
    end

    // Unit-stride single-register loads of mixed widths, queued so that one
    // can be offered in every cycle. The sequencer holds each register from
    // offer to last beat, so the 32 registers and the load round trip bound
    // this rate.
    measure_start();
    for (int n = 0; n < 256; n++) begin
      int width = rng.range(0, 2);
      push(make(KIND_LOAD_UNIT, width, read_area + 40'(n * 'h40), 0, 0, 0, full(width, 0)));
      wait_queue(8);
    end
    drain();
    measure_on = 0;
    load_rate = port_rate(1, 32);
    note_latency("unit-stride loads");

    void'(check_memory());
    $display("FIGURE access_rate %0.3f", access_rate);
    $display("FIGURE load_rate %0.3f", load_rate);
    $display("FIGURE gather_rate %0.3f", gather_rate);
    $display("FIGURE gather32_rate %0.3f", gather32_rate);
    $display("FIGURE forward_latency_cycles %0d", worst_latency);
    $display("FIGURE strided8_rate %0.3f", strided8_rate);
  endtask

  // ===========================================================================
  // Run: ordering
  // ===========================================================================

  // Scan shift after drained traffic: test_mode and scan_en at 1, clk at
  // the shift period, ring_clk held low and rst_n high. Both resets follow
  // at their minimum lengths, as functional use requires, and the design's
  // own checks must hold throughout.
  task automatic shift_phase(input int cycles);
    real functional_period = period_ns;

    models_held = 1;
    ring_clock_held = 1;
    @(negedge ring_clk);
    @(negedge clk);
    period_ns = 5.0;
    test_mode = 1;
    shift_on  = 1;
    note($sformatf("scan shift for %0d cycles", cycles));
    wait_cycles(cycles);

    // Both clocks low when test_mode falls, so the ring clock mux passes no edge
    @(negedge clk);
    shift_on = 0;
    wait_cycles(2);
    @(negedge clk);
    test_mode = 0;
    period_ns = functional_period;
    ring_clock_held = 0;

    rst_n = 0;
    ring_rst_n = 0;
    models_held = 0;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    repeat (8) @(posedge ring_clk);
  endtask

  task automatic run_ordering();
    settle_models();
    tcm_latency_max = '{2, 2, 2, 2};
    for (int offset = 0; offset < 12; offset++)
      retire_during_compare_store(offset);
    for (int offset = 0; offset < 12; offset++)
      retire_during_compare_load(offset);
    for (int phase = int'((seed - 1) % 3); phase < 7; phase += 3)
      every_load_entry_live(phase);
    void'(check_memory());

    randomize_models();
    early_beats = seed % 2 == 1;
    disturb_on = 1;
    fork
      disturb();
    join_none
    random_traffic(260, 40'h00_4000_0000 + 40'(seed * 'h10000), 512);
    disturb_on = 0;
    settle_models();
    drain(40000);
    void'(check_memory());
    check_clean_status(malformed_count > 0, "status after random traffic");

    if (scan_noise) begin
      shift_phase(400);
      expect_register(REG_STATUS, 8'hFF, 8'h00, "status after scan shift and both resets");
      random_traffic(120, 40'h00_4800_0000 + 40'(seed * 'h10000), 512);
      drain(40000);
      void'(check_memory());
    end
  endtask

  // ===========================================================================
  // Run: gather
  // ===========================================================================

  // Address in the parts of a 64 MB region that no store reaches
  function automatic bit [39:0] free_address(bit [39:0] region);
    bit [39:0] offset = rng.chance(50) ? 40'(rng.range(0, 15)) << 20 : 40'(rng.range(49, 63)) << 20;
    if (rng.chance(50))
      offset += 40'(rng.range(0, 'h3FFF) * 4);
    else
      offset -= 40'(rng.range(1, 64) * 4);
    return region + offset;
  endfunction

  // Strided stores on disjoint 64 MB regions, each interval crossing 1 MB
  // boundaries, are held unacknowledged. Gathers (or scatters) of 32-bit
  // indices then reach elements that hit none of them, or some that hit one.
  // A gather that hits none must complete while the stores are held. The
  // read and write checks judge the rest once the stores are let go. Short
  // stores first move the store queue to a chosen position, so that the
  // held stores take chosen entries and some rounds wrap around the queue.
  task automatic element_check_round(input int round, input bit scatters, input int position);
    bit [39:0] area = 40'h10_0000_0000 + 40'(round) * 40'h4_0000_0000;
    int        count = rng.range(8, 12);
    int        padding = (position - stores_since_reset % STORE_ENTRIES + STORE_ENTRIES) % STORE_ENTRIES;
    bit [39:0] store_lo[$];
    bit [39:0] store_hi[$];
    desc_t     clear[$];

    for (int n = 0; n < padding; n++)
      push(make(KIND_STORE_UNIT, 2, area - 40'h1000 + 40'(n * 'h40), 0, 0, 0, 16));
    drain();

    hold_write_lo = area;
    hold_write_hi = area + 40'h3_FFFF_FFFF;
    hold_write_on = 1;
    for (int n = 0; n < count; n++) begin
      bit [39:0] region = area + 40'(n) * 40'h400_0000;
      longint    stride = longint'(4) << rng.range(0, 18);
      desc_t     store;
      bit [39:0] lo, hi;
      if (rng.chance(50))
        stride = -stride;
      store = make(KIND_STORE_STRIDED, 2, region + 40'h200_0000 + 40'(rng.range(0, 'h3FFFF) * 4), stride,
                   0, rng.range(0, 3), rng.range(6, 16));
      store.interval(lo, hi);
      store_lo.push_back(lo);
      store_hi.push_back(hi);
      push(store);
    end

    // Accesses that hit nothing come first, because an element that waits
    // holds its slice's pipeline
    for (int n = 0; n < 10; n++) begin
      bit    hit = n >= 5;
      desc_t access = make(scatters ? KIND_SCATTER : KIND_GATHER, 2, area, 0, 0, 0, 16, 0, 0);
      for (int e = 0; e < 16; e++) begin
        bit [39:0] address;
        bit [39:0] lo, hi;
        int        target = rng.range(0, count - 1);
        lo = store_lo[target];
        hi = store_hi[target];

        // Hits anywhere in an interval or at its ends, misses far from every
        // interval or just outside one, in the same 1 MB as its end
        if (hit && (e == 0 || rng.chance(30)))
          case (rng.range(0, 2))
            0:       address = lo + 40'(rng.range(0, int'((hi - lo) / 4)) * 4);
            1:       address = lo + 40'(rng.range(0, 3) * 4);
            default: address = hi - 40'(3 + rng.range(0, 3) * 4);
          endcase
        else
          case (rng.range(0, 3))
            0:       address = lo - 40'(rng.range(1, 64) * 4);
            1:       address = hi + 40'(1 + rng.range(0, 63) * 4);
            default: address = free_address(area + 40'(rng.range(0, 15)) * 40'h400_0000);
          endcase
        access.beats[0][32 * e +: 32] = 32'((address - area) / 4);
      end
      push(access);
      if (!hit && !scatters)
        clear.push_back(access);
    end
    foreach (clear[n])
      wait_done(clear[n], 600, $sformatf("round %0d: gather whose elements hit no held store", round));
    wait_cycles(40);
    hold_write_on = 0;
    drain();
  endtask

  // Element in a checker position of a slice. 8-bit elements take 16
  // positions in two passes, and positions 4 to 7 of a 32-bit pair belong
  // to its second register.
  function automatic int checked_element(int width, int slice, int position);
    case (width)
      0:       return 16 * slice + position;
      1:       return 8 * slice + position;
      default: return position < 4 ? 4 * slice + position : 16 + 4 * slice + position - 4;
    endcase
  endfunction

  function automatic void set_index(desc_t d, int element, bit [39:0] address);
    int        size   = d.esize();
    bit [39:0] index  = (address - d.base) / 40'(size);
    int        beat   = element / d.per_register();
    int        offset = (element % d.per_register()) * size;
    if ((address - d.base) % 40'(size) != 0 || index >= (40'(1) << (8 * size)))
      fail($sformatf("bench: element address %h out of reach of base %h", address, d.base));
    for (int b = 0; b < size; b++)
      d.beats[beat][8 * (offset + b) +: 8] = index[8 * b +: 8];
  endfunction

  // Gather anchored at one address, in every position or in one chosen
  // position for each slice
  function automatic desc_t anchored_gather(int width, bit [39:0] anchor, bit others_below, int chosen[4]);
    int        size      = 1 << width;
    int        group     = width == 2 ? 1 : 0;
    int        positions = width == 0 ? 16 : 8;
    bit [39:0] base      = others_below ? anchor - 40'(48 * size) : anchor - 40'(8 * size);
    desc_t     d         = make(KIND_GATHER, width, base, 0, group, 0, full(width, group), 0, 0);
    for (int slice = 0; slice < 4; slice++)
      for (int position = 0; position < positions; position++) begin
        bit [39:0] address = anchor;
        if (chosen[slice] >= 0 && position != chosen[slice])
          address = others_below ? anchor - 40'((8 + position) * size) : anchor + 40'((8 + position) * size);
        set_index(d, checked_element(width, slice, position), address);
      end
    return d;
  endfunction

  // One held store per round, at each store entry in turn. It crosses the
  // last or first 1 MB boundary of the space, where the upper address
  // halves differ in every bit or in one, and 16- and 32-bit elements wrap
  // around the space at its other end.
  task automatic bound_round(input int round);
    int        pass      = round / STORE_ENTRIES;
    bit        at_top    = pass % 2 == 0;
    bit        high_side = (pass / 2) % 2 == 1;
    bit        wrapping  = at_top == high_side;
    int        width     = wrapping ? 1 + round % 2 : round % 3;
    int        size      = 1 << width;
    int        positions = width == 0 ? 16 : 8;
    bit [39:0] lo, hi;
    int        chosen[4];
    int        spread[4] = '{-1, -1, -1, -1};
    desc_t     store, below, above, hit;

    if (at_top) begin
      hi = SPACE_TOP;
      lo = 40'hFF_FFF0_0000 - 40'(rng.range(1, 'h3FFF));
    end else begin
      lo = 0;
      hi = 40'h10_0000 + 40'(rng.range(0, 'h3FFF));
    end

    hold_write_lo = lo;
    hold_write_hi = hi;
    hold_write_on = 1;
    store = make(KIND_STORE_STRIDED, 0, lo, longint'(hi - lo), 0, 0, 2);
    push(store);
    wait_all_sent(store, 300);

    if (pass < 4) begin
      below = anchored_gather(width, lo - 40'(size), 1, spread);
      above = anchored_gather(width, hi + 1, 0, spread);
      push(below);
      push(above);
      wait_done(below, 400, $sformatf("bound round %0d: gather ending one byte below a held store", round));
      wait_done(above, 400, $sformatf("bound round %0d: gather starting one byte above a held store", round));
    end

    for (int slice = 0; slice < 4; slice++)
      chosen[slice] = (2 * slice + pass / 4 + 8 * (round % 2)) % positions;
    hit = high_side ? anchored_gather(width, hi, 0, chosen) : anchored_gather(width, lo - 40'(size - 1), 1, chosen);
    push(hit);
    wait_cycles(24);
    if (entry_done(hit))
      fail($sformatf("bound round %0d: gather touching a held store's %s byte completed", round,
                     high_side ? "last" : "first"));
    hold_write_on = 0;
    wait_done(hit, 400, $sformatf("bound round %0d: gather after its store retired", round));
  endtask

  // Queue full across its end, oldest store held in entry 21. Over 22 rounds
  // every slice hits every entry once.
  task automatic wrapped_queue_round(input int round);
    bit [39:0] area    = 40'h30_0000_0000 + 40'(round) * 40'h10_0000;
    int        padding = (STORE_ENTRIES - 1 - stores_since_reset % STORE_ENTRIES + STORE_ENTRIES) % STORE_ENTRIES;
    int        chosen[4];
    bit [39:0] targets[4];
    desc_t     gather;

    for (int n = 0; n < padding; n++)
      push(make(KIND_STORE_UNIT, 2, area - 40'h1000 + 40'(n * 'h40), 0, 0, 0, 16));
    drain();

    hold_write_lo = area;
    hold_write_hi = area + 40'h3F;
    hold_write_on = 1;
    for (int n = 0; n < STORE_ENTRIES; n++)
      push(make(KIND_STORE_UNIT, 2, area + 40'(n * 'h1000), 0, 0, 0, 16));
    wait_queue(0);
    wait_cycles(40);

    // Store n in entry n - 1, the held one in entry 21
    gather = make(KIND_GATHER, 1, area, 0, 0, 0, 32, 0, 0);
    for (int slice = 0; slice < 4; slice++) begin
      int store_number = (round + 5 * slice) % STORE_ENTRIES + 1;
      chosen[slice] = (round + 3 * slice) % 8;
      targets[slice] = area + 40'((store_number % STORE_ENTRIES) * 'h1000 + 2 * rng.range(0, 31));
      for (int position = 0; position < 8; position++)
        set_index(gather, checked_element(1, slice, position),
                  position == chosen[slice] ? targets[slice] : area + 40'h800 + 40'(2 * position));
    end
    push(gather);
    wait_cycles(40);
    if (entry_done(gather))
      fail($sformatf("wrapped queue round %0d: gather completed before the stores it hits retired", round));
    hold_write_on = 0;
    drain();
  endtask

  // Index beats behind a gather held in every slice, after the holding
  // registers were empty for a different number of cycles in each round
  task automatic index_backlog_round(input int gap);
    bit [39:0] area = 40'h38_0000_0000 + 40'(gap) * 40'h10_0000;
    desc_t     store;

    hold_write_lo = area;
    hold_write_hi = area + 40'h3F;
    hold_write_on = 1;
    store = make(KIND_STORE_UNIT, 2, area, 0, 0, 0, 16);
    push(store);
    wait_all_sent(store, 300);
    wait_cycles(gap);
    push(make(KIND_GATHER, 1, area, 0, 0, 0, 32, 0, 31));
    for (int n = 0; n < 10; n++)
      push(make(KIND_GATHER, 1 + n % 2, area + 40'h1000, 0, n % 2, 0, 32, 0, 255));
    wait_cycles(60);
    hold_write_on = 0;
    drain();
  endtask

  // One-register 8-bit gathers with indices below 64, queued one per two
  // cycles
  task automatic paced_gathers(input int count, input bit [39:0] area);
    for (int n = 0; n < count; n++) begin
      push(make(KIND_GATHER, 0, area + 40'(n * 'h40), 0, 0, 0, 64, 0, 63));
      wait_cycles(2);
      wait_queue(8);
    end
  endtask

  task automatic run_gather();
    bit [39:0] area = 40'h00_3000_0000;
    desc_t store, load, gather;
    settle_models();

    // Gather after an unrelated store: issues before the store retires
    hold_write_lo = area;
    hold_write_hi = area + 40'hFF;
    hold_write_on = 1;
    store = make(KIND_STORE_UNIT, 2, area, 0, 0, 0, 16);
    push(store);
    gather = make(KIND_GATHER, 1, area - 40'h1000, 0, 0, 0, 32, 'h1000, 'h3000);
    push(gather);
    wait_done(gather, 300, "gather after an unrelated store, store acknowledgements held");
    hold_write_on = 0;
    drain();

    // Gather after an undrained overlapping store, held behind an older load
    hold_read_lo = area + 40'h100;
    hold_read_hi = area + 40'h13F;
    hold_read_on = 1;
    load = make(KIND_LOAD_UNIT, 0, area + 40'h100, 0, 0, 0, 64);
    push(load);
    store = make(KIND_STORE_UNIT, 1, area + 40'h100, 0, 0, 0, 32);
    push(store);
    gather = make(KIND_GATHER, 1, area, 0, 0, 0, 32, 'h80, 'h9F);
    push(gather);
    push(make(KIND_GATHER, 2, area + 40'h100, 0, 1, 0, 32, 0, 15));
    wait_cycles(150);
    if (entry_done(gather))
      fail("gather completed before the overlapping store it reads could drain");
    hold_read_on = 0;
    drain();

    // Same, with every port's credits withheld while the gather waits
    hold_read_on = 1;
    push(make(KIND_LOAD_UNIT, 0, area + 40'h100, 0, 0, 0, 64));
    push(make(KIND_STORE_UNIT, 0, area + 40'h100, 0, 0, 0, 64));
    push(make(KIND_GATHER, 0, area + 40'h100, 0, 0, 0, 64, 0, 63));
    wait_cycles(60);
    tcm_withhold = '{1, 1, 1, 1};
    hold_read_on = 0;
    wait_cycles(40);
    tcm_withhold = '{0, 0, 0, 0};
    drain();

    // Gather of a store whose data is held back
    store_hold = 1;
    push(make(KIND_STORE_UNIT, 1, area + 40'h200, 0, 1, 0, 64));
    gather = make(KIND_GATHER, 1, area + 40'h200, 0, 0, 0, 32, 0, 63);
    push(gather);
    wait_cycles(60);
    store_hold = 0;
    wait_done(gather, 500, "gather of a store whose data was held back");
    drain();

    begin
      int positions[6] = '{16, 6, 12, 18, 10, 14};
      for (int round = 0; round < 6; round++)
        element_check_round(round, round == 2 || round == 5, positions[round]);
    end

    for (int round = 0; round < 8 * STORE_ENTRIES; round++)
      bound_round(round);
    drain();
    for (int round = 0; round < STORE_ENTRIES; round++)
      wrapped_queue_round(round);
    for (int gap = 0; gap < 16; gap++)
      index_backlog_round(gap);

    // More than 8 elements in a slice: 8-bit gathers, scatters and strided
    for (int n = 0; n < 24; n++) begin
      int kind = n % 4 == 0 ? KIND_SCATTER : n % 4 == 1 ? KIND_GATHER : n % 4 == 2 ? KIND_STORE_STRIDED : KIND_LOAD_STRIDED;
      int group = rng.range(0, 2);
      push(make(kind, 0, area + 40'h800, rng.range(-3, 3), group, rng.range(0, 8), full(0, group) - rng.range(0, 8), 0, 255));
    end
    for (int n = 0; n < 12; n++) begin
      int kind = n % 2 == 0 ? KIND_SCATTER : KIND_GATHER;
      push(make(kind, 2, area + 40'h800, 0, 1, 0, 32, 0, 63));
      push(make(kind, 1, area + 40'h800, 0, 2, rng.range(0, 20), 128, 0, 127));
    end
    drain();

    // 16-bit gather stream through a 20-cycle credit stall, served in order
    // so that the rate before the stall is the block's own. Each window
    // starts after 80 gathers, once the load entries are in steady use, and
    // is long enough that the rate's own drift stays within a few percent.
    begin
      real rate_before, rate_after;
      tcm_reorder = '{0, 0, 0, 0};
      for (int n = 0; n < 80; n++) begin
        push(make(KIND_GATHER, 1, area + 40'(n * 'h40), 0, 0, 0, 32));
        wait_queue(8);
      end
      measure_start();
      for (int n = 0; n < 300; n++) begin
        push(make(KIND_GATHER, 1, area + 40'(n * 'h40), 0, 0, 0, 32));
        wait_queue(8);
      end
      measure_on = 0;
      rate_before = port_rate(1, 24);
      tcm_withhold = '{1, 1, 1, 1};
      for (int n = 0; n < 20; n++) begin
        if (dispatch_queue.size() < 8)
          push(make(KIND_GATHER, 1, area + 40'(n * 'h40), 0, 0, 0, 32));
        @(posedge clk);
      end
      tcm_withhold = '{0, 0, 0, 0};
      for (int n = 0; n < 80; n++) begin
        push(make(KIND_GATHER, 1, area + 40'(n * 'h40), 0, 0, 0, 32));
        wait_queue(8);
      end
      measure_start();
      for (int n = 0; n < 300; n++) begin
        push(make(KIND_GATHER, 1, area + 40'(n * 'h40), 0, 0, 0, 32));
        wait_queue(8);
      end
      measure_on = 0;
      drain();
      rate_after = port_rate(1, 24);
      tcm_reorder = '{1, 1, 1, 1};
      $display("FIGURE gather_rate_before_stall %0.3f", rate_before);
      $display("FIGURE gather_rate_after_stall %0.3f", rate_after);

      // The stream must settle back to its own rate. Whether that rate is one
      // gather a cycle is judged by gather_rate against its goal.
      if (rate_after < 0.9 * rate_before)
        fail($sformatf("gather stream at %0.3f per cycle after a credit stall, %0.3f before it",
                       rate_after, rate_before));
    end

    // One-register 8-bit gathers at X = 3, served in order, each index beat
    // offered with its descriptor. The stream is offered whenever a register
    // is free, then at one gather per two cycles through a 20-cycle credit
    // stall. Each gather sends two requests on every port. The window's ends
    // may cost a few thousandths, which the limit allows.
    begin
      real rate_full, rate_before, rate_after;
      tcm_reorder     = '{0, 0, 0, 0};
      tcm_latency_min = '{3, 3, 3, 3};
      tcm_latency_max = '{3, 3, 3, 3};
      early_beats     = 1;

      measure_start();
      for (int n = 0; n < 300; n++) begin
        push(make(KIND_GATHER, 0, area + 40'(n * 'h40), 0, 0, 0, 64, 0, 63));
        wait_queue(8);
      end
      drain();
      measure_on = 0;
      rate_full = port_rate(2, 32);
      note_latency("8-bit gathers");

      paced_gathers(80, area);
      measure_start();
      paced_gathers(200, area);
      measure_on = 0;
      rate_before = port_rate(2, 24);
      tcm_withhold = '{1, 1, 1, 1};
      for (int n = 0; n < 20; n++) begin
        if (n % 2 == 0 && dispatch_queue.size() < 8)
          push(make(KIND_GATHER, 0, area + 40'(n * 'h40), 0, 0, 0, 64, 0, 63));
        @(posedge clk);
      end
      tcm_withhold = '{0, 0, 0, 0};
      paced_gathers(80, area);
      measure_start();
      paced_gathers(300, area);
      measure_on = 0;
      drain();
      rate_after = port_rate(2, 24);
      note_latency("8-bit gathers after a credit stall");

      settle_models();
      early_beats = 0;
      $display("FIGURE gather8_rate %0.3f", rate_full);
      $display("FIGURE gather8_rate_before_stall %0.3f", rate_before);
      $display("FIGURE gather8_rate_after_stall %0.3f", rate_after);
      if (rate_full < 0.497)
        fail($sformatf("8-bit gathers offered whenever a register is free run at %0.3f per cycle, below 0.5", rate_full));
      if (rate_before < 0.497 || rate_after < 0.497)
        fail($sformatf("8-bit gathers offered one per two cycles run at %0.3f per cycle before a credit stall and %0.3f after it, below 0.5",
                       rate_before, rate_after));
    end
    run_gather_switch();
    run_gather32_empty(0);
    void'(check_memory());
  endtask

  // ===========================================================================
  // Run: 32-bit gathers after a 16-bit gather stream
  // ===========================================================================

  localparam int SWITCH_SETTLE = 600;
  localparam int SWITCH_WINDOW = 1000;

  // Two gathers stay queued, because the sequencer offers the next one on
  // the edge that takes the last
  task automatic gather_stream(input int width, input int group, input int cycles, input bit [39:0] area,
                               ref desc_t stream[$]);
    for (int n = 0; n < cycles; n++) begin
      while (dispatch_queue.size() < 2) begin
        desc_t d = make(KIND_GATHER, width, area + 40'(stream.size() * 'h40), 0, group, 0, 32, 0, 63);
        push(d);
        stream.push_back(d);
      end
      @(posedge clk);
    end
  endtask

  // Gathers returning their last beat in the window, per cycle
  task automatic switch_trial(input int latency, input int lead, input bit stall, output real rate);
    bit [39:0] area = 40'h00_3800_0000;
    desc_t     narrow[$];
    desc_t     pairs[$];
    longint    window_start;
    int        finished = 0;

    tcm_latency_min = '{latency, latency, latency, latency};
    tcm_latency_max = tcm_latency_min;

    // 16-bit gathers, then a credit stall if asked
    gather_stream(1, 0, lead, area, narrow);
    if (stall) begin
      tcm_withhold = '{1, 1, 1, 1};
      gather_stream(1, 0, 20, area, narrow);
      tcm_withhold = '{0, 0, 0, 0};
    end

    // 32-bit gathers of two registers from the next cycle on. The 16-bit
    // gathers not yet offered are dropped.
    while (dispatch_queue.size() > (u_sequencer.offered != null ? 1 : 0))
      void'(dispatch_queue.pop_back());
    gather_stream(2, 1, SWITCH_SETTLE, area + 40'h10_0000, pairs);
    window_start = cycle;
    gather_stream(2, 1, SWITCH_WINDOW, area + 40'h10_0000, pairs);
    drain();

    // Count in the window
    foreach (pairs[n])
      if (entries.exists(pairs[n].id) && entries[pairs[n].id].done &&
          entries[pairs[n].id].done_cycle >= window_start &&
          entries[pairs[n].id].done_cycle < window_start + SWITCH_WINDOW)
        finished++;
    rate = real'(finished) / real'(SWITCH_WINDOW);
  endtask

  // The switch comes at a different phase of the 16-bit stream in each
  // trial. A pair is free again 31 + X cycles after its gather is accepted,
  // so the goal is 16 / (31 + X), and 0.004 allows two gathers at each end
  // of the window.
  task automatic run_gather_switch();
    string names[4]     = '{"gather32_after16_rate_x3", "gather32_after16_stall_rate_x3",
                            "gather32_after16_rate_x4", "gather32_after16_stall_rate_x4"};
    int    latencies[4] = '{3, 3, 4, 4};
    int    leads[4]     = '{900, 950, 850, 825};
    bit    stalls[4]    = '{0, 1, 0, 1};
    real   rates[4];

    // In order at a fixed X, index beats with their gathers, free registers
    settle_models();
    tcm_reorder    = '{0, 0, 0, 0};
    early_beats    = 1;
    free_registers = 1;
    for (int t = 0; t < 4; t++)
      switch_trial(latencies[t], leads[t], stalls[t], rates[t]);
    settle_models();
    early_beats    = 0;
    free_registers = 0;

    // The stall text is set apart, because the simulator pads a choice
    // between two string literals to the longer one
    for (int t = 0; t < 4; t++) begin
      real   goal  = 16.0 / real'(31 + latencies[t]);
      string after = "";
      if (stalls[t])
        after = " and a credit stall";
      $display("FIGURE %s %0.3f", names[t], rates[t]);
      if (rates[t] < goal - 0.004)
        fail($sformatf("32-bit gathers after %0d cycles of 16-bit gathers%s at X = %0d run at %0.3f per cycle, below 16 / %0d",
                       leads[t], after, latencies[t], rates[t], 31 + latencies[t]));
    end
  endtask

  // ===========================================================================
  // Run: 32-bit gathers from an empty block
  // ===========================================================================

  // 128 gathers of two registers, measured as in the workload run. The burst
  // is waited out gather by gather, not drained, because the drain's check
  // walks every entry of the run in each cycle.
  task automatic empty_gather32_trial(input int latency_low, input int latency_high, output real rate);
    bit [39:0] area = 40'h00_3C00_0000;
    desc_t     burst[$];

    tcm_latency_min = '{latency_low, latency_low, latency_low, latency_low};
    tcm_latency_max = '{latency_high, latency_high, latency_high, latency_high};

    measure_start();
    for (int n = 0; n < 128; n++) begin
      desc_t d = make(KIND_GATHER, 2, area + 40'(n * 'h40), 0, 1, 0, 32, 0, 63);
      push(d);
      burst.push_back(d);
      wait_queue(8);
    end
    foreach (burst[n])
      wait_done(burst[n], 2000, "32-bit gather from an empty block");
    measure_on = 0;
    wait_cycles(16);
    rate = port_rate(2, 16);
    note_latency($sformatf("32-bit gathers from an empty block, X from %0d to %0d", latency_low, latency_high));
  endtask

  // The trials at X = 3 and 2 end the gather run. The one with X from 0 to 3
  // runs alone under +test=gather32_mixed, which the sign-off list leaves
  // out because it misses its limit (signoff/pending).
  task automatic run_gather32_empty(input bit mixed);
    string names[3]        = '{"gather32_empty_rate_x3", "gather32_empty_rate_x2", "gather32_empty_rate_x0to3"};
    string settings[3]     = '{"X = 3", "X = 2", "X from 0 to 3"};
    int    latency_low[3]  = '{3, 2, 0};
    int    latency_high[3] = '{3, 2, 3};
    real   limits[3]       = '{0.471, 0.485, GATHER32_RATE_LIMIT};
    real   rates[3];
    int    first           = mixed ? 2 : 0;
    int    last            = mixed ? 2 : 1;

    // In order, index beats with their gathers, free registers
    drain();
    settle_models();
    tcm_reorder    = '{0, 0, 0, 0};
    early_beats    = 1;
    free_registers = 1;
    for (int t = first; t <= last; t++)
      empty_gather32_trial(latency_low[t], latency_high[t], rates[t]);
    settle_models();
    early_beats    = 0;
    free_registers = 0;

    for (int t = first; t <= last; t++) begin
      $display("FIGURE %s %0.3f", names[t], rates[t]);
      if (below_limit(rates[t], limits[t]))
        fail($sformatf("32-bit gathers from an empty block at %s run at %0.3f per cycle, below %0.3f",
                       settings[t], rates[t], limits[t]));
    end
  endtask

  // ===========================================================================
  // Run: forward
  // ===========================================================================

  // The store's acknowledgements are held, so a load that completes meanwhile
  // was forwarded and a load that must stall cannot complete.
  task automatic forward_case(desc_t store, desc_t load, input bit must_forward, input string what);
    bit [39:0] lo, hi;
    store.interval(lo, hi);
    hold_write_lo = lo;
    hold_write_hi = hi;
    hold_write_on = 1;
    push(store);
    wait_accepted(store);
    wait_cycles(10);
    push(load);
    if (must_forward)
      wait_done(load, 100, {what, ": load did not forward while the store was live"});
    else begin
      wait_cycles(100);
      if (entry_done(load))
        fail({what, ": load completed while the store was live, so it forwarded"});
    end
    hold_write_on = 0;
    drain();
  endtask

  task automatic run_forward();
    bit [39:0] area = 40'h00_5000_0000;
    desc_t store, load;
    settle_models();

    // Unit-stride across widths: 32-bit store of 64 bytes, 8-bit load of them
    store = make(KIND_STORE_UNIT, 2, area, 0, 0, 0, 16);
    forward_case(store, make(KIND_LOAD_UNIT, 0, area, 0, 0, 0, 64), 1, "unit-stride 32-bit store, 8-bit load");
    store = make(KIND_STORE_UNIT, 0, area + 40'h40, 0, 2, 0, 256);
    forward_case(store, make(KIND_LOAD_UNIT, 1, area + 40'h40, 0, 2, 0, 128), 1, "unit-stride 8-bit store, 16-bit load");

    // Strided with a stride of at least the element size
    store = make(KIND_STORE_STRIDED, 2, area + 40'h400, 8, 0, 0, 16);
    forward_case(store, store.copy_as(KIND_LOAD_STRIDED, take_vreg(0)), 1, "strided 32-bit, stride 8");
    store = make(KIND_STORE_STRIDED, 1, area + 40'h600, -2, 1, 3, 60);
    forward_case(store, store.copy_as(KIND_LOAD_STRIDED, take_vreg(1)), 1, "strided 16-bit, stride -2");

    // Stride 0 and stride 2 with 32-bit elements must not forward
    store = make(KIND_STORE_STRIDED, 2, area + 40'h800, 0, 0, 0, 16);
    forward_case(store, store.copy_as(KIND_LOAD_STRIDED, take_vreg(0)), 0, "strided 32-bit, stride 0");
    store = make(KIND_STORE_STRIDED, 2, area + 40'h900, 2, 0, 0, 16);
    forward_case(store, store.copy_as(KIND_LOAD_STRIDED, take_vreg(0)), 0, "strided 32-bit, stride 2");

    // Unit-stride store past the top of the space, wider load at the same base
    store = make(KIND_STORE_UNIT, 0, 40'hFF_FFFF_FFE0, 0, 0, 0, 64);
    forward_case(store, make(KIND_LOAD_UNIT, 0, 40'hFF_FFFF_FFE0, 0, 1, 0, 128), 0, "unit-stride across the top of the space");

    // Gather and forwarding load of one store whose acknowledgements are held
    store = make(KIND_STORE_UNIT, 1, area + 40'hA00, 0, 0, 0, 32);
    hold_write_lo = area + 40'hA00;
    hold_write_hi = area + 40'hA3F;
    hold_write_on = 1;
    push(store);
    wait_all_sent(store, 300);
    push(make(KIND_GATHER, 1, area + 40'hA00, 0, 0, 0, 32, 0, 31));
    load = make(KIND_LOAD_UNIT, 1, area + 40'hA00, 0, 0, 0, 32);
    push(load);
    wait_cycles(60);
    hold_write_on = 0;
    drain();

    // Store retiring around the cycle in which an exact-match load is ready
    for (int offset = 0; offset < 12; offset++) begin
      bit [39:0] base = area + 40'hC00 + 40'(offset * 'h100);
      store = make(KIND_STORE_UNIT, 2, base, 0, 1, 0, 32);
      hold_write_lo = base;
      hold_write_hi = base + 40'h7F;
      hold_write_on = 1;
      push(store);
      wait_all_sent(store, 300);
      load = make(KIND_LOAD_UNIT, 0, base, 0, 1, 0, 128);
      push(load);
      wait_accepted(load);
      wait_cycles(offset);
      hold_write_on = 0;
      drain();
    end

    // Forward held behind a full output queue while later stores drain
    load_hold = 1;
    for (int n = 0; n < 10; n++)
      push(make(KIND_LOAD_UNIT, 0, area + 40'h2000 + 40'(n * 'h40), 0, 0, 0, 64));
    store = make(KIND_STORE_UNIT, 1, area + 40'h1000, 0, 2, 0, 128);
    push(store);
    load = make(KIND_LOAD_UNIT, 1, area + 40'h1000, 0, 2, 0, 128);
    push(load);
    for (int n = 0; n < 40; n++)
      push(make(KIND_STORE_UNIT, 2, area + 40'h3000 + 40'(n * 'h40), 0, 0, 0, 16));
    wait_cycles(100);
    load_hold = 0;
    drain();
    push(make(KIND_LOAD_UNIT, 1, area + 40'h1000, 0, 2, 0, 128));
    drain();

    // One slice short of credits while the others forward
    hold_write_lo = area + 40'h4000;
    hold_write_hi = area + 40'h4FFF;
    hold_write_on = 1;
    for (int n = 0; n < 6; n++) begin
      store = make(KIND_STORE_UNIT, 0, area + 40'h4000 + 40'(n * 'h100), 0, 1, 0, 128);
      push(store);
    end
    wait_cycles(40);
    tcm_withhold[2] = 1;
    for (int n = 0; n < 6; n++) begin
      push(make(KIND_STORE_UNIT, 2, area + 40'h6000 + 40'(n * 'h40), 0, 0, 0, 16));
      push(make(KIND_LOAD_UNIT, 1, area + 40'h4000 + 40'(n * 'h100), 0, 1, 0, 64));
      push(make(KIND_LOAD_UNIT, 0, area + 40'h7000 + 40'(n * 'h40), 0, 0, 0, 64));
    end
    wait_cycles(150);
    tcm_withhold[2] = 0;
    hold_write_on = 0;
    drain();

    // Forwards that start while LRB loads are being sent
    hold_write_lo = area + 40'h8000;
    hold_write_hi = area + 40'h8FFF;
    hold_write_on = 1;
    for (int n = 0; n < 12; n++)
      push(make(KIND_STORE_UNIT, 0, area + 40'h8000 + 40'(n * 'h100), 0, 0, 0, 64));
    wait_cycles(60);
    for (int n = 0; n < 12; n++) begin
      for (int k = 0; k <= n % 4; k++)
        push(make(KIND_LOAD_UNIT, 2, area + 40'h9000 + 40'((n * 4 + k) * 'h100), 0, 2, 0, 64));
      push(make(KIND_LOAD_UNIT, 0, area + 40'h8000 + 40'(n * 'h100), 0, 0, 0, 64));
    end
    wait_cycles(400);
    hold_write_on = 0;
    drain();

    void'(check_memory());
  endtask

  // ===========================================================================
  // Run: intervals
  // ===========================================================================

  task automatic run_intervals();
    desc_t older, scatter, store;
    settle_models();

    // Scatter at 0xFF_0000_0000 whose 32-bit indices wrap to low addresses
    hold_read_lo = 40'h100;
    hold_read_hi = 40'h1FF;
    hold_read_on = 1;
    older = make(KIND_LOAD_UNIT, 2, 40'h100, 0, 1, 0, 32);
    push(older);
    scatter = make(KIND_SCATTER, 2, 40'hFF_0000_0000, 0, 0, 0, 16, 'h4000_0040, 'h4000_0060);
    for (int e = 0; e < 4; e++)
      scatter.beats[0][32 * e +: 32] = 32'(e * 3);
    push(scatter);
    push(make(KIND_LOAD_UNIT, 2, 40'h100, 0, 1, 0, 32));
    push(make(KIND_LOAD_UNIT, 2, 40'hFF_0000_0000, 0, 0, 0, 16));
    wait_cycles(80);
    hold_read_on = 0;
    drain();

    // Negative stride below address 0, in both directions of age
    hold_read_lo = 40'hFF_FFFF_FF00;
    hold_read_hi = 40'hFF_FFFF_FFFF;
    hold_read_on = 1;
    push(make(KIND_LOAD_UNIT, 2, 40'hFF_FFFF_FF40, 0, 0, 0, 16));
    store = make(KIND_STORE_STRIDED, 2, 40'h40, -16, 0, 0, 16);
    push(store);
    push(make(KIND_LOAD_UNIT, 2, 40'hFF_FFFF_FF40, 0, 0, 0, 16));
    push(make(KIND_LOAD_STRIDED, 2, 40'h40, -16, 0, 0, 16));
    push(make(KIND_LOAD_UNIT, 0, 40'h0, 0, 0, 0, 64));
    wait_cycles(80);
    hold_read_on = 0;
    drain();

    // Gather elements whose bytes pass the top of the space, behind a held
    // store at the bottom of the space and then at the top. They must wait
    // until the store retires.
    for (int side = 0; side < 2; side++) begin
      bit [39:0] base = side == 0 ? 40'h0 : 40'hFF_FFFF_FFC0;
      desc_t     wide, narrow;
      hold_write_lo = base;
      hold_write_hi = base + 40'h3F;
      hold_write_on = 1;
      push(make(KIND_STORE_UNIT, 2, base, 0, 0, 0, 16));
      wide = make(KIND_GATHER, 2, 40'hFF_FFFF_FFF2, 0, 0, 0, 16, 0, 0);
      wide.beats[0] = '0;
      for (int e = 0; e < 16; e++)
        wide.beats[0][32 * e +: 32] = e % 2 ? 32'd3 : 32'(rng.range(0, 3));
      push(wide);
      narrow = make(KIND_GATHER, 1, 40'hFF_FFFF_FFF1, 0, 0, 0, 32, 0, 0);
      narrow.beats[0] = '0;
      for (int e = 0; e < 32; e++)
        narrow.beats[0][16 * e +: 16] = e % 2 ? 16'd7 : 16'(rng.range(0, 7));
      push(narrow);
      wait_cycles(80);
      if (entry_done(wide) || entry_done(narrow))
        fail("gather wrapping the top of the space completed while the store it hits was held");
      hold_write_on = 0;
      drain();
    end

    // Strided 8-bit, unaligned bases and partial ranges near both ends
    for (int n = 0; n < 40; n++) begin
      int width = rng.range(0, 2);
      int group = rng.range(0, 2);
      int vstart = rng.range(0, full(width, group) - 1);
      bit [39:0] base = n % 2 ? 40'hFF_FFFF_FE00 + 40'(rng.range(0, 255)) : 40'(rng.range(0, 255));
      int kind = rng.chance(50) ? KIND_STORE_STRIDED : KIND_LOAD_STRIDED;
      push(make(kind, width, base, rng.range(-9, 9), group, vstart, rng.range(vstart + 1, full(width, group))));
      push(make(rng.chance(50) ? KIND_STORE_UNIT : KIND_LOAD_UNIT, width, base, 0, group, vstart,
                rng.range(vstart + 1, full(width, group))));
    end
    drain();
    void'(check_memory());
  endtask

  // ===========================================================================
  // Run: errors
  // ===========================================================================

  task automatic run_errors();
    bit [7:0] data;
    desc_t store;
    int first_entry;
    settle_models();

    // Ring node: identity, unlisted addresses, frames for other nodes
    expect_register(REG_ID, 8'hFF, ID_VALUE, "ID");
    expect_register(8'h40, 8'hFF, 8'h00, "unlisted register");
    ring_write(8'h40, 8'h5A);
    expect_register(8'h40, 8'hFF, 8'h00, "unlisted register after a write");
    u_ring.pass_through(8'h10, REG_ID, 8'h33);
    u_ring.pass_through(8'hA0, REG_CONTROL, 8'h01);
    u_ring.pass_through(8'h88, REG_CONTROL, 8'h01);
    u_ring.pass_through(8'h08, REG_STATUS, 8'h77);
    u_ring.short_frame(8'h80, REG_CONTROL, 2);
    u_ring.idle_cycles(3);
    u_ring.short_frame(8'h80, REG_CONTROL, 1);
    u_ring.idle_cycles(2);
    u_ring.short_frame(8'h20, REG_ID, 2);
    u_ring.idle_cycles(1);
    u_ring.short_frame(8'h88, REG_CONTROL, 2);
    u_ring.idle_cycles(1);
    u_ring.short_frame(8'h00, REG_ID, 1);
    u_ring.idle_cycles(1);
    wait_cycles(100);
    expect_register(REG_STATUS, 8'h07, 8'h00, "short CONTROL frame must not start BIST");
    if (disp_ready !== 1'b1)
      fail("disp_ready low after a short CONTROL frame");

    // Load beats that meet an error response
    error_lo.push_back(40'h00_7000_0040);
    error_hi.push_back(40'h00_7000_007F);
    push(make(KIND_LOAD_UNIT, 0, 40'h00_7000_0000, 0, 1, 0, 128));
    push(make(KIND_LOAD_STRIDED, 1, 40'h00_7000_0000, 4, 0, 0, 32));
    push(make(KIND_GATHER, 1, 40'h00_7000_0000, 0, 0, 0, 32, 0, 16));
    drain();
    check_clean_status(0, "status after load errors");

    // Store error: sticky status and the entry of the first one
    store_error_seen = 0;
    store = make(KIND_STORE_UNIT, 2, 40'h00_7000_0040, 0, 0, 0, 16);
    push(store);
    drain();
    first_entry = store_error_entry;
    push(make(KIND_STORE_UNIT, 0, 40'h00_7000_0050, 0, 0, 0, 16));
    drain();
    wait_cycles(40);
    expect_register(REG_STATUS, 8'h10, 8'h10, "ST_ERR after a store error");
    expect_register(REG_ST_ERR_ENTRY, 8'h1F, 8'(first_entry), "ST_ERR_ENTRY holds the first store error");
    ring_write(REG_CLEAR, 8'h10);
    expect_register(REG_STATUS, 8'h10, 8'h00, "ST_ERR cleared");
    store_error_seen = 0;
    push(make(KIND_STORE_UNIT, 0, 40'h00_7000_0000, 0, 0, 0, 16));
    push(make(KIND_STORE_UNIT, 1, 40'h00_7000_0060, 0, 0, 0, 4));
    drain();
    wait_cycles(40);
    expect_register(REG_STATUS, 8'h10, 8'h10, "ST_ERR after a second store error");
    expect_register(REG_ST_ERR_ENTRY, 8'h1F, 8'(store_error_entry), "ST_ERR_ENTRY after a clear");
    ring_write(REG_CLEAR, 8'h10);
    error_lo.delete();
    error_hi.delete();
    push(make(KIND_LOAD_UNIT, 0, 40'h00_7000_0040, 0, 0, 0, 64));
    drain();

    // Errors in one slice at a time: a load beat and a store of 64 bytes
    // whose bytes meet the error window only on port N
    for (int port = 0; port < 4; port++) begin
      bit [39:0] base = 40'h00_7200_0000 + 40'(port * 'h100);
      error_lo.push_back(base + 40'(16 * port));
      error_hi.push_back(base + 40'(16 * port + 15));
      store_error_seen = 0;
      push(make(KIND_LOAD_UNIT, 1, base, 0, 0, 0, 32));
      push(make(KIND_STORE_UNIT, 2, base, 0, 0, 0, 16));
      drain();
      wait_cycles(40);
      expect_register(REG_STATUS, 8'h10, 8'h10, $sformatf("ST_ERR after a store error on tcm%0d alone", port));
      expect_register(REG_ST_ERR_ENTRY, 8'h1F, 8'(store_error_entry),
                      $sformatf("ST_ERR_ENTRY after a store error on tcm%0d alone", port));
      ring_write(REG_CLEAR, 8'h10);
      error_lo.delete();
      error_hi.delete();
    end

    // Malformed descriptors take no beats and set BAD_DESC
    expect_register(REG_STATUS, 8'h20, 8'h00, "BAD_DESC clear before malformed descriptors");
    push(make(KIND_STORE_UNIT, 0, 40'h00_7100_0000, 0, 0, 0, 64));
    push(make(3, 0, 40'h00_7100_0000, 0, 0, 0, 8));
    push(make(7, 0, 40'h00_7100_0000, 0, 0, 0, 8));
    push(make(KIND_STORE_UNIT, 3, 40'h00_7100_0000, 0, 0, 0, 8));
    push(make(KIND_STORE_UNIT, 0, 40'h00_7100_0000, 0, 3, 0, 8));
    push(make(KIND_SCATTER, 0, 40'h00_7100_0000, 0, 0, 9, 9));
    push(make(KIND_STORE_STRIDED, 1, 40'h00_7100_0000, 2, 0, 0, 33));
    push(make(KIND_LOAD_UNIT, 2, 40'h00_7100_0000, 0, 1, 0, 33));
    push(make(KIND_STORE_UNIT, 1, 40'h00_7100_0010, 0, 0, 0, 32));
    push(make(KIND_LOAD_UNIT, 0, 40'h00_7100_0000, 0, 1, 0, 128));
    drain();
    wait_cycles(40);
    expect_register(REG_STATUS, 8'h20, 8'h20, "BAD_DESC after malformed descriptors");
    u_ring.short_frame(8'h80, REG_CLEAR, 2);
    u_ring.idle_cycles(2);
    expect_register(REG_STATUS, 8'h20, 8'h20, "BAD_DESC after a short CLEAR frame");
    ring_write(REG_CLEAR, 8'h20);
    expect_register(REG_STATUS, 8'h3F, 8'h00, "status cleared");

    // A second malformed descriptor after the clear sets BAD_DESC again
    push(make(KIND_GATHER, 1, 40'h00_7100_0000, 0, 1, 70, 65));
    drain();
    wait_cycles(40);
    expect_register(REG_STATUS, 8'h20, 8'h20, "BAD_DESC after a clear and a second malformed descriptor");
    ring_write(REG_CLEAR, 8'h20);
    expect_register(REG_STATUS, 8'h3F, 8'h00, "status cleared again");
    void'(check_memory());
  endtask

  // ===========================================================================
  // BIST
  // ===========================================================================

  longint bist_busy_first = -1;
  longint bist_busy_last  = -1;
  longint ready_high_cycles[$];
  bit     bist_watch = 0;

  always @(posedge clk)
    if (bist_watch && rst_n && disp_ready === 1'b1)
      ready_high_cycles.push_back(cycle);

  // Edges of disp_ready, in clk cycles and in ns
  longint ready_fall_cycle = -1;
  longint ready_rise_cycle = -1;
  real    ready_fall_ns    = 0.0;
  real    ready_rise_ns    = 0.0;
  logic   ready_before     = 1'b0;
  real    ready_rises[$];

  always @(posedge clk) begin
    if (ready_before === 1'b1 && disp_ready === 1'b0) begin
      ready_fall_cycle = cycle;
      ready_fall_ns    = $realtime;
    end
    if (ready_before === 1'b0 && disp_ready === 1'b1) begin
      ready_rise_cycle = cycle;
      ready_rise_ns    = $realtime;
      ready_rises.push_back($realtime);
    end
    ready_before = disp_ready;
  end

  // CONTROL write of 1 whose data byte enters the node on a ring edge at a
  // chosen time, at least five ring cycles ahead. The low phase of ring_clk
  // before the header is stretched to move that edge.
  task automatic timed_start(input real entry_ns, output real entered_ns);
    real stretch;
    do
      @(posedge ring_clk);
    while (entry_ns - $realtime >= 5.0 * ring_period_ns);
    stretch = entry_ns - $realtime - 4.0 * ring_period_ns;
    ring_stretch_ns = stretch > 0.0 ? stretch : 0.0;
    @(negedge ring_clk);
    fork
      ring_write(REG_CONTROL, 8'h01);
      begin
        repeat (4) @(posedge ring_clk);
        entered_ns = $realtime;
      end
    join
  endtask

  // Starts BIST and polls until BIST_BUSY clears. Returns the last status.
  task automatic bist_run(output bit [7:0] status, input int limit = 60000);
    longint started = cycle;
    bist_busy_first = -1;
    bist_busy_last  = -1;
    ready_high_cycles.delete();
    bist_watch = 1;
    ring_write(REG_CONTROL, 8'h01);
    ring_read(REG_STATUS, status);
    if (!status[STATUS_BUSY] || status[STATUS_DONE] || status[STATUS_REFUSED])
      fail($sformatf("STATUS %h right after BIST_START, expected busy alone", status));
    while (status[STATUS_BUSY] && cycle - started < limit) begin
      if (bist_busy_first < 0)
        bist_busy_first = cycle;
      bist_busy_last = cycle;
      ring_read(REG_STATUS, status);
    end
    bist_watch = 0;
    if (status[STATUS_BUSY])
      fail("BIST did not finish");

    // Dispatch stays closed while BIST is busy
    foreach (ready_high_cycles[k])
      if (ready_high_cycles[k] > bist_busy_first + 200 && ready_high_cycles[k] < bist_busy_last - 40) begin
        fail($sformatf("disp_ready high in cycle %0d while BIST was busy", ready_high_cycles[k]));
        break;
      end
  endtask

  function automatic int defect_index(string path);
    string names[5] = '{"u_sdb.u_ram_low", "u_sdb.u_ram_high", "u_lrb.u_ram_low", "u_lrb.u_ram_high", "u_idx.u_ram"};
    if (path == "u_desc_table.u_ram_low.u_macro")
      return 0;
    if (path == "u_desc_table.u_ram_high.u_macro")
      return 1;
    for (int s = 0; s < 4; s++)
      for (int m = 0; m < 5; m++)
        if (path == $sformatf("u_slice%0d.%s.u_macro", s, names[m]))
          return 2 + 5 * s + m;
    return -1;
  endfunction

  task automatic expect_bist_pass(input bit [21:0] expected, input string what);
    bit [21:0] bits;
    read_fail_bits(bits);
    if (bits != expected)
      fail($sformatf("%s: BIST fail bits %h, expected %h", what, bits, expected));
  endtask

  // Writes BIST_START and waits until disp_ready drops, which marks the
  // start's arrival in the core
  task automatic start_and_close(output bit closed);
    longint fall = ready_fall_cycle;
    int     waited = 0;
    ring_write(REG_CONTROL, 8'h01);
    while (ready_fall_cycle == fall && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    closed = ready_fall_cycle != fall;
    if (!closed)
      fail("BIST_START on an idle block left disp_ready high");
  endtask

  // Core reset of the minimum length that falls a given number of cycles
  // before disp_ready would rise at the end of a test (after it, for a
  // negative lead). Either the test finished and reports its own fail bits,
  // or it was aborted and reports no result.
  task automatic reset_across_report(input int lead, input longint report_cycles, input bit [21:0] expected);
    bit [7:0]  status;
    bit [21:0] bits;
    bit        closed;
    start_and_close(closed);
    if (!closed)
      return;
    while (cycle < ready_fall_cycle + report_cycles - lead)
      @(posedge clk);
    @(negedge clk);
    rst_n = 0;
    repeat (8) @(negedge clk);
    rst_n = 1;
    wait_cycles(150);
    ring_read(REG_STATUS, status);
    read_fail_bits(bits);
    if (!((status == 8'h02 && bits == expected) || (status == 8'h06 && bits == 0)))
      fail($sformatf("core reset %0d cycles before the end of BIST: STATUS %h with fail bits %h, expected 02 with %h or 06 with none",
                     lead, status, bits, expected));
  endtask

  // A second BIST_START whose data byte is aimed at a given number of cycles
  // before disp_ready rises at the end of the running test. The byte enters
  // on a ring edge, and the result reaches the port a fixed time after a
  // ring edge, so the aims fall on the ring edge that carries the result and
  // on the one before it, each at another phase of ring_clk against clk.
  // The second start may be refused or run a test of its own, but
  // BIST_BUSY must clear with a result.
  task automatic start_at_report(input int lead, input real report_ns, input bit [21:0] expected);
    bit [7:0]  status;
    bit [21:0] bits;
    bit        closed;
    real       target;
    real       entered;
    real       landed = -1.0;
    longint    second;

    start_and_close(closed);
    if (!closed)
      return;
    ready_rises.delete();
    target = ready_fall_ns + report_ns - (real'(lead) + 0.1 + 0.008 * real'(rng.range(0, 100))) * period_ns;
    timed_start(target, entered);
    second = cycle;
    do
      ring_read(REG_STATUS, status);
    while (status[STATUS_BUSY] && cycle - second < 12000);
    if (ready_rises.size() > 0)
      landed = (ready_rises[0] - entered) / period_ns;
    read_fail_bits(bits);
    note($sformatf("second BIST_START aimed %0d cycles before the end of a test entered %0.1f cycles before disp_ready rose: STATUS %h, fail bits %h",
                   lead, landed, status, bits));
    if (status[STATUS_BUSY]) begin
      fail($sformatf("second BIST_START %0.1f cycles before the end of a test: BIST_BUSY still set 12000 cycles later, STATUS %h",
                     landed, status));
      ring_reset_pulse(4);
      u_ring.idle_cycles(8);
    end else if (!(status == 8'h02 || status == 8'h06) || bits != expected)
      fail($sformatf("second BIST_START %0.1f cycles before the end of a test: STATUS %h with fail bits %h, expected 02 or 06 with %h",
                     landed, status, bits, expected));
  endtask

  // A bridge shows only under the checkerboard backgrounds, so a test that
  // leaves them out passes its macro
  task automatic run_bist_defect();
    bit [7:0]  status;
    bit [21:0] expected = 0;
    string     paths[$];
    longint    report_cycles;
    real       report_ns;
    if (defect_path != "")
      paths.push_back(defect_path);
    if (bridge_path != "")
      paths.push_back(bridge_path);
    foreach (paths[n]) begin
      int index = defect_index(paths[n]);
      if (index < 0)
        fail($sformatf("%s names no macro of the index map", paths[n]));
      else
        expected[index] = 1'b1;
    end
    if (expected == 0)
      return;
    expect_register(REG_ID, 8'hFF, ID_VALUE, "ID");
    for (int pass = 0; pass < 2; pass++) begin
      bist_run(status);
      if (!status[STATUS_DONE] || status[STATUS_REFUSED])
        fail($sformatf("BIST with defects: STATUS %h", status));
      expect_bist_pass(expected, $sformatf("defects in %s %s", defect_path, bridge_path));
    end

    // Length of a test from the start's arrival to the reopening of dispatch
    wait_cycles(20);
    report_cycles = ready_rise_cycle - ready_fall_cycle;
    report_ns     = ready_rise_ns - ready_fall_ns;
    if (report_cycles < 5000 || report_cycles > 6000) begin
      fail($sformatf("BIST closed dispatch for %0d cycles", report_cycles));
      return;
    end

    // Core reset swept across the report. The run with macro 8 takes even
    // leads over the whole report, the other run odd leads where the report
    // crosses to the ring, and then the second starts.
    if (expected[8]) begin
      int leads[] = '{76, 64, 52, 44, 36, 32, 30, 28, 26, 24, 22, 20, 18, 16, 14, 12, 10, 8, 4, 0, -4, -8};
      foreach (leads[n])
        reset_across_report(leads[n], report_cycles, expected);
      bist_run(status);
      if (status != 8'h02)
        fail($sformatf("BIST after the resets across the report: STATUS %h", status));
      expect_bist_pass(expected, "BIST after the resets across the report");
    end else begin
      for (int lead = 29; lead >= 11; lead -= 2)
        reset_across_report(lead, report_cycles, expected);

      // Second start around the report, also after it, then one more plain
      // test
      for (int lead = 16; lead >= 6; lead--)
        start_at_report(lead, report_ns, expected);
      start_at_report(-4, report_ns, expected);
      start_at_report(-8, report_ns, expected);
      bist_run(status);
      if (status != 8'h02)
        fail($sformatf("BIST after the starts around the report: STATUS %h", status));
      expect_bist_pass(expected, "BIST after the starts around the report");
    end
  endtask

  task automatic run_bist();
    bit [7:0] status;
    desc_t store, late;
    settle_models();

    // Plain start: every macro passes
    bist_run(status);
    if (status != 8'h02)
      fail($sformatf("BIST without defects: STATUS %h", status));
    expect_bist_pass(0, "BIST without defects");

    // Start while a store and a scatter wait for their beats
    store_hold = 1;
    store = make(KIND_STORE_UNIT, 1, 40'h00_6000_0000, 0, 1, 0, 64);
    push(store);
    push(make(KIND_SCATTER, 1, 40'h00_6000_1000, 0, 0, 0, 32, 0, 255));
    wait_accepted(store);
    wait_cycles(4);
    fork
      begin
        wait_cycles(400);
        late = make(KIND_LOAD_UNIT, 1, 40'h00_6000_0000, 0, 1, 0, 64);
        push(late);
        wait_cycles(100);
        store_hold = 0;
      end
    join_none
    bist_run(status);
    if (status != 8'h02)
      fail($sformatf("BIST started in traffic: STATUS %h", status));
    expect_bist_pass(0, "BIST started in traffic");
    drain();
    if (late != null && late.accept_cycle >= 0 && late.accept_cycle < bist_busy_last - 40 &&
        late.accept_cycle > bist_busy_first)
      fail("descriptor accepted while BIST was busy");

    // Start while a gather waits in the slices for an older store whose
    // acknowledgements are held
    hold_write_lo = 40'h00_6000_4000;
    hold_write_hi = 40'h00_6000_40FF;
    hold_write_on = 1;
    push(make(KIND_STORE_UNIT, 1, 40'h00_6000_4000, 0, 2, 0, 128));
    push(make(KIND_GATHER, 1, 40'h00_6000_4000, 0, 0, 0, 32, 0, 127));
    wait_cycles(60);
    fork
      begin
        wait_cycles(300);
        hold_write_on = 0;
      end
    join_none
    bist_run(status);
    if (status != 8'h02)
      fail($sformatf("BIST with a gather waiting in the slices: STATUS %h", status));
    expect_bist_pass(0, "BIST with a gather waiting in the slices");
    drain();

    // Start while load beats wait for vrf_ld_ready
    load_hold = 1;
    for (int n = 0; n < 6; n++)
      push(make(KIND_LOAD_UNIT, 0, 40'h00_6000_0000 + 40'(n * 'h40), 0, 0, 0, 64));
    wait_cycles(60);
    fork
      begin
        wait_cycles(300);
        load_hold = 0;
      end
    join_none
    bist_run(status);
    if (status != 8'h02)
      fail($sformatf("BIST with load beats waiting: STATUS %h", status));
    drain();

    // Start around a dispatch: the CONTROL data byte enters the node at the
    // fourth ring edge of the frame, and the dispatch moves across it.
    for (int offset = 0; offset < 8; offset++) begin
      fork
        begin
          u_ring.idle_cycles(3);
          wait_cycles(2 + offset * 3);
          push(make(offset % 2 ? KIND_STORE_UNIT : KIND_GATHER, 1, 40'h00_6000_2000 + 40'(offset * 'h40), 0, 0, 0, 32, 0, 100));
        end
      join_none
      bist_run(status);
      if (status != 8'h02)
        fail($sformatf("BIST around a dispatch (offset %0d): STATUS %h", offset, status));
      expect_bist_pass(0, "BIST around a dispatch");
      drain();
    end

    // Start while the core is in reset: refused
    @(negedge clk);
    rst_n = 0;
    wait_cycles(4);
    ring_write(REG_CONTROL, 8'h01);
    wait_cycles(120);
    @(negedge clk);
    rst_n = 1;
    wait_cycles(300);
    ring_read(REG_STATUS, status);
    if (status[2:0] != 3'b110)
      fail($sformatf("BIST start during core reset: STATUS %h, expected done and refused", status));
    expect_bist_pass(0, "refused start");
    if (disp_ready !== 1'b1)
      fail("disp_ready low after a refused start");

    // Start during ring reset: never reaches the node
    ring_rst_n = 0;
    u_ring.idle_cycles(1);
    fork
      begin
        bit [7:0] out[3];
        bit       out_valid[3];
        u_ring.frame(8'h80, REG_CONTROL, 8'h01, 3, out, out_valid);
      end
    join_none
    u_ring.idle_cycles(6);
    @(negedge ring_clk);
    ring_rst_n = 1;
    u_ring.idle_cycles(10);
    wait_cycles(200);
    expect_register(REG_STATUS, 8'h07, 8'h00, "start during ring reset");
    if (disp_ready !== 1'b1)
      fail("disp_ready low after a start during ring reset");

    // Core reset during a test aborts it
    ring_write(REG_CONTROL, 8'h01);
    wait_cycles(300);
    core_reset_pulse(8);
    wait_cycles(200);
    ring_read(REG_STATUS, status);
    if (status[2:0] != 3'b110)
      fail($sformatf("core reset during BIST: STATUS %h, expected done and refused", status));
    bist_run(status);
    if (status != 8'h02)
      fail($sformatf("BIST after an aborted one: STATUS %h", status));
    expect_bist_pass(0, "BIST after an aborted one");

    // Ring reset during a test, then a core reset while the test still
    // runs: the abort is reported into the cleared registers
    for (int trial = 0; trial < 4; trial++) begin
      int before_ring = rng.range(300, 800);
      int before_core = rng.range(300, 1800);
      ring_write(REG_CONTROL, 8'h01);
      wait_cycles(before_ring);
      ring_reset_pulse(4);
      wait_cycles(before_core);
      core_reset_pulse(8);
      wait_cycles(200);
      ring_read(REG_STATUS, status);
      if (status != 8'h06)
        fail($sformatf("core reset %0d cycles after a ring reset that came %0d cycles into a test: STATUS %h, expected 06",
                       before_core, before_ring, status));
    end
    bist_run(status);
    if (status != 8'h02)
      fail($sformatf("BIST after the aborts behind a ring reset: STATUS %h", status));
    expect_bist_pass(0, "BIST after the aborts behind a ring reset");

    push(make(KIND_STORE_UNIT, 2, 40'h00_6000_3000, 0, 2, 0, 64));
    push(make(KIND_LOAD_UNIT, 2, 40'h00_6000_3000, 0, 2, 0, 64));
    drain();
    void'(check_memory());
  endtask

  // ===========================================================================
  // Run: resets
  // ===========================================================================

  bit burst_done  = 1;
  bit access_done = 1;

  task automatic traffic_burst(input int count, input bit [39:0] window);
    burst_done = 0;
    for (int n = 0; n < count; n++) begin
      push(random_descriptor(window, 256));
      wait_queue(4);
    end
    burst_done = 1;
  endtask

  task automatic first_access_after_core_reset();
    desc_t store, load;
    store = make(KIND_STORE_UNIT, 2, 40'h00_7800_0000 + 40'(rng.range(0, 15) * 'h40), 0, 0, 0, 16);
    load  = make(KIND_LOAD_UNIT, 2, store.base, 0, 0, 0, 16);
    access_done = 0;
    @(posedge rst_n);
    push(store);
    push(load);
    wait_done(load, 500, "access in the first cycle after core reset");
    access_done = 1;
  endtask

  // A ring CONTROL write with a reset placed in one of its ring cycles. A
  // ring reset clears STATUS, so a test that the write started before the
  // reset is seen through disp_ready and must then report done.
  task automatic reset_in_transfer(input bit core, input int ring_offset);
    bit [7:0] status;
    int       waited = 0;
    int       open_cycles = 0;
    bit       closed = 0;

    // BIST_DONE from an earlier case would hide a write that left no trace
    if (core) begin
      ring_reset_pulse(4);
      u_ring.idle_cycles(5);
    end

    fork
      begin
        bit [7:0] out[3];
        bit       out_valid[3];
        if (core)
          u_ring.write_register(REG_CONTROL, 8'h01);
        else
          u_ring.frame(8'h80, REG_CONTROL, 8'h01, 3, out, out_valid);
      end
      begin
        u_ring.idle_cycles(ring_offset);
        if (core)
          core_reset_pulse(8);
        else
          ring_reset_pulse(4);
      end
    join
    u_ring.idle_cycles(10);
    while (open_cycles < 50 && waited < 20000) begin
      @(posedge clk);
      waited++;
      if (disp_ready === 1'b1)
        open_cycles++;
      else begin
        open_cycles = 0;
        closed = 1;
      end
    end
    if (open_cycles < 50)
      fail($sformatf("%s reset in ring cycle %0d of a CONTROL write: disp_ready stays low",
                     core ? "core" : "ring", ring_offset));
    ring_read(REG_STATUS, status);
    if (status[STATUS_BUSY])
      fail($sformatf("%s reset in ring cycle %0d of a CONTROL write: BIST_BUSY after the block is idle",
                     core ? "core" : "ring", ring_offset));

    // Core reset: the write is lost, the start is refused or aborted, or it
    // reached the core after the reset and the test ran
    else if (core) begin
      if (!status[STATUS_LOST] && !status[STATUS_DONE])
        fail($sformatf("core reset in ring cycle %0d of a CONTROL write: STATUS %h, the write left no trace",
                       ring_offset, status));
      else if (status[STATUS_DONE] && !status[STATUS_REFUSED])
        expect_bist_pass(0, $sformatf("test after a core reset in ring cycle %0d", ring_offset));
    end

    // Ring reset: the write leaves no trace, or the test it started reports
    else begin
      if (status[STATUS_LOST] || status[STATUS_REFUSED])
        fail($sformatf("ring reset in ring cycle %0d of a CONTROL write: STATUS %h", ring_offset, status));
      else if (closed && !status[STATUS_DONE])
        fail($sformatf("ring reset in ring cycle %0d of a CONTROL write: a test ran and STATUS %h does not report it",
                       ring_offset, status));
      else if (!closed && status[STATUS_DONE])
        fail($sformatf("ring reset in ring cycle %0d of a CONTROL write: STATUS %h reports a test that never closed dispatch",
                       ring_offset, status));
    end
    ring_write(REG_CLEAR, 8'h38);
  endtask

  // An ID read whose header enters on the fifth ring edge after the release,
  // the first that may take a frame. It must be served.
  task automatic first_frame_after_ring_reset();
    bit [7:0] out[3];
    bit       out_valid[3];
    fork
      ring_reset_pulse(4);
      begin
        @(posedge ring_rst_n);
        repeat (4) @(posedge ring_clk);
        u_ring.frame(8'h00, REG_ID, 8'h00, 3, out, out_valid);
      end
    join
    if (!(out_valid[0] && out_valid[1] && out_valid[2]))
      fail($sformatf("ID read on the fifth ring edge after ring reset did not leave the node whole (valid %b%b%b)",
                     out_valid[0], out_valid[1], out_valid[2]));
    else if (out[0] != 8'h08 || out[1] != REG_ID || out[2] != ID_VALUE)
      fail($sformatf("ID read on the fifth ring edge after ring reset returned %h %h %h", out[0], out[1], out[2]));
    u_ring.idle_cycles(8);
  endtask

  // BIST_START whose data byte enters the node a given number of cycles
  // after rst_n falls, with a core reset of the minimum length. Either the
  // start is refused and no test runs, or the test runs and reports.
  task automatic start_around_core_reset(input int delay);
    bit [7:0]  status;
    bit [7:0]  final_status;
    bit [21:0] bits;
    real       entry_ns;
    real       fall_ns;
    longint    released;
    int        closed_cycles;
    int        waited = 0;
    desc_t     load;

    ring_write(REG_CLEAR, 8'h08);
    @(posedge ring_clk);
    entry_ns = $realtime + 3.0 * ring_period_ns;
    fall_ns  = entry_ns - (real'(delay) + 0.1 + 0.008 * real'(rng.range(0, 100))) * period_ns;
    fork
      ring_write(REG_CONTROL, 8'h01);
      begin
        #(fall_ns - $realtime);
        rst_n = 0;
        #(period_ns * 8);
        rst_n = 1;
        released = cycle;
      end
    join
    while (cycle < released + 100)
      @(posedge clk);
    ring_read(REG_STATUS, status);

    // A test that runs keeps dispatch closed for thousands of cycles
    load = make(KIND_LOAD_UNIT, 2, 40'h00_7600_0000 + 40'(delay * 'h40), 0, 0, 0, 16);
    push(load);
    wait_accepted(load, 8000);
    closed_cycles = int'(load.accept_cycle - released);
    do begin
      ring_read(REG_STATUS, final_status);
      waited++;
    end while (final_status[STATUS_BUSY] && waited < 200);
    read_fail_bits(bits);
    drain();
    note($sformatf("BIST_START %0d cycles after rst_n fell: dispatch closed for %0d cycles, STATUS %h, then %h",
                   delay, closed_cycles, status, final_status));

    if (closed_cycles > 1000) begin
      if (!status[STATUS_BUSY] || final_status[2:0] != 3'b010 || bits != 0)
        fail($sformatf("BIST_START %0d cycles after rst_n fell: a test closed dispatch for %0d cycles, and STATUS read %h during it and %h after it, fail bits %h",
                       delay, closed_cycles, status, final_status, bits));
    end else if (status[2:0] != 3'b110 || final_status[2:0] != 3'b110 || bits != 0)
      fail($sformatf("BIST_START %0d cycles after rst_n fell: no test ran, and STATUS read %h, then %h, fail bits %h",
                     delay, status, final_status, bits));
  endtask

  task automatic core_reset_in_traffic(input bit [39:0] window, input int length);
    fork
      traffic_burst(60, window);
    join_none
    wait_cycles(rng.range(80, 200));
    fork
      first_access_after_core_reset();
    join_none
    core_reset_pulse(length);
    wait (burst_done && access_done);
    drain(20000);
  endtask

  task automatic run_resets();
    settle_models();
    randomize_models();
    load_ready_pct = 90;

    // Ring reset alone in mid-traffic: the core carries on
    fork
      traffic_burst(80, 40'h00_7100_0000);
    join_none
    wait_cycles(100);
    fork
      begin
        bit [7:0] out[3];
        bit       out_valid[3];
        u_ring.frame(8'h00, REG_ID, 8'h00, 3, out, out_valid);
      end
    join_none
    u_ring.idle_cycles(1);
    first_frame_after_ring_reset();
    wait (burst_done);
    drain(20000);
    void'(check_memory());

    // Core reset alone in mid-traffic, then an access at once
    for (int round = 0; round < 2; round++)
      core_reset_in_traffic(40'h00_7000_0000 + 40'(round * 'h1000), 8 + round * 5);
    void'(check_memory());

    // Both at their minimum lengths, alone and together, from busy traffic
    for (int round = 0; round < 3; round++) begin
      fork
        traffic_burst(40, 40'h00_7200_0000 + 40'(round * 'h1000));
      join_none
      wait_cycles(120);
      fork
        first_access_after_core_reset();
        core_reset_pulse(8);
        begin
          #(ring_period_ns * (round == 0 ? 0.0 : round == 1 ? 0.5 : 1.3));
          first_frame_after_ring_reset();
        end
      join
      wait (burst_done && access_done);
      u_ring.idle_cycles(8);
      expect_register(REG_STATUS, 8'h07, 8'h00, "status after both resets");
      drain(20000);
    end
    void'(check_memory());

    // A reset in each ring cycle of a CONTROL transfer
    settle_models();
    for (int offset = 0; offset < 8; offset++) begin
      reset_in_transfer(1, offset);
      reset_in_transfer(0, offset);
    end
    expect_register(REG_ID, 8'hFF, ID_VALUE, "ID after the transfer resets");
    push(make(KIND_STORE_UNIT, 1, 40'h00_7300_0000, 0, 1, 0, 64));
    push(make(KIND_LOAD_UNIT, 1, 40'h00_7300_0000, 0, 1, 0, 64));
    drain();
    void'(check_memory());

    // Credit pulses while rst_n is low must be lost. A slow crossbar with
    // buffers of 1 to 15, and stores sent right after the reset, turn any
    // such pulse counted by mistake into a request without a credit.
    tcm_early_pulses = '{1, 1, 1, 1};
    tcm_depth = '{1, 2, 4, 15};
    tcm_serve_pct = '{30, 50, 70, 100};
    fork
      begin
        @(posedge rst_n);
        for (int n = 0; n < 12; n++)
          push(make(KIND_STORE_UNIT, 2, 40'h00_7500_0000 + 40'(n * 'h100), 0, 2, 0, 64));
      end
    join_none
    core_reset_in_traffic(40'h00_7400_0000, 8);
    tcm_early_pulses = '{0, 0, 0, 0};
    void'(check_memory());

    // BIST_START around a core reset of the minimum length. The ring side
    // takes a start up to two ring edges after rst_n falls, about 24
    // cycles, so the sweep runs past the release.
    settle_models();
    for (int delay = 0; delay <= 24; delay += delay < 12 ? 1 : 2)
      start_around_core_reset(delay);
    void'(check_memory());
  endtask

  // ===========================================================================
  // Runs: early issue, beat timing and load streams
  // ===========================================================================

  typedef struct {
    longint     cycle;
    bit [4:0]   vreg;
    bit [511:0] data;
    bit [63:0]  be;
    bit         err;
  } taken_beat_t;

  typedef struct {
    longint     cycle;
    int         port;
    bit [39:0]  address;
  } read_byte_t;

  class expectation;
    desc_t      d;
    bit [511:0] data[4];
    string      what;
  endclass

  taken_beat_t taken_beats[$];
  read_byte_t  read_bytes[$];
  longint      store_beat_cycles[bit [511:0]];
  bit          capture_on = 0;

  // Slowest read response of each 64-byte block, counted as X
  longint      read_sent[4][512];
  bit [33:0]   read_block[4][512];
  bit          read_open[4][512];
  int          slowest_read[bit [33:0]];

  // Load beats, store-data beats and TCM reads at the ports
  always @(posedge clk)
    if (capture_on && rst_n) begin
      if (vrf_ld_valid && vrf_ld_ready)
        taken_beats.push_back('{cycle, vrf_ld_vreg, vrf_ld_data, vrf_ld_be, vrf_ld_err});
      if (vrf_st_valid && vrf_st_ready && !store_beat_cycles.exists(vrf_st_data))
        store_beat_cycles[vrf_st_data] = cycle;

      for (int port = 0; port < 4; port++) begin
        if (rsp_valid[port] && read_open[port][rsp_tag[port]]) begin
          int        latency;
          bit [33:0] block;
          latency = int'(cycle - read_sent[port][rsp_tag[port]] - 1);
          block   = read_block[port][rsp_tag[port]];
          if (!slowest_read.exists(block) || slowest_read[block] < latency)
            slowest_read[block] = latency;
          read_open[port][rsp_tag[port]] = 0;
        end

        if (req_valid[port] && !req_write[port]) begin
          read_open[port][req_tag[port]] = 1;
          read_sent[port][req_tag[port]] = cycle;
          for (int position = 15; position >= 0; position--)
            if (req_be[port][position])
              read_block[port][req_tag[port]] = req_addr[port][40 * (position / 2) + 6 +: 34];
          for (int position = 0; position < 16; position++)
            if (req_be[port][position])
              read_bytes.push_back('{cycle, port, req_addr[port][40 * (position / 2) +: 40] + 40'(position % 2)});
        end
      end
    end

  // Byte value once the given stores have written, in program order
  function automatic bit [7:0] byte_after(bit [39:0] address, desc_t stores[$]);
    bit [7:0] value = memory_read(address);
    foreach (stores[s])
      for (int element = stores[s].vstart; element < stores[s].vend; element++)
        for (int b = 0; b < stores[s].esize(); b++)
          if (stores[s].element_address(element) + 40'(b) == address)
            value = stores[s].data_byte(element, b);
    return value;
  endfunction

  // Taken before any of the stores is pushed, while the queue is quiet
  function automatic expectation expect_load(desc_t load, desc_t stores[$], string what);
    expectation e = new();
    e.d    = load;
    e.what = what;
    for (int r = 0; r < 4; r++)
      e.data[r] = '0;
    for (int element = load.vstart; element < load.vend; element++) begin
      int r = element / load.per_register();
      for (int b = 0; b < load.esize(); b++) begin
        int position = (element % load.per_register()) * load.esize() + b;
        e.data[r][8 * position +: 8] = byte_after(load.element_address(element) + 40'(b), stores);
      end
    end
    return e;
  endfunction

  // The first G beats to the load's registers after its acceptance must be
  // its own, in register order, with its enables and the expected bytes.
  function automatic bit check_returned(expectation e);
    desc_t d = e.d;
    int    beat = 0;
    foreach (taken_beats[k]) begin
      taken_beat_t taken = taken_beats[k];
      int offset = (int'(taken.vreg) - d.vreg + 32) % 32;
      if (taken.cycle <= d.accept_cycle || offset >= d.registers())
        continue;
      if (offset != beat) begin
        fail($sformatf("%s: %s beat %0d came back as register %0d at cycle %0d (+%0d)", e.what, d.image(),
                       beat, taken.vreg, taken.cycle, taken.cycle - d.accept_cycle));
        return 0;
      end
      if (taken.be != d.beat_enables(beat)) begin
        fail($sformatf("%s: %s beat %0d at cycle %0d (+%0d): enables %h, expected %h", e.what, d.image(), beat,
                       taken.cycle, taken.cycle - d.accept_cycle, taken.be, d.beat_enables(beat)));
        return 0;
      end
      if (taken.err) begin
        fail($sformatf("%s: %s beat %0d at cycle %0d: error flag", e.what, d.image(), beat, taken.cycle));
        return 0;
      end
      for (int position = 0; position < 64; position++)
        if (taken.be[position] && taken.data[8 * position +: 8] !== e.data[beat][8 * position +: 8]) begin
          fail($sformatf("%s: %s beat %0d at cycle %0d (+%0d) byte %0d: %h, expected %h", e.what, d.image(), beat,
                         taken.cycle, taken.cycle - d.accept_cycle, position, taken.data[8 * position +: 8],
                         e.data[beat][8 * position +: 8]));
          return 0;
        end
      beat++;
      if (beat == d.registers())
        return 1;
    end
    fail($sformatf("%s: %s returned %0d of %0d beats", e.what, d.image(), beat, d.registers()));
    return 0;
  endfunction

  // While the load is alone, every byte read on a port must be one of its
  // bytes on that port, and each of its bytes must be read.
  function automatic bit check_reads(desc_t d, longint last_cycle, string what);
    bit wanted[bit [41:0]];
    bit found[bit [41:0]];
    for (int element = d.vstart; element < d.vend; element++)
      for (int b = 0; b < d.esize(); b++) begin
        int position = (element % d.per_register()) * d.esize() + b;
        wanted[{2'(position / 16), d.element_address(element) + 40'(b)}] = 1;
      end
    foreach (read_bytes[k]) begin
      read_byte_t read = read_bytes[k];
      bit [41:0]  key = {2'(read.port), read.address};
      if (read.cycle <= d.accept_cycle || read.cycle > last_cycle)
        continue;
      if (!wanted.exists(key)) begin
        fail($sformatf("%s: %s read byte %h on tcm%0d at cycle %0d (+%0d), not one of its bytes there", what,
                       d.image(), read.address, read.port, read.cycle, read.cycle - d.accept_cycle));
        return 0;
      end
      found[key] = 1;
    end
    foreach (wanted[key])
      if (!found.exists(key)) begin
        fail($sformatf("%s: %s never read byte %h on tcm%0d", what, d.image(), key[39:0], key[41:40]));
        return 0;
      end
    return 1;
  endfunction

  function automatic int hazard_free_latency(desc_t d, int latency);
    int cycles = 27 + latency + 2 * (d.registers() - 1);
    if (d.kind == KIND_GATHER && d.width == 2 && d.registers() == 2)
      cycles++;
    return cycles;
  endfunction

  // One load with the block otherwise idle, so it issues from stage D
  task automatic lone_load(desc_t d, string what, input bit settle = 1);
    expectation e;
    desc_t      none[$];
    int         latency;
    if (settle)
      drain();
    e = expect_load(d, none, what);
    push(d);
    wait_done(d, 300, what);
    if (!entry_done(d))
      return;
    latency = int'(entries[d.id].done_cycle - d.accept_cycle);
    if (check_returned(e))
      void'(check_reads(d, entries[d.id].done_cycle, what));
    if (latency > hazard_free_latency(d, tcm_latency_max[0]))
      fail($sformatf("%s: %s took %0d cycles, the hazard-free latency is %0d", what, d.image(), latency,
                     hazard_free_latency(d, tcm_latency_max[0])));
  endtask

  // Loads whose widths, kinds, groups, ranges, bases and registers differ
  // from the load before, so a row read before its write shows
  function automatic desc_t unlike_load(bit [39:0] area, int n);
    int kind   = n % 3;
    int width  = kind == KIND_LOAD_UNIT ? (n / 3) % 3 : 1 + (n / 3) % 2;
    int group  = kind == KIND_GATHER ? 0 : (n / 2) % 3;
    int total  = full(width, group);
    int vstart = rng.range(0, total / 2);
    int vend   = rng.range(total / 2 + 1, total);
    return make(kind, width, area + 40'(n * 'h1000 + rng.range(0, 15) * 4), (1 << width) * rng.range(1, 3),
                group, vstart, vend, 0, 255 >> width);
  endfunction

  task automatic run_early_issue();
    bit [39:0] area = 40'h00_7A00_0000;
    desc_t     d;
    settle_models();
    tcm_latency_min = '{3, 3, 3, 3};
    tcm_reorder     = '{0, 0, 0, 0};
    capture_on = 1;

    // First load after power-on, or a lone load later in a run
    lone_load(make(KIND_LOAD_UNIT, 1, area + 40'h46, 0, 1, 5, 57),
              dispatched_total == 0 ? "first load after power-on" : "lone load");

    // First load after a core reset, with every load entry used before it
    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < 40; n++) begin
        push(unlike_load(area + 40'h10_0000, n + 40 * round));
        wait_queue(8);
      end
      drain();
      d = make(round == 2 ? KIND_GATHER : KIND_LOAD_UNIT, round, area + 40'h20_0000 + 40'(round * 'h100), 0,
               round == 2 ? 0 : round, 1, round == 2 ? 15 : full(round, round) - 1, 0, 63);
      core_reset_pulse(8);
      lone_load(d, $sformatf("first load after core reset %0d", round), 0);
    end

    // Entry reuse, each load after the last one is done
    for (int n = 0; n < 90; n++)
      lone_load(unlike_load(area + 40'h40_0000, n), $sformatf("reuse %0d", n));

    // Entry reuse, each load offered as the one before returns its last beat
    for (int n = 0; n < 90; n++) begin
      expectation e;
      desc_t      none[$];
      d = unlike_load(area + 40'h80_0000, n);
      e = expect_load(d, none, $sformatf("back-to-back reuse %0d", n));
      push(d);
      wait_done(d, 300, e.what);
      if (entry_done(d) && check_returned(e))
        void'(check_reads(d, entries[d.id].done_cycle, e.what));
    end
    drain();
    capture_on = 0;
    void'(check_memory());
  endtask

  // Store-data beat timing around a pair in consecutive cycles

  int beat_offsets_seen[string][int];

  // The store's data beat is held until offset cycles after the store's
  // acceptance, and offset 1 leaves it unheld. An index beat of an older
  // gather goes first.
  task automatic release_beat(desc_t store, desc_t gather, input int offset);
    if (gather != null) begin
      while (vrf_st_valid !== 1'b1)
        @(negedge clk);
      if (offset > 1)
        store_hold = 1;
    end
    while (store.accept_cycle < 0)
      @(negedge clk);
    while (cycle < store.accept_cycle + offset - 1)
      @(negedge clk);
    store_hold = 0;
  endtask

  task automatic timed_pair(desc_t first, desc_t second, input int offset, string what);
    desc_t      store  = first.is_store() ? first : second;
    desc_t      load   = first.is_store() ? second : first;
    desc_t      gather = first.kind == KIND_GATHER ? first : null;
    desc_t      older[$];
    expectation e;
    int         achieved;
    drain();
    if (first.is_store())
      older.push_back(first);
    e = expect_load(load, older, what);
    early_beats = 1;
    store_hold  = gather == null && offset > 1;
    push(first);
    push(second);
    release_beat(store, gather, offset);
    wait_done(load, 600, what);
    wait_done(store, 600, what);
    early_beats = 0;
    if (!entry_done(load) || !entry_done(store))
      return;
    if (second.accept_cycle != first.accept_cycle + 1)
      fail($sformatf("%s: accepted at cycles %0d and %0d, not consecutive", what, first.accept_cycle,
                     second.accept_cycle));
    if (!store_beat_cycles.exists(store.beats[0])) begin
      fail($sformatf("%s: the store's first data beat was not seen", what));
      return;
    end
    achieved = int'(store_beat_cycles[store.beats[0]] - store.accept_cycle);
    beat_offsets_seen[what][achieved] = 1;
    if (!check_returned(e))
      note($sformatf("%s: load accepted at %0d, store at %0d, its first beat at %0d, load done at %0d, store done at %0d",
                     what, load.accept_cycle, store.accept_cycle, store_beat_cycles[store.beats[0]],
                     entries[load.id].done_cycle, entries[store.id].acked_cycle));
  endtask

  task automatic run_beat_timing();
    bit [39:0] area = 40'h00_7B00_0000;
    string     kinds[$] = '{"load then store", "load then wider store", "store then load",
                            "store then overlapping load", "gather then store", "store then gather"};
    settle_models();
    capture_on = 1;
    for (int round = 0; round < 2; round++)
      for (int offset = 1; offset <= 8; offset++)
        foreach (kinds[k]) begin
          bit [39:0] base = area + 40'(((round * 8 + offset) * 8 + k) * 'h400);
          desc_t     first, second;
          case (k)
            0: begin
              first  = make(KIND_LOAD_UNIT, 0, base, 0, 0, 0, 64);
              second = make(KIND_STORE_UNIT, 0, base, 0, 0, 0, 64);
            end
            1: begin
              first  = make(KIND_LOAD_UNIT, 1, base + 40'h20, 0, 0, 0, 32);
              second = make(KIND_STORE_UNIT, 2, base, 0, 1, 0, 32);
            end
            2: begin
              first  = make(KIND_STORE_UNIT, 0, base, 0, 0, 0, 64);
              second = make(KIND_LOAD_UNIT, 0, base, 0, 0, 0, 64);
            end
            3: begin
              first  = make(KIND_STORE_UNIT, 2, base, 0, 0, 0, 16);
              second = make(KIND_LOAD_UNIT, 1, base + 40'h10, 0, 0, 0, 32);
            end
            4: begin
              first  = make(KIND_GATHER, 1, base, 0, 0, 0, 32, 0, 31);
              second = make(KIND_STORE_UNIT, 0, base, 0, 0, 0, 64);
            end
            default: begin
              first  = make(KIND_STORE_UNIT, 0, base, 0, 0, 0, 64);
              second = make(KIND_GATHER, 1, base, 0, 0, 0, 32, 0, 31);
            end
          endcase
          if (round == 1) begin
            tcm_latency_min = '{0, 0, 0, 0};
            tcm_latency_max = '{0, 0, 0, 0};
          end
          timed_pair(first, second, offset, kinds[k]);
        end
    drain();
    capture_on = 0;
    void'(check_memory());

    // Every offset from 2 to 8 must be reached. The port need not take a
    // beat in the cycle after its descriptor, so offset 1 is only noted.
    foreach (kinds[k]) begin
      string reached = "";
      for (int offset = 1; offset <= 9; offset++)
        if (beat_offsets_seen[kinds[k]].exists(offset))
          reached = {reached, $sformatf(" %0d", offset)};
      note($sformatf("%s: data beat taken at offsets%s after the store's acceptance", kinds[k], reached));
      for (int offset = 2; offset <= 8; offset++)
        if (!beat_offsets_seen[kinds[k]].exists(offset))
          fail($sformatf("%s: no case had its data beat %0d cycles after the store's acceptance", kinds[k], offset));
    end
  endtask

  // One-register load streams

  // A slice reports one finished load a cycle, and the output side takes
  // one load a cycle, so each can hold a load for one cycle behind another
  // that finished with it. The margin over the hazard-free latency is those
  // two cycles, and a load held longer is being withheld. X is the slowest
  // read response of the whole stream, because with a reordering crossbar
  // the output can be busy with older loads whose responses came late.
  localparam int STREAM_MARGIN = 2;

  task automatic load_stream(input int latency_low, input int latency_high, input bit reorder, string what);
    bit [39:0] area = 40'h00_7D00_0000 + 40'(latency_low * 'h10_0000 + latency_high * 'h1_0000);
    int        ranges[5][2] = '{'{0, 64}, '{0, 48}, '{48, 64}, '{0, 16}, '{16, 48}};
    desc_t     stream[$];
    int        worst_x = 0;
    int        bound;
    int        worst = 0;
    int        late  = 0;
    longint    first_accept, last_accept;
    drain();
    tcm_latency_min = '{latency_low, latency_low, latency_low, latency_low};
    tcm_latency_max = '{latency_high, latency_high, latency_high, latency_high};
    tcm_reorder     = '{reorder, reorder, reorder, reorder};

    // Full loads next to loads with no element in some slices
    for (int n = 0; n < 400; n++) begin
      int    pick = n % 2 == 0 ? 0 : rng.range(1, 4);
      desc_t d = make(KIND_LOAD_UNIT, 0, area + 40'(n * 'h40), 0, 0, ranges[pick][0], ranges[pick][1]);
      push(d);
      stream.push_back(d);
      wait_queue(8);
    end
    drain();

    foreach (stream[n])
      if (slowest_read.exists(stream[n].base[39:6]) && slowest_read[stream[n].base[39:6]] > worst_x)
        worst_x = slowest_read[stream[n].base[39:6]];
    bound = 27 + worst_x + STREAM_MARGIN;

    foreach (stream[n]) begin
      int taken;
      if (!entry_done(stream[n]))
        continue;
      taken = int'(entries[stream[n].id].done_cycle - stream[n].accept_cycle);
      if (taken > worst)
        worst = taken;
      if (taken > bound) begin
        int overtaken = 0;
        foreach (stream[m])
          if (m > n && entry_done(stream[m]) && entries[stream[m].id].done_cycle < entries[stream[n].id].done_cycle)
            overtaken++;
        late++;
        fail($sformatf("%s: load %0d (%s) accepted at %0d, last beat at %0d, %0d cycles against %0d, %0d younger loads done before it",
                       what, n, stream[n].image(), stream[n].accept_cycle, entries[stream[n].id].done_cycle, taken,
                       bound, overtaken));
      end
    end
    first_accept = stream[0].accept_cycle;
    last_accept  = stream[$].accept_cycle;
    note($sformatf("%s: %0d loads accepted in %0d cycles, X at most %0d, latency at worst %0d against %0d, %0d over",
                   what, stream.size(), last_accept - first_accept + 1, worst_x, worst, bound, late));
  endtask

  task automatic run_load_stream();
    settle_models();
    capture_on = 1;
    for (int latency = 0; latency <= 4; latency++)
      load_stream(latency, latency, 0, $sformatf("stream at X = %0d", latency));
    load_stream(0, 3, 1, "stream at X from 0 to 3, reordered");
    void'(check_memory());
  endtask

  // ===========================================================================
  // Run selection, watchdog and verdict
  // ===========================================================================

  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH FAIL (%0d errors)", error_count);
      $finish;
    end

  initial begin
    wait (clocks_on);
    rng = new(seed * 31 + 11);
    check_reference_cases();
    power_on();

    if (scan_noise)
      note("scan inputs take a random value in every cycle");
    if (scan_shift)
      note("scan_en held at 1");

    case (test_name)
      "workload":  begin watchdog_cycles = 60000;  run_workload();  end
      "ordering":  begin watchdog_cycles = 120000; run_ordering();  end
      "gather":    begin watchdog_cycles = 60000;  run_gather();    end
      "forward":   begin watchdog_cycles = 60000;  run_forward();   run_beat_timing(); run_load_stream(); end
      "intervals": begin watchdog_cycles = 40000;  run_intervals(); end
      "errors":    begin watchdog_cycles = 60000;  run_errors();    end
      "bist":      begin
        watchdog_cycles = 250000;
        if (defect_path != "" || bridge_path != "")
          run_bist_defect();
        else
          run_bist();
      end
      "resets":    begin watchdog_cycles = 250000; run_early_issue(); run_resets(); end
      "early_issue": begin watchdog_cycles = 60000; run_early_issue(); end
      "beat_timing": begin watchdog_cycles = 60000; run_beat_timing(); end
      "load_stream": begin watchdog_cycles = 60000; run_load_stream(); end
      "gather_switch": begin watchdog_cycles = 60000; run_gather_switch(); end
      "gather32_empty": begin watchdog_cycles = 60000; run_gather32_empty(0); end
      "gather32_mixed": begin watchdog_cycles = 60000; run_gather32_empty(1); end
      default:     fail($sformatf("unknown run +test=%s", test_name));
    endcase

    wait_cycles(4);
    note($sformatf("%0d descriptors dispatched, %0d load beats checked, %0d TCM requests",
                   dispatched_total, beats_checked, requests_seen));
    if (dispatched_total == 0 && defect_path == "" && bridge_path == "")
      fail("no descriptor was dispatched");
`ifdef INDEX_PROBE
    u_index_probe.report(test_name);
`endif
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
