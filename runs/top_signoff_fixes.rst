=====================================
Top sign-off misses after the freeze
=====================================

The top's sign-off run on the final pass (record "First full pass on the
frozen RTL") left crossings, IR drop, clock-pin slew, the ring ports'
delays and the ring resets in shift open. This record covers the two
layouts that followed. Run top-fix-a (commit d5c60e9) was built with eight
threads and its sign-off run was stopped after the IR group, once its
results had been read. Run top-fix-b (commit 57e37c9) was built with four threads, as CI builds,
and a CI run on a clean clone of that commit gave the same routed DEF.
Its sign-off run found 16 scan_out ports without a port buffer, and
top-fix-c (commit 54c5c9c) is the layout that the repository now builds.

1 Crossings
===========

The crossing check of the final pass listed 40 crossings between the
BIST controller and the ring node as unlisted, and 24 credit registers as
first stages of a reset synchronizer.

::

  unlisted/func  u_mbist_ctrl.state[3] (clk) to u_ring_node.u_busy_sync.meta_q (clk+ring_clk)
  reset/rst_n    rst_n to credit_backlog[0]: stage 1 of 2 (credit_backlog[0]) must feed
                 one flip-flop of its own clock and nothing else

Three faults were behind them.

* The ring node's handshakes had never been entered in the sign-off
  configuration. They now stand there as synchronizers (the request,
  acknowledge and toggle levels and the BIST busy flag) and as qualified
  data (the fail flags, the store-error entry and the start bit), each with
  its reason.
* ``busy`` left the BIST controller as a decode of four state bits, which
  can glitch on a state change in front of its synchronizer. It is now a
  register (RTL change, reason: this report).
* The reset synchronizer's test bypass was synthesized as an AND-OR with a
  consensus term, so that ``rst_n`` still reached the users of the
  synchronized reset with ``test_mode`` held at 0. The bypass is now built
  from kit gates, which synthesis keeps, and ``test_mode`` blocks
  ``rst_n`` at one AND gate (RTL change, reason: this report).

The check passes on both layouts (12 of 12 items on top-fix-b).

2 IR drop
=========

The final pass read 12.35% on VDD and 13.12% on VSS. The worst node was
the slice instance itself, at the middle of ``u_slice0``. A run of the
drop analysis with only ``u_slice0``'s power (84.1 mW) gave the same
86.3 mV, and its current file showed where it flowed.

::

  M6,112.3400,103.1440,M6,117.3960,103.1440,9.257e-03
  M6,112.3400,38.3440,M6,117.3960,38.3440,9.194e-03
  M6,112.3400,103.1440,M7,112.3400,103.1440,8.801e-03

The analysis draws a hardened block's whole current from the middle of
each of its M6 pins (x = 117.396 um for ``u_slice0``), and the nearest
M7 pair stood 5 um away, so each 0.288 um strap carried about 9 mA over
5 um of M6. The top's grid now has an M7 pair over the middle of each
slice copy, placed as the pairs over the SRAM columns are. The drop fell
to 5.12% (VDD, ``u_slice3``) and 4.95% (VSS, ``u_slice0``) in top-fix-a.
The rest lies in the last 0.4 to 1.5 um of M6 to the pair, where a
regular pair forced the added one aside, in the via stack and in the M8
and M9 mesh to bumps 11 um away. It is above the top's share of 1.5%
and stays listed. The figure rests on a point load that a distributed
slice does not draw, but no analysis with the slice's current spread over
its pins was run.

3 Clocks, ports and resets
==========================

The table below gives each remaining item of the final pass with the
change made for it.

=============================== ======================== ==========================================
Item (final pass)               Figure                   Change
=============================== ======================== ==========================================
Clock-pin slew at TT            73.65 ps, 64 pins (60)   Leaf clusters of at most 20 sinks within
                                                         18 um (32 over 26 um before)
Ring port delays (sdc)          370 ps off at SS         Delays against the ring registers' own
                                                         mean arrival
Removal of ``rst_n`` in shift   -101.4 ps at SS          Three delay cells after the port (about
                                                         105 ps at FF), held through repair
Hold in shift, crossing paths   -15.9 ps at FF           The flow pads clk to ring_clk paths to
(top-fix-a)                                              80 ps, for the test modes
Slew at two scan_out buffers    350 ps at SS (320)       Repair aims 20% below the limit
(top-fix-a)
Flat hold at the test clock     -2249 ps                 ``ring_clk`` held low in shift and
mux, shift and capture                                   capture
=============================== ======================== ==========================================

Setup repair at placement takes out buffers, port buffers among them.
In top-fix-a the final repair had put a buffer in front of every scan_out
port by chance, and in top-fix-b 16 ports were left on the AND gates that
mask them with ``test_mode`` (electrical, port_buffers). Top-fix-c gives
every output port that is not driven by a buffer one again after the
placement repair (64 ports).

4 Routed setup and the ECO
==========================

The routed setup of top-fix-a was -20.1 ps at SS, again on inputs of
``u_slice0`` behind hold buffers, and the ECO stage (record "Setup ECO on
the routed top") took it to +5.3 ps. The table below gives the flow's
figures of the three layouts, read one corner a session on extracted
wires.

=========== =========== ========== ============= =================
Run         Routed WNS  ECO WNS    Hold at FF    Buffers swapped
=========== =========== ========== ============= =================
top-fix-a   -20.1 ps    +5.3 ps    +11.2 ps      453
top-fix-b   -7.9 ps     +7.7 ps    +10.1 ps      63
top-fix-c   -5.0 ps     +2.9 ps    +11.2 ps      40
=========== =========== ========== ============= =================

5 Sign-off of top-fix-c
=======================

The run covered every group but drc, mutants and coverage (the last two
run in CI, where both passed on top-fix-b). It passed design, bench,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, power, lvs, corners, parasitics and electrical. Slack failed only
on the scan ports in func and mbist.

::

  setup/func/SS: -1.4895 ns, scan_in[42] to u_slice2/scan_in[2]; 64 of 33114 endpoints miss
  output_setup/func/SS: -0.36438 ns, u_vrf_ctrl.vrf_ld_vreg[3]$_SDFF_PP0_/QN to scan_out[7]; 8 of 2506
  drop/VDD: 5.1234 % (at most 1.5), 35.9 mV at u_slice3 (931.476, 54.544)
  drop/VSS: 4.9507 % (at most 1.5), 34.7 mV at u_slice0 (117.396, 54.16)

All 64 failing setup endpoints start at a scan_in port and all 8 output
ones end at a scan_out port. The limits give every port outside the
register-file, TCM and ring groups 40% of the 841.75 ps clock in func and
mbist, scan ports included, while the requirements time scan only in
shift, and ``scan_en`` is 0 in the mission modes. The rows stand in
signoff/pending as a limit that misstates the requirements.

The project's own checks ran on the same layout (make signoff-checks,
step by step). Flat timing failed in func and mbist on the same scan
inputs (-1497.2 ps at SS) and passed in shift and capture. A diagnostic
run of the same script with the scan ports set false gave +0.3 ps at SS
and +5.8 ps of hold at FF in func. The SLVT share (slice 5.3%, top 9.4%)
and the scan shift of all 72 chains passed, the latter once the top's
chain file was renewed from this layout. The slice's port budgets and the
slice's final utilization (65.6%) failed and are listed. The summary of
``make signoff-checks`` on these results, with the listed misses shown as
OPEN, is given below.

::

  PASS vlsq_slice             SIGNOFF PASS
  FAIL coronet_vlsq           SIGNOFF FAIL
  OPEN flat-timing
  OPEN slice-budgets
  PASS slvt-share
  OPEN final-floorplan
  OPEN ir-share
  PASS scan-sim-vlsq_slice
  PASS scan-sim-coronet_vlsq

The groups that ran last (sdc, constrained, exceptions, 5,500 s into the
run) passed, and the ring port delays now hold against the ring
registers' mean arrival. Clock-pin slew did not.

::

  slew/func/TT: 90.729 ps (at most 60), u_dispatch.c_key[38]$_DFFE_PP_/CLK; 40 of 15406 pins over

The pins hang on one leaf, a BUFx8 that drives 22 registers spread over
26 um in y at the south end of the centre column. The cluster limits of
20 sinks within 18 um cut the pins over the limit from 64 to 40, but the
worst pin is 17 ps slower than the 73.65 ps of the final pass, and this
leaf does not keep the diameter. An upsizing of such leaves in the ECO
stage, or a limit on sink slew for the tree builder, was not tried in the
time left, and the item stays listed.

6 The slice
===========

A whole sign-off run of the slice on the layout of the final pass gave
SIGNOFF PASS twice: first from the project checkout on commit 603540c
(slice-signoff-a, 28 groups), then on 57e37c9 (slice-signoff-b, 27
groups, the lock check not applicable in that checkout and run
separately, 2 of 2). The slice's figures did not change between them:
setup +14.2 ps at SS, hold +2.7 ps, drop 0.55%.

7 Not run
=========

The top's design rule check was started on top-fix-b and filled the disk
with its window files within minutes, which also broke that sign-off
run's power and IR groups; both were run again on top-fix-c. It was not
run again. Mutants and coverage of the top ran in CI only.
