// =============================================================================
// tb_index_probe.sv : index beats held and IDX spills
// =============================================================================

// Reads names inside the design, which the netlists do not keep. The bench
// instantiates it only when INDEX_PROBE is defined, as tb/bench.f does, and
// the sign-off build leaves it out.
module tb_index_probe
  import vlsq_tb_pkg::*;
(
  input logic clk,
  input logic rst_n
);

  // Most index beats that the register-file control lets a slice hold, its
  // INDEX_LIMIT and half its CREDIT_WINDOW, reached at one indexed credit a
  // cycle
  localparam int HOLD_LIMIT = 13;

  longint          held_cycles[4][HOLD_LIMIT + 2];
  longint          either_cycles[HOLD_LIMIT + 2];
  longint          spill_writes[4];
  logic [3:0][4:0] held;
  logic [3:0]      spill;

  // The control keeps the count in half beats, less its recent credits
  always_comb
    for (int slice = 0; slice < 4; slice++)
      held[slice] = 5'((coronet_vlsq_tb.dut.u_vrf_ctrl.index_waiting[slice]
                        + $countones(coronet_vlsq_tb.dut.u_vrf_ctrl.credit_recent[slice])) / 2);
  assign spill[0] = coronet_vlsq_tb.dut.u_slice0.u_idx.write_fire;
  assign spill[1] = coronet_vlsq_tb.dut.u_slice1.u_idx.write_fire;
  assign spill[2] = coronet_vlsq_tb.dut.u_slice2.u_idx.write_fire;
  assign spill[3] = coronet_vlsq_tb.dut.u_slice3.u_idx.write_fire;

  initial begin
    foreach (held_cycles[slice, level])
      held_cycles[slice][level] = 0;
    foreach (either_cycles[level])
      either_cycles[level] = 0;
    foreach (spill_writes[slice])
      spill_writes[slice] = 0;
  end

  // Count per cycle
  bit [HOLD_LIMIT + 1:0] seen;
  int                    count;

  always @(posedge clk)
    if (rst_n === 1'b1 && !$isunknown(held)) begin
      seen = '0;
      for (int slice = 0; slice < 4; slice++) begin
        count = held[slice] > HOLD_LIMIT ? HOLD_LIMIT + 1 : int'(held[slice]);
        held_cycles[slice][count]++;
        seen[count] = 1'b1;
        if (spill[slice] === 1'b1)
          spill_writes[slice]++;
      end
      for (int level = 0; level <= HOLD_LIMIT + 1; level++)
        if (seen[level])
          either_cycles[level]++;
    end

  // Figures before the verdict
  function automatic void report(string test_name);
    longint spills = 0;
    for (int slice = 0; slice < 4; slice++) begin
      spills += spill_writes[slice];
      note($sformatf("slice %0d: %0d index beats held in %0d cycles, %0d in %0d, %0d IDX writes",
                     slice, HOLD_LIMIT - 1, held_cycles[slice][HOLD_LIMIT - 1], HOLD_LIMIT,
                     held_cycles[slice][HOLD_LIMIT], spill_writes[slice]));
    end
    $display("FIGURE index_held_%0d_cycles %0d", HOLD_LIMIT - 1, either_cycles[HOLD_LIMIT - 1]);
    $display("FIGURE index_held_%0d_cycles %0d", HOLD_LIMIT, either_cycles[HOLD_LIMIT]);
    $display("FIGURE idx_spill_writes %0d", spills);

    // The gather run must take some slice to the limit
    if (test_name == "gather" && either_cycles[HOLD_LIMIT] == 0)
      fail($sformatf("no slice held %0d index beats", HOLD_LIMIT));
  endfunction

endmodule
