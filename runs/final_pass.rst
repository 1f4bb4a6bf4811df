===========================================
First full pass on the frozen RTL
===========================================

Both levels were rebuilt from an empty build folder on the RTL of commit
65fa53a, with the slice's new grid and clock settings and the top's
closure scripts, and then taken to GDS and through sign-off.

1 Last RTL changes
==================

Three changes came from the runs of this pass. The output queue takes
``vrf_ld_ready`` to ten unreset copies, each picking between a registered
pop state and a registered hold state, and the TCM request is registered
inverted so that the flop's QN drives the pin. The checks in the RTL start
only after a reset of three cycles, because a random start state tripped
them before reset acted. The first slice layout on that RTL then missed
``vrf_ld_err`` by 22.7 ps through an OAI22 and an AO331 behind the ready
copy.

.. code-block:: text

   u_out_queue.taken[9]$_DFF_P_/QN   55.8  378.4
   _077715_/Y (OAI22x1)               9.7  409.3
   _077716_/Y (AO331x2)              48.1  457.4
   vrf_ld_err (out)                        519.8   slack -22.7

Both outcomes of the error flag are now formed from registers, so the ready
copy passes one mux to the pin. The slice then routed at +0.4 ps.

2 Core roots of the top's tree
==============================

The top's first layout on the new slice missed by 173.4 ps in setup and
186.1 ps in hold. The balancing script padded the first buffer on the
clock port's net, and the tree builder had left two there. The branch
behind the second root, which holds the interval array's gated registers,
stayed up to 300 ps early.

.. code-block:: text

   u_interval_array     7316 registers, clock 236.2 to 799.0 ps
   u_order_tracker      3259 registers, clock 773.2 to 785.0 ps

The roots are now joined behind one buffer before any padding, and the
core's registers arrive within the tree's own skew.

3 Grid and ring clock
=====================

The top's grid gained an M7 pair over every SRAM column of each slice, M8
and M9 pairs every 5.4 um, a second M7 pair over the centre column and a
descriptor-table grid up to M7 (floorplan, sections 3.4.1 and 3.4.2). The
ring registers behind the test clock mux got a tree of their own
(floorplan, section 3.6.1).

4 Results
=========

The figures of the pass are listed below. Setup is at SS and hold at FF in
``func``, from the flow's extracted timing unless marked.

=============================== ==================== ====================
Item                            vlsq_slice           coronet_vlsq
=============================== ==================== ====================
Routed setup WNS (ps)           +0.4                 -25.0 (TNS -1,043)
Routed hold WNS (ps)            +7.1                 +10.0
Detailed route violations       0                    0
Sign-off setup, hold (ps)       +14.2, +2.7          see below
Synthesis cells                 66,944               50,189
=============================== ==================== ====================

The top's routed miss lies on the store-data and TCM response inputs of
``u_slice0``, the far west copy. The run before the ring clock tree
reached -11.4 ps, and the one before the grid change -2.5 ps, so the
padding of the ring moved the balance by about 14 ps. No ECO stage was run.

The whole sign-off of the slice passed 26 groups. It failed only on a
pending row that no longer had a miss beneath it (gate-level simulation,
now passing) and left the record open, since runs/signoff.csv had no row.
A second run with ``--record`` writes that row. The top's sign-off ran
without its design rule check (section 5).

5 Top sign-off and flat timing
=============================

The top's sign-off ran every group but the design rule check, mutants and
coverage (which CI runs) on the layout of commit 21a14bc. Bench, gate-level
simulation, equivalence, LVS, routing, parasitics, electrical (the ring's
clock pins included) and corners passed. Three groups failed, each listed
in signoff/pending.

.. code-block:: text

   fail setup/func/SS: -1.5934 ns, scan_in[26] to u_slice1/scan_in[2]; 88 of 33112 endpoints
   fail removal/shift/SS: -0.10141 ns, rst_n to u_ring_node.u_core_in_ring_sync.meta_q
   fail drop/VDD: 12.345 % (at most 1.5), 86.4 mV at u_slice0 (117.396, 54.544)

Flat timing (``make flat-timing``) on the two sign-off outputs gave the
figures below (ps).

=========== ======= ======== ======== ======== ======== ========
Mode, SS    Top     u_slice0 u_slice1 u_slice2 u_slice3 Scan in
=========== ======= ======== ======== ======== ======== ========
func setup  -8.9    -21.9    +9.1     +13.3    +13.3    -1601.8
func hold   +21.9   +39.1    +39.1    +39.1    +39.1    +25.0
=========== ======= ======== ======== ======== ======== ========

At FF the worst hold is -1.4 ps. In shift and capture the worst hold is
-2249 ps at the clock-gating check of the test clock mux, where
``ring_clk`` reaches the mux as data. This was not analysed further.

6 Unchecked
===========

The top's design rule check was not run: in the run before this one it
took about 10 minutes for each of its 294 windows.
