=====================================
Top sign-off misses after the freeze
=====================================

The top's sign-off run on the final pass (record "First full pass on the
frozen RTL") left crossings, IR drop, clock-pin slew, the ring ports'
delays and the ring resets in shift open. This record covers the two
layouts that followed. Run top-fix-a (commit d5c60e9) was built with eight
threads and its sign-off run was stopped after the IR group, once its
results had been read. Run top-fix-b (commit 57e37c9) is the layout that
the repository now builds, with four threads as in CI.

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

4 Routed setup and the ECO
==========================

The routed setup of top-fix-a was -20.1 ps at SS, again on inputs of
``u_slice0`` behind hold buffers, and the ECO stage (record "Setup ECO on
the routed top") took it to +5.3 ps. Top-fix-b routed at -7.9 ps (15
endpoints) and the ECO took it to +7.7 ps with 63 buffers on faster
thresholds. Hold at FF stayed at +10.1 ps.

5 Sign-off of top-fix-b
=======================

RESULTS
