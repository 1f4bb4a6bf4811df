// =============================================================================
// tb_index_probe.sv : index holding registers, held beats and IDX spills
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

  localparam int HOLD_SLOTS = 8;

  longint          full_cycles[4];
  longint          full_arrivals[4];
  longint          spill_writes[4];
  longint          hold_cycles;
  logic [3:0][3:0] held;
  logic [3:0]      arrival;
  logic [3:0]      spill;
  logic            hold;

  assign held[0]    = coronet_vlsq_tb.dut.u_slice0.u_idx.count;
  assign held[1]    = coronet_vlsq_tb.dut.u_slice1.u_idx.count;
  assign held[2]    = coronet_vlsq_tb.dut.u_slice2.u_idx.count;
  assign held[3]    = coronet_vlsq_tb.dut.u_slice3.u_idx.count;
  assign arrival[0] = coronet_vlsq_tb.dut.u_slice0.u_idx.arrival;
  assign arrival[1] = coronet_vlsq_tb.dut.u_slice1.u_idx.arrival;
  assign arrival[2] = coronet_vlsq_tb.dut.u_slice2.u_idx.arrival;
  assign arrival[3] = coronet_vlsq_tb.dut.u_slice3.u_idx.arrival;
  assign spill[0]   = coronet_vlsq_tb.dut.u_slice0.u_idx.write_fire;
  assign spill[1]   = coronet_vlsq_tb.dut.u_slice1.u_idx.write_fire;
  assign spill[2]   = coronet_vlsq_tb.dut.u_slice2.u_idx.write_fire;
  assign spill[3]   = coronet_vlsq_tb.dut.u_slice3.u_idx.write_fire;

  // The control holds the next index beat for a full set
  assign hold = |coronet_vlsq_tb.dut.u_vrf_ctrl.full_if_held;

  initial begin
    foreach (full_cycles[slice]) begin
      full_cycles[slice]   = 0;
      full_arrivals[slice] = 0;
      spill_writes[slice]  = 0;
    end
    hold_cycles = 0;
  end

  // Count per cycle
  always @(posedge clk)
    if (rst_n === 1'b1 && !$isunknown(held)) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (held[slice] == 4'(HOLD_SLOTS)) begin
          full_cycles[slice]++;
          if (arrival[slice] === 1'b1)
            full_arrivals[slice]++;
        end
        if (spill[slice] === 1'b1)
          spill_writes[slice]++;
      end
      if (hold === 1'b1 && coronet_vlsq_tb.dut.vrf_st_valid === 1'b1)
        hold_cycles++;
    end

  // Figures before the verdict
  function automatic void report(string test_name);
    longint full = 0;
    longint arrivals = 0;
    longint spills = 0;
    for (int slice = 0; slice < 4; slice++) begin
      full += full_cycles[slice];
      arrivals += full_arrivals[slice];
      spills += spill_writes[slice];
      note($sformatf("slice %0d: set full in %0d cycles, %0d beats arrived at a full set, %0d IDX writes",
                     slice, full_cycles[slice], full_arrivals[slice], spill_writes[slice]));
    end
    $display("FIGURE index_full_cycles %0d", full);
    $display("FIGURE index_full_arrivals %0d", arrivals);
    $display("FIGURE index_hold_cycles %0d", hold_cycles);
    $display("FIGURE idx_spill_writes %0d", spills);

    // The gather run must take the hold into use
    if (test_name == "gather" && hold_cycles == 0)
      fail("no index beat was held for a full set");
  endfunction

endmodule
