// =============================================================================
// tb_vrf.sv : vector register file model
// =============================================================================

module tb_vrf
  import vlsq_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         vrf_st_valid,
  input  logic         vrf_st_ready,
  output logic [511:0] vrf_st_data,
  input  logic         vrf_ld_valid,
  output logic         vrf_ld_ready,
  input  longint       seed
);

  rng_t rng;

  initial begin
    rng = new(seed * 13 + 5);
    vrf_st_valid = 0;
    vrf_st_data  = 0;
    vrf_ld_ready = 0;
  end

  // ===========================================================================
  // Store data beats, in dispatch order, with gaps
  // ===========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_queue.delete();
      vrf_st_valid <= 0;
    end else begin
      // The draw is taken apart from the condition that uses it, because the
      // simulator misjudged a draw inside a longer condition.
      bit taken, gap;
      taken = vrf_st_valid && vrf_st_ready;
      gap   = rng.chance(store_gap_pct);
      if (taken)
        void'(beat_queue.pop_front());
      if (vrf_st_valid && !taken) begin
        vrf_st_valid <= 1;
      end else if (beat_queue.size() > 0 && !store_hold && !gap) begin
        vrf_st_valid <= 1;
        vrf_st_data  <= beat_queue[0];
      end else begin
        vrf_st_valid <= 0;
        vrf_st_data  <= rng.wide();
      end
    end
  end

  // ===========================================================================
  // Load data back-pressure
  // ===========================================================================

  always @(posedge clk) begin
    bit ready_draw;
    ready_draw = rng.chance(load_ready_pct);
    if (!rst_n || load_hold)
      vrf_ld_ready <= 0;
    else
      vrf_ld_ready <= ready_draw;
  end

endmodule
