==========================
Slice layout at S = 22
==========================

The pipelined slice at a store queue depth of 22 was taken from synthesis
to its abstract in the outline of the floorplan document (222.696 by
100.44 um), with the flow constraints of the record on ring and scan paths
and the SRAM clock pins on the register tree. It routed without a
violation and met setup at every stage but one output port by a few ps.

1 Stages
========

The figures of each stage are listed below. Setup is at SS, hold at SS
and FF, each corner in a session of its own. The figures at the tree and
at global routing are the flow's own, with both corners loaded.

=================== ========= ========= ======== ========= ======= ========= ==========
Stage               Cells     Util.     WNS (ps) TNS (ps)  Hold    Overflow  DRC
=================== ========= ========= ======== ========= ======= ========= ==========
Synthesis           66,736    -         +3 (est.) -        -       -         -
Placement           75,597    63.1%     -14.4    -25.4     +1.2    -         -
Clock tree          79,925    64.9%     -18.7    -282.0    +10.0   -         -
Global route        -         65.8%     -7.4     -144.4    +10.0   0         -
Detailed route      81,446    65.7%     -6.3     -6.3      +8.5    -         0
=================== ========= ========= ======== ========= ======= ========= ==========

The routed hold figure is the worse of SS (+19.8 ps) and FF (+8.5 ps),
from extracted wires. Global routing ended without overflow, with 4 gcell
edges crowded in its first pass and 106% of the tracks used at worst. Standard-cell area went from 9,709 um2 at synthesis
to 11,860 um2 routed, and SLVT from 2.7% to 6.2% of the cells, against the
cap of 28%.

2 Worst paths
=============

The placed setup target of -42 ps (5% of the period) is met. The worst
paths by unit at placement are listed below.

======================= ================================================ ==========
Unit                    Endpoint                                         Slack (ps)
======================= ================================================ ==========
``vlsq_elem_check``     ``d_high_above_start[473]``                      -14.4
``vlsq_out_queue``      ``vrf_ld_err`` port, from ``slot_err[4]``         -11.1
``vlsq_elem_check``     ``c_lo[71]``                                     +1.0
``vlsq_out_queue``      ``select[24]``                                   +9.3
``vlsq_tcm_port``       ``tcm_req_addr[118]``                            +13.3
``vlsq_addr_gen``       ``g_lane_low[154]``                              +14.6
======================= ================================================ ==========

After routing, one endpoint is left: ``vrf_ld_err`` misses its output
budget of 575 ps by 6.3 ps. Its register, the head mux of the error flags
and the port buffer take 215 ps, which leaves the 24 ps of margin that the
port budgets document gives it. The element checker's compares met after
the tree.

3 Clock
=======

The SRAM clock pins are taken off the clock net before the tree and hung
on the leaf of the nearest register after it. The tree reached 13,181
registers in 5 levels with 294 to 324 ps of latency and 30 ps of skew,
with 2,841 hold buffers at the tree stage. The abstract's sessions give
the mean clock arrival at the slice's registers as 251 ps at SS, 178 ps at
TT and 137 ps at FF. The slow view's shortest period is 828.9 ps.

4 Checks
========

The floorplan check first failed on the placed slice: chain 1 broke after
707 flops, at an inverter (``CKINVDCx16``) that repair had put on a scan
flop's output. The check followed only cells named BUF, INV or HB. It now
follows CKINV cells too, and passes with 16 chains of 823 to 824 flops.
Its self-test still rejects the spoiled copy (IDX turned to R0 and one TCM
pin on the north edge).

Early sign-off on the placed DEF gave ``SIGNOFF PARTIAL`` with lock,
placement (taps), sdc (38 items), constrained (33) and exceptions (3)
passed.

5 Not checked
=============

Sign-off was not run on the routed slice, so slack with sign-off's
extraction, clocks, electrical rules, the grid, IR drop, DRC and LVS are
open. The SRAM figures rest on the kit's typical-only views and are
estimates. The port budgets were not checked against the top's placed
positions in flat timing.
