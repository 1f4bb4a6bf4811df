// =============================================================================
// tb_sequencer.sv : vector sequencer model on the dispatch port
// =============================================================================

module tb_sequencer
  import vlsq_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         disp_valid,
  input  logic         disp_ready,
  output logic [2:0]   disp_kind,
  output logic [1:0]   disp_width,
  output logic [39:0]  disp_base,
  output logic [23:0]  disp_stride,
  output logic [1:0]   disp_group,
  output logic [8:0]   disp_vstart,
  output logic [8:0]   disp_vend,
  output logic [4:0]   disp_vreg,
  input  logic         vrf_ld_valid,
  input  logic         vrf_ld_ready,
  input  logic [4:0]   vrf_ld_vreg,
  input  longint       seed
);

  rng_t  rng;
  rng_t  pick_rng;
  bit    register_busy[32];
  desc_t offered;
  int    accept_count = 0;

  initial begin
    rng = new(seed * 17 + 3);
    pick_rng = new(seed * 17 + 5);
    disp_valid = 0;
    {disp_kind, disp_width, disp_base, disp_stride, disp_group, disp_vstart, disp_vend, disp_vreg} = '0;
    foreach (register_busy[r])
      register_busy[r] = 0;
    offered = null;
  end

  // Groups of free registers aligned to their size, by first register
  function automatic void free_groups(int registers, ref int firsts[$]);
    firsts.delete();
    for (int first = 0; first < 32; first += registers) begin
      bit free = 1;
      for (int r = first; r < first + registers; r++)
        if (register_busy[r])
          free = 0;
      if (free)
        firsts.push_back(first);
    end
  endfunction

  // Two loads must never be outstanding to one register. With
  // free_registers set, a load waits only until some aligned group is free.
  function automatic bit registers_free(desc_t d);
    int firsts[$];
    if (d.is_store() || d.malformed())
      return 1;
    if (free_registers) begin
      free_groups(d.registers(), firsts);
      return firsts.size() > 0;
    end
    for (int b = 0; b < d.registers(); b++)
      if (register_busy[(d.vreg + b) % 32])
        return 0;
    return 1;
  endfunction

  // With free_registers set, the load takes one of the free groups at random
  // in place of the register it was made with. The pick has a generator of
  // its own, so that the traffic before it does not change its draws.
  task automatic offer(desc_t d);
    if (free_registers && !d.is_store() && !d.malformed()) begin
      int firsts[$];
      int pick;
      free_groups(d.registers(), firsts);
      pick = pick_rng.range(0, firsts.size() - 1);
      d.vreg = firsts[pick];
    end
    offered = d;
    disp_valid  <= 1;
    disp_kind   <= 3'(d.kind);
    disp_width  <= 2'(d.width);
    disp_base   <= d.base;
    disp_stride <= d.stride;
    disp_group  <= 2'(d.group);
    disp_vstart <= 9'(d.vstart);
    disp_vend   <= 9'(d.vend);
    disp_vreg   <= 5'(d.vreg);
    if (!d.is_store() && !d.malformed())
      for (int b = 0; b < d.registers(); b++)
        register_busy[(d.vreg + b) % 32] = 1;
    if (early_beats)
      foreach (d.beats[b])
        beat_queue.push_back(d.beats[b]);
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      dispatch_queue.delete();
      foreach (register_busy[r])
        register_busy[r] = 0;
      offered = null;
      disp_valid <= 0;
    end else begin

      // Register released by its load beat
      if (vrf_ld_valid && vrf_ld_ready)
        register_busy[vrf_ld_vreg] = 0;

      // Accepted descriptor
      if (disp_valid && disp_ready && offered != null) begin
        offered.accept_cycle = cycle;
        offered.id = accept_count;
        accept_count++;
        last_accept_cycle = cycle;
        if (!early_beats)
          foreach (offered.beats[b])
            beat_queue.push_back(offered.beats[b]);
        void'(dispatch_queue.pop_front());
        offered = null;
        disp_valid <= 0;
      end

      // Next descriptor, once its registers are free. The conditions are
      // taken one at a time because the simulator misjudged them as one
      // expression with the draw inside.
      if (offered == null) begin
        bit start;
        start = 0;
        if (dispatch_queue.size() > 0 && !dispatch_stop)
          if (registers_free(dispatch_queue[0]))
            start = !rng.chance(dispatch_gap_pct);
        if (start)
          offer(dispatch_queue[0]);
        else begin
          disp_valid <= 0;
          disp_base  <= {rng.next(), rng.next()};
        end
      end
    end
  end

endmodule
