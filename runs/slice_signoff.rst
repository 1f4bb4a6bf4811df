==========================
Slice sign-off at S = 22
==========================

The slice was taken through the layout again on the committed RTL (commit
175c9d2) with port budgets derived from the strip as built, the layout's
final stage added, and then through the whole sign-off once.

1 Port budgets
==============

The budgets had been derived for the plan's strip of 938 um. The strip is
1048.9 um long, and the slice's control pins lie 89 um short of its inner
end, so the outer slices' spine routes are 434.7 to 440.2 um from the top
core and 386.1 um from the centre pins, against 330 and 275 um before. The
port budgets document gives the new derivation. The budgets that moved
are listed below (ps).

=================================== ============ ============
Ports                               Before       After
=================================== ============ ============
``ctl_*``, test inputs              550          580
``rst_n``                           220          450
``sts_*``, ``scan_out``             440          470
``vrf_ld_err``                      575          610
``vrf_ld_ready``                    610          600
Every port in shift and capture     3660, 3610   3700, 3650
=================================== ============ ============

``rst_n`` had been budgeted for a reset register beside the slice's pins,
which the top's region keeps in the centre column. It is now budgeted
across the spine. A first run with ``vrf_ld_ready`` at 650 ps missed by
30.2 ps at 28 output queue selects, because the ready input loads the
registered head-mux selects as well as the read pointers. Its inside part
is taken from that run and its delay set to 600 ps.

2 Error flag
============

``vrf_ld_err`` missed its 575 ps by 6.3 ps, with 215 ps from the clock
through an RVT ``slot_err`` register, the head mux and the port buffer.
With the real spine its outside part grows to 612 ps with SLVT repeaters,
so no split of the cycle closes it with an RVT launch register. The
layout now gives every register that launches ``vrf_ld_err`` (18 of them,
``slot_err``, the mux selects and ``u_lrb.read_err_q2``) the SLVT scan flop
of the same size, right after the tree. Their clock to QN falls from 72 to
112 ps to 41 to 66 ps in the kit's SS tables.

3 Final stage
=============

The flow now runs the final stage and the GDS merge after routing and
writes ``final.def``, ``final.v`` and ``final.gds`` beside the stage DEFs,
as the sign-off configuration names them. The SRAMs have no layout in the
kit and stand in the GDS as empty cells.

4 Layout
========

The stages of the slice are listed below. Setup is at SS, hold the worse
of SS and FF, each corner in a session of its own, the routed figures from
extracted wires.

=============================== ================== ==================
Item                            Last layout        This layout
=============================== ================== ==================
Routed setup WNS, TNS (ps)      -6.3, -6.3         +1.3, 0
Routed hold WNS (ps)            +8.5               +7.8
``vrf_ld_err`` slack (ps)       -6.3 (at 575)      +7.2 (at 610)
Hold buffers, tree and route    2,841 and 937      2,336 and 1,209
Detailed route violations       0                  0
Cells in the final netlist      81,446             81,254
SLVT share                      6.2%               4.9%
=============================== ================== ==================

5 Sign-off
==========

The whole sign-off ran once on this layout, from a snapshot of commit
175c9d2 with the files above, in about 50 minutes with four jobs. Its verdict
and the line of each failing item are below (the gate-level lines are
shortened to their first).

.. code-block:: text

   FAIL  design   fail macros: 1 macros of the RTL are missing from "macros": fakeregfile_64x64
   FAIL  bench    fail run/test=gather: BENCH FAIL (1 errors), after: ERROR cycle 2146: gather
                  stream at 0.570 per cycle after a credit stall (0.857 before it), not one per cycle
                  fail run/test=resets: BENCH FAIL (29 errors), after: ERROR cycle 3477: tcm2: read of
                  byte 0072002115 by load #221 ... while older store #218 ...
   FAIL  ir       fail drop/VDD: 2.2247 % (at most 1), 15.6 mV at u_tcm_port.credits[0]$_SDFF_PP0_ (180.603, 69.93)
                  fail drop/VSS: 2.2073 % (at most 1), 15.5 mV at u_lrb.u_ram_low.rdata_q[6]$_DFF_P_ (180.603, 37.8)
   FAIL  gatesim  0 of 22 items passed
                  fail synth/test=workload: fails from ones: %Error: vlsq_vrf_ctrl.sv:465: Assertion
                  failed in coronet_vlsq_tb.dut.u_vrf_ctrl: output queue overfilled
   FAIL  slack    fail output_setup/func/SS: -0.074582 ns (at least 0),
                  u_store_copy.g_entry[6].lo_q[20]$_DFF_P_/QN to scan_out[1]
                  fail setup/func/SS: -0.011958 ns (at least 0),
                  scan_in[6] to u_store_copy.g_entry[6].lo_q[14]$_DFF_P_/SI
                  (the same two in mbist)
   FAIL  clocks   fail slew/func/TT: 73.189 ps (at most 60),
                  u_lrb.u_ram_low.pattern_data_q[5]$_DFF_P_/CLK; 120 of 13181 pins over
                  (the same in mbist, shift and capture)
   coverage and mutants: run test=gather of coronet_vlsq_tb does not pass
   record: runs/signoff.csv has no row for vlsq_slice
   SIGNOFF FAIL vlsq_slice (not signed off): 19 passed; failed: design, bench, coverage,
   mutants, gatesim, ir, slack, clocks, record

Placement, routing, DRC, LVS, equivalence, the RTL comparison, crossings,
electrical rules, constraints and exceptions passed. Setup met at every
corner but for the scan ports in ``func`` and ``mbist`` (-74.6 ps), hold
met with 6.2 ps at FF, and the port registers stood within 28 ps of the
mean clock arrival. The port budget of ``vrf_ld_err`` held.

The design item was a fault of the slice's design file, which did not name
the descriptor table's macro that the top's bench needs. It is mended, and
``--only design`` now passes. The bench, coverage, mutant and gate-level
items fail on the top's committed RTL, which is being restructured. The
scan port misses come from the flow constraints, which bound the scan
ports by the shift period, so layout never held them to their mission
budgets. The drop is more than twice the slice's share and needs a denser
supply grid. Every miss stands in the pending list.

6 Not checked
=============

The clock slew miss and the missed BIST defect in gate-level simulation
were not analysed. The budgets were not checked in flat timing, because
the top did not reach its final stage. The SRAM figures rest on the kit's
typical-only views and are estimates.
