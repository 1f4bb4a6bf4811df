==============================
Coronet-VLSQ Integration Notes
==============================

1 The block at the SoC level
============================

Coronet-VLSQ sits between the vector register file of one DSP core
(north) and that core's TCM bank crossbar (south). The SoC holds two DSP
cores and therefore two instances of the block, each on its own ``clk``
and each a node of the SoC's register ring. The block is a strip of
1073.088 by 131.76 um in ASAP7, delivered as the views of ``coronet_vlsq``
listed in section 10, with the four hardened ``vlsq_slice`` instances
inside it. The block's die is 141,390 um2. Each slice is 228.744 by
100.44 um (22,975 um2), and 63.9% of its 22,621 um2 core is used after
routing. The slices stand at y = 4.32 um and x = 6.048 and 242.784 um
(R0), and x = 601.536 and 838.272 um (mirrored, MY).

Every figure below names the run and commit that produced it. Both levels
were built by make from the sources of c748115 (slice-lay-15 and
top-lay-15). Their sign-off runs with the release bars are
slice-release-15 and top-release-15, at 41ed8ea, which changes no input
of either. The hand-off views were written from these layouts
(handoff-15, section 10), and the project's own checks ran on both
(checks-15b). Sections of these notes that were not renewed since give
the layout of an earlier build and name its runs (slice-rel-b,
top-rel-b, slice-release-b, top-release-b and top-release-c, commit
7bf0727 or d16bdf0, and top-lay-11, f62600b). Flat timing across both
levels and the slice's port budgets at the top are given by the generated
tables of sections 6 and 7. Figures that rest on the SRAM estimates are
marked as estimates (section 9).

The sign-off figures of the two levels are listed below. Setup and hold
are the worst over the four modes, and power is that of ``func`` at TT
(section 8.1).

================ =============== ============== ============ ======================
Level            Setup, SS (ps)  Hold, FF (ps)  Power (mW)   Run, commit
================ =============== ============== ============ ======================
``vlsq_slice``   +14.9           +4.9           83.9         slice-release-15,
                                                             41ed8ea
``coronet_vlsq`` +38.8           +8.6           381.6        top-release-15,
                                                             41ed8ea
================ =============== ============== ============ ======================

The top's power is the block's: its own cells and the descriptor table,
and the four slices, each counted with the power of the slice's own run
(top-levels-15, after slice-release-15).

2 Clocks
========

The block has two clocks, asynchronous to each other. Their pins in
top-rel-b (commit 7bf0727) are listed below.

============= ============ =================== ================================
Clock         Frequency    Modes               Pin
============= ============ =================== ================================
``clk``       1.188 GHz    ``func``, ``mbist`` North edge, x = 537.084 um, M5
``clk``       200 MHz      ``shift``,          as above
                           ``capture``
``ring_clk``  100 MHz      ``func``, ``mbist`` West edge, y = 129.372 um, M4
============= ============ =================== ================================

``clk`` is twice the pixel clock. ``ring_clk`` runs the ring and is not
used in the test modes, where it must be held low (section 4). Setup is
timed at SS (0.63 V, 100 C) with 25 ps of uncertainty, and hold at SS and
FF with 8 ps, both with 5% on-chip variation.

Inside the block, ``clk`` is split behind one root buffer into a branch
for the top's own registers and one for each slice. Every branch has a
trunk of the same length (377 um, four LVT BUFx12f repeaters), and the
branches are balanced at SS (Coronet-VLSQ Floorplan, section 3.6). A
slice's arrival is the arrival at its ``clk`` pin plus the slice's own
latency, the mean arrival at its registers behind that pin. The mean
arrival of each branch after balancing, as logged by the clock stage of
top-rel-b with estimated wires, and the slice's own latency from the views
of slice-rel-b (commit 7bf0727) are listed below.

========= ================= =================== ====================
Corner    Top core (ps)     Slices (ps)         Slice's own (ps)
========= ================= =================== ====================
SS        518               512 to 523          264.6
TT        -                 -                   189.0
FF        305               306 to 308          145.8
========= ================= =================== ====================

The clock stage logs the branches at SS and FF only. With sign-off's
parasitics of the release layouts (top-release-b and slice-release-b,
commit 7bf0727), timed by ``make clock-report`` in a session of one corner
each, the mean arrival
at the top core's registers and at each slice's registers (its ``clk``
pin, midway between early and late, plus the slice's own mean latency
without a driving cell) are listed below.

========= ================= ========================================== ====================
Corner    Top core (ps)     ``u_slice0`` to ``u_slice3`` (ps)          Slice's own (ps)
========= ================= ========================================== ====================
SS        511.3             522.0, 526.2, 519.9, 516.6                 264.8
TT        380.0             391.0, 390.5, 386.0, 386.9                 189.6
FF        305.4             315.0, 312.2, 308.8, 312.2                 146.6
========= ================= ========================================== ====================

The slices' registers are clocked 3 to 15 ps after the top core's. The
Liberty views of both levels (section 10) carry the latency of the routed
tree at every corner, that of ``ring_clk`` included. The clock-pin slew
is judged at TT, where sign-off's clocks group passes on the release
layout (no pin over 60 ps). At SS the same parasitics give 61.1 ps at
worst, and 7 of the 15,465 clock pins are over 60 ps, all of them on
the clock gates of the interval array's store entries 4 and 6 to 11; the
same report reads 44.0 ps at worst at TT and 36.1 ps at FF. Every SRAM macro, in the slices
and in the descriptor table, has a clock buffer of its own, because on a
register leaf its clock pins took the leaf's clock-pin slew past the limit
of 60 ps at TT (Coronet-VLSQ Floorplan, sections 2.6 and 3.6).

3 Resets
========

Each clock has its own reset, asserted asynchronously and released
synchronously inside the block. The resets and their minimum lengths are
listed below. Their full behaviour, including a reset of one domain alone,
is given in section 9 of the Interface Specification.

============== ============ ============================ ===========================================
Reset          Clock        Minimum assertion            After release
============== ============ ============================ ===========================================
``rst_n``      ``clk``      8 ``clk`` cycles, with       Every ``clk`` flop leaves reset 4 cycles
                            ``clk`` running              after the pin rises
``ring_rst_n`` ``ring_clk`` 4 ``ring_clk`` cycles, with  A frame may enter from the fifth
                            ``ring_clk`` running         ``ring_clk`` edge after the pin rises
Both           Both         Any order and overlap        Idle after both have been released for 8
                                                         cycles of the slower clock
============== ============ ============================ ===========================================

While the core is in reset, ``disp_ready``, ``vrf_st_ready``,
``vrf_ld_valid`` and every ``tcmN_req_valid`` and ``tcmN_rsp_credit`` are
low. The TCM crossbar ports must be reset with ``rst_n``, so that credits
restart together on both sides. Credits returned while ``rst_n`` is low
are not counted. ``rst_n`` alone does not clear the ring registers or the
BIST results, and ``ring_rst_n`` alone does not stop the core or a BIST
test. The testbench applies both resets at these lengths, alone and
together, in traffic and in each cycle of a ring transfer.

4 Modes
=======

The block has four modes, held by the pins below. Sign-off times each of
them with its own constraints.

=========== ============= =========== ============= ============== ============================================
Mode        ``test_mode`` ``scan_en`` ``clk``       ``ring_clk``   Entered by
=========== ============= =========== ============= ============== ============================================
``func``    0             0           841.75 ps     10 ns          Releasing both resets
``mbist``   0             0           841.75 ps     10 ns          Writing ``BIST_START`` over the ring
``shift``   1             1           5 ns          held low       ``test_mode`` and ``scan_en`` at 1
``capture`` 1             0           5 ns          held low       ``scan_en`` at 0 with ``test_mode`` at 1
=========== ============= =========== ============= ============== ============================================

``mbist`` is entered from ``func`` and left by the block itself. The
BIST controller stops taking descriptors, waits until the block is idle,
tests all 22 macros and returns to ``func``, which takes 5,203 to 5,227
``clk`` cycles. The procedure and the index of each macro are in the
Coronet-VLSQ BIST Index Map.

In the test modes the ring domain runs on ``clk`` through the block's test
clock mux, and the reset synchronizers are bypassed, so ``rst_n`` and
``ring_rst_n`` reach the reset flops unsynchronized and are driven by the
tester on ``clk``. ``ring_clk`` must be held low while ``test_mode`` is 1,
because the mux as synthesized still has ``ring_clk`` on an input, and it
is timed that way in ``shift`` and ``capture``. The flops hold scan data
when ``test_mode`` returns to 0, so both resets must be applied at their
minimum lengths before functional use. The chains, their lengths and their
pins are in the Coronet-VLSQ Scan Chains document.

5 Pins
======

5.1 Pin map
-----------

Every signal pin is on M5 at the north and south edges and on M4 at the
west and east edges. The pins are listed below by edge, with their places
in the layout of top-rel-b (commit 7bf0727).

======= ================================================ ===== ==============================================
Edge    Pins                                             Count Place (um)
======= ================================================ ===== ==============================================
North   ``vrf_st_data``, ``vrf_ld_data``, ``vrf_ld_be``  1088  Above slice N for bits 128N to 128N + 127
        bits of slice N                                        (16N to 16N + 15 of ``vrf_ld_be``), 272 each,
                                                               x = 7.4 to 144.2, 244.1 to 380.9, 692.2 to
                                                               828.9 and 928.9 to 1065.7
North   ``disp_*``, ``vrf_st_valid``, ``vrf_st_ready``,  108   Centre row, x = 473.1 to 599.4, with
        ``vrf_ld_valid``, ``vrf_ld_ready``,                    ``vrf_ld_ready``, ``clk`` and ``vrf_ld_err``
        ``vrf_ld_vreg``, ``vrf_ld_err``, ``clk``,              at x = 536.0 to 538.2
        ``rst_n``
South   ``tcmN_*``                                       2464  Under slice N, 616 each, x = 25.5 to 233.6,
                                                               262.2 to 470.8, 602.7 to 810.8 and 839.4 to
                                                               1047.6
West    ``ring_clk``, ``ring_rst_n``                     2     North end, y = 129.4 and 128.6
West    ``scan_out[71:0]``, ``scan_in[71:0]``            144   y = 69.9 to 127.7 and 11.3 to 69.1, bit 0
                                                               at the south end of each
West    ``test_mode``, ``scan_en``, ``ring_in_data``,    11    South end, y = 2.4 to 10.6
        ``ring_in_valid``
East    ``ring_out_data``, ``ring_out_valid``            9     y = 61.5 to 70.3
======= ================================================ ===== ==============================================

``VDD`` and ``VSS`` are pins on the M9 straps, pairs of 1.7 um straps
1 um apart every 5.4 um over the whole strip.

5.2 Port timing
---------------

The ports are timed against the mean clock arrival at the block's
registers of their own clock, with the budgets below for the logic
outside. Each input is driven by a BUFx4 equivalent, and each output
drives 10 fF.

=========================== ================== =========================================
Ports                       Budget outside     Modes
=========================== ================== =========================================
``disp_*``, ``vrf_*``       340 ps             ``func``, ``mbist``
``tcmN_*``                  380 ps             ``func``, ``mbist``
``ring_in*``, ``ring_out*`` 5 ns               ``func``, ``mbist``, against ``ring_clk``
Every port                  2 ns (40% of 5 ns) ``shift``, ``capture``
``scan_in``, ``scan_out``   2 ns, setup within ``func``, ``mbist``, with ``scan_en`` at 0
                            the 5 ns period
``scan_en``, ``test_mode``  static             ``func``, ``mbist``
=========================== ================== =========================================

``vrf_ld_ready`` is the tightest input, because it loads the output queue
pointers in all four slices in the same cycle. Its pin is at the north
centre and must be driven from a flop close to it. ``rst_n`` and
``ring_rst_n`` meet only the reset synchronizers and are bounded to one
``clk`` cycle.

6 Timing model
==============

The block's timing at the chip is given by its Liberty views, one for
each corner (section 10). A view written with the clock tree propagated,
as the slice's views are, counts each arc from the ``clk`` or
``ring_clk`` pin and includes the latency of section 2. A chip register
that feeds the block should be clocked at the block's pin plus that
latency, because the port budgets count from the mean arrival at the
block's registers.

The SDC of each mode holds the block's own constraints. In ``func`` and
``mbist`` it also sets the collar select registers of the descriptor
table by case analysis, functional or selected. A chip-level analysis of
those modes must keep these settings and the slices' own, on ``select_q``
of the SDB, LRB and IDX collars in each slice.

For sign-off across the boundary the block is timed flat: the top's
netlist and parasitics, with the slice's netlist and parasitics read once
for each of ``u_slice0`` to ``u_slice3`` under its instance path. The
project's flat timing does this in every mode at SS and FF, with the top's
constraints of the mode and the collar selects of the slices held as the
slice's own constraints hold them. Its endpoints are grouped as the top's
own registers, the registers of each slice copy, and the scan inputs of
the flops at both levels. A path between the levels counts where it ends,
so the row of a copy includes the paths from the top into it, and the row
of the top the paths from the four copies.

.. Generated by scripts/timing_tables.py (make doc-tables) from the flat timing logs.
   Edit the script, not the text up to the end mark.

The worst slack of each group of endpoints in the flat timing of run checks-15b (commit c748115) is
listed below in ps, setup at SS and hold at FF. The last row is the worst over every endpoint, the
block's output ports included.

====================== ========== ========= =========== ========== =========== ========== ============= ============
Endpoints              func setup func hold mbist setup mbist hold shift setup shift hold capture setup capture hold
====================== ========== ========= =========== ========== =========== ========== ============= ============
Top registers          +28.4      +11.4     +28.4       +17.8      +700.3      +11.4      +700.3        +11.4
``u_slice0`` registers +42.7      +15.0     +42.7       +15.0      +2580.5     +16.0      +2580.5       +16.0
``u_slice1`` registers +42.7      +16.1     +42.7       +16.1      +2635.9     +16.1      +2635.9       +16.1
``u_slice2`` registers +42.7      +16.1     +42.7       +16.1      +2640.9     +16.1      +2640.9       +16.1
``u_slice3`` registers +42.7      +14.6     +42.7       +14.6      +2551.6     +15.7      +2551.6       +15.7
Scan inputs (``SI``)   +308.1     +8.4      +308.1      +8.4       +739.6      +8.4       +739.6        +8.4
All endpoints          +28.4      +8.4      +28.4       +8.4       +700.3      +8.4       +700.3        +8.4
====================== ========== ========= =========== ========== =========== ========== ============= ============

Flat timing passes in every mode. The least setup slack is +28.4 ps, at the top's registers in
``func`` and ``mbist``, and the least hold slack +8.4 ps, at the scan inputs in every mode. Among
the four copies, ``u_slice0``, ``u_slice1``, ``u_slice2`` and ``u_slice3`` have the least setup
slack (+42.7 ps in ``func`` and ``mbist``) and ``u_slice3`` the least hold slack (+14.6 ps in
``func`` and ``mbist``).

.. End of generated text.

In ``func`` and ``mbist`` the scan ports keep their shift budgets at both
levels, with setup bounded at the 5 ns shift period and the hold checks
kept, because ``scan_en`` is held at 0 there (Coronet-VLSQ Slice Port
Budgets, section 4). The scan paths are therefore timed in every mode.

7 Slice budgets
===============

Every signal between the top and a slice crosses in one ``clk`` cycle,
flop to flop, and the slice's port delays are derived in the Coronet-VLSQ
Slice Port Budgets document. The slice is signed off alone against these
delays, so they must hold at the top in each of the four placed
positions. ``u_slice0`` and ``u_slice1`` stand west of the top core and
``u_slice2`` and ``u_slice3`` east of it, mirrored, so the spine between
each copy's pins and the centre differs in length from copy to copy.

The budget check times the top with the slice's timing view at SS and at
FF, for setup and for hold, in every mode, and takes the time that the top
uses outside each slice pin. The slice's sign-off counts each port delay
from one register of the slice that its constraints name (the reference
register): an input's ``-max`` delay and an output's ``-min`` delay from
that register's late clock arrival, an input's ``-min`` delay and an
output's ``-max`` delay from its early one. The check counts from the same
register in each copy: the early or late arrival at the copy's ``clk``
pin at the top, plus the register's early or late arrival inside the
slice, timed on the slice's routed netlist with sign-off's parasitics of
the corner and without a driving cell on the clock port, as in the timing
views. At an input the time outside runs to the top's latest arrival
(setup) or earliest arrival (hold). At an output it is, for setup, what is
left of the cycle after the setup uncertainty and the top's required time,
and for hold the time by which the top's hold requirement lies before the
register's arrival plus the hold uncertainty. A setup delay bounds that
time from above and a hold delay from below. The bits of a bus form one
port group, and each group is held to its port delay in the slice's
constraints of the mode and corner.

The first form of the check (release runs up to commit bb55daf) counted
every delay from the mean clock arrival at the copy's registers, with the
latency of the slice's slow view, and at SS for setup only. It charged the
spread of the slice's own clock tree to the outside a second time, since
the slice's sign-off had already taken the reference register's early and
late arrivals, which lie 20.4 ps (SS) and 10.8 ps (FF) either side of
their mean in the release build. On the release layout (top-release-b)
that form reads ``vrf_ld_be`` of ``u_slice1`` 1.4 ps over its setup
budget, and a hold count from the mean reads ``tcm_rsp_data`` of
``u_slice1`` 19.4 ps short at SS. Counted from the reference register, the
same layout keeps every budget, with at least 36.5 ps (setup) and 7.7 ps
(hold) to spare (tables below).

``ctl_slice_id`` is tied, and ``scan_en`` and ``test_mode`` are held by
case analysis in every mode, so these groups have no timed path at the
top. In ``func`` and ``mbist`` the top holds the slices' chain ends at 0
with ``test_mode``, so ``scan_out`` is not timed there either.

.. Generated by scripts/timing_tables.py (make doc-tables) from the slice pin times at the top.
   Edit the script, not the text up to the end mark.

The least margin of each check in run checks-15b (commit c748115), over every port group and copy,
in ps (a setup budget bounds the time outside from above, a hold budget from below):

========================= ====== ===== =============== === ============ ======
Modes                     Corner Check Port group      Dir Copy         Margin
========================= ====== ===== =============== === ============ ======
``func`` and ``mbist``    SS     setup ``scan_in``     in  ``u_slice2`` -298.2
``shift`` and ``capture`` SS     setup ``scan_in``     in  ``u_slice2`` -298.9
``func`` and ``mbist``    FF     setup ``vrf_ld_be``   out ``u_slice0`` +58.4
``shift`` and ``capture`` FF     setup ``scan_in``     in  ``u_slice2`` +683.9
``func`` and ``mbist``    SS     hold  ``vrf_ld_data`` out ``u_slice3`` +26.4
``shift`` and ``capture`` SS     hold  ``vrf_ld_data`` out ``u_slice3`` +25.7
``func`` and ``mbist``    FF     hold  ``vrf_st_data`` in  ``u_slice3`` +13.8
``shift`` and ``capture`` FF     hold  ``vrf_st_data`` in  ``u_slice3`` +13.8
========================= ====== ===== =============== === ============ ======

Setup in ``func`` and ``mbist``, with ``clk`` at 841.75 ps, at SS in run checks-15b (commit
c748115): each row gives the largest time outside over the four copies, in ps, with the copy and bit
that take it, what is left of the budget, and the numbers of the copies that are over.

==================== === ====== ========= ============ === ====== =======
Port group           Dir Budget Outside   Copy         Bit Margin Over in
==================== === ====== ========= ============ === ====== =======
``ctl_bist_addr``    in  580.0  380.8     ``u_slice3`` 2   +199.2 -
``ctl_bist_clear``   in  580.0  360.0     ``u_slice0`` -   +220.0 -
``ctl_bist_en``      in  580.0  360.6     ``u_slice0`` -   +219.4 -
``ctl_bist_pattern`` in  580.0  375.0     ``u_slice0`` 1   +205.0 -
``ctl_bist_read``    in  580.0  359.7     ``u_slice3`` -   +220.3 -
``ctl_bist_write``   in  580.0  355.1     ``u_slice3`` -   +224.9 -
``ctl_iss_addr``     in  580.0  458.2     ``u_slice3`` 38  +121.8 -
``ctl_iss_beat``     in  580.0  382.6     ``u_slice0`` 1   +197.4 -
``ctl_iss_eend``     in  580.0  425.5     ``u_slice0`` 2   +154.5 -
``ctl_iss_entry``    in  580.0  361.7     ``u_slice0`` 3   +218.3 -
``ctl_iss_estart``   in  580.0  400.7     ``u_slice0`` 1   +179.3 -
``ctl_iss_kind``     in  580.0  406.0     ``u_slice0`` 2   +174.0 -
``ctl_iss_last``     in  580.0  347.7     ``u_slice0`` -   +232.3 -
``ctl_iss_pair``     in  580.0  399.1     ``u_slice0`` -   +180.9 -
``ctl_iss_stride``   in  580.0  443.5     ``u_slice3`` 19  +136.5 -
``ctl_iss_tail``     in  580.0  431.3     ``u_slice0`` 1   +148.7 -
``ctl_iss_valid``    in  580.0  386.7     ``u_slice0`` -   +193.3 -
``ctl_iss_width``    in  580.0  402.1     ``u_slice0`` 0   +177.9 -
``ctl_out_eend``     in  580.0  420.5     ``u_slice0`` 2   +159.5 -
``ctl_out_estart``   in  580.0  412.6     ``u_slice0`` 5   +167.4 -
``ctl_out_fwd``      in  580.0  351.0     ``u_slice0`` -   +229.0 -
``ctl_out_row``      in  580.0  398.2     ``u_slice0`` 1   +181.8 -
``ctl_out_valid``    in  580.0  414.7     ``u_slice0`` -   +165.3 -
``ctl_out_width``    in  580.0  370.0     ``u_slice0`` 0   +210.0 -
``ctl_salloc_entry`` in  580.0  395.0     ``u_slice3`` 4   +185.0 -
``ctl_salloc_hi``    in  580.0  421.3     ``u_slice3`` 18  +158.7 -
``ctl_salloc_lo``    in  580.0  399.8     ``u_slice3`` 6   +180.2 -
``ctl_salloc_valid`` in  580.0  454.8     ``u_slice3`` -   +125.2 -
``ctl_slice_id``     in  580.0  not timed -            -   -      -
``ctl_sret_entry``   in  580.0  413.1     ``u_slice3`` 3   +166.9 -
``ctl_sret_valid``   in  580.0  379.4     ``u_slice0`` -   +200.6 -
``ctl_wr_idx``       in  580.0  372.3     ``u_slice0`` -   +207.7 -
``ctl_wr_row``       in  580.0  397.8     ``u_slice0`` 3   +182.2 -
``ctl_wr_valid``     in  580.0  379.9     ``u_slice0`` -   +200.1 -
``rst_n``            in  450.0  335.0     ``u_slice0`` -   +115.0 -
``scan_en``          in  580.0  not timed -            -   -      -
``scan_in``          in  3700.0 3998.2    ``u_slice2`` 1   -298.2 1, 2
``tcm_req_credit``   in  590.0  340.2     ``u_slice0`` -   +249.8 -
``tcm_rsp_data``     in  590.0  462.3     ``u_slice3`` 123 +127.7 -
``tcm_rsp_err``      in  590.0  477.3     ``u_slice2`` -   +112.7 -
``tcm_rsp_tag``      in  590.0  485.2     ``u_slice1`` 2   +104.8 -
``tcm_rsp_valid``    in  590.0  462.5     ``u_slice0`` -   +127.5 -
``test_mode``        in  580.0  not timed -            -   -      -
``vrf_ld_ready``     in  600.0  564.0     ``u_slice3`` -   +36.0  -
``vrf_st_data``      in  580.0  469.7     ``u_slice1`` 94  +110.3 -
``scan_out``         out 3650.0 not timed -            -   -      -
``sts_bist_fail``    out 470.0  278.2     ``u_slice0`` 3   +191.8 -
``sts_idle``         out 470.0  280.5     ``u_slice0`` -   +189.5 -
``sts_idx_count``    out 470.0  270.3     ``u_slice0`` 0   +199.7 -
``sts_iss_credit``   out 470.0  286.1     ``u_slice0`` -   +183.9 -
``sts_load_done``    out 470.0  276.6     ``u_slice0`` -   +193.4 -
``sts_load_entry``   out 470.0  291.4     ``u_slice0`` 1   +178.6 -
``sts_store_done``   out 470.0  269.6     ``u_slice3`` -   +200.4 -
``sts_store_err``    out 470.0  295.5     ``u_slice0`` -   +174.5 -
``tcm_req_addr``     out 530.0  469.4     ``u_slice0`` 279 +60.6  -
``tcm_req_be``       out 530.0  448.4     ``u_slice2`` 15  +81.6  -
``tcm_req_data``     out 530.0  454.9     ``u_slice2`` 18  +75.1  -
``tcm_req_tag``      out 530.0  468.8     ``u_slice2`` 7   +61.2  -
``tcm_req_valid``    out 530.0  464.6     ``u_slice0`` -   +65.4  -
``tcm_req_write``    out 530.0  447.4     ``u_slice2`` -   +82.6  -
``tcm_rsp_credit``   out 530.0  460.0     ``u_slice0`` -   +70.0  -
``vrf_ld_be``        out 430.0  386.2     ``u_slice2`` 13  +43.8  -
``vrf_ld_data``      out 430.0  385.0     ``u_slice2`` 59  +45.0  -
``vrf_ld_err``       out 610.0  542.4     ``u_slice0`` -   +67.6  -
==================== === ====== ========= ============ === ====== =======

In ``func`` and ``mbist`` 1 of the 60 timed groups miss their budgets outside, most of all
``scan_in`` (in) of ``u_slice2``, 298.2 ps over. Counted by copy, the largest time falls in
``u_slice0`` for 37, ``u_slice1`` for 2, ``u_slice2`` for 8 and ``u_slice3`` for 13.
``ctl_slice_id``, ``scan_en``, ``scan_out`` and ``test_mode`` have no timed path at the top.

Setup in ``shift`` and ``capture``, with ``clk`` at 5000 ps, at SS in run checks-15b (commit
c748115): each row gives the largest time outside over the four copies, in ps, with the copy and bit
that take it, what is left of the budget, and the numbers of the copies that are over.

==================== === ====== ========= ============ === ======= =======
Port group           Dir Budget Outside   Copy         Bit Margin  Over in
==================== === ====== ========= ============ === ======= =======
``ctl_bist_addr``    in  3700.0 380.8     ``u_slice3`` 2   +3319.2 -
``ctl_bist_clear``   in  3700.0 360.0     ``u_slice0`` -   +3340.0 -
``ctl_bist_en``      in  3700.0 360.6     ``u_slice0`` -   +3339.4 -
``ctl_bist_pattern`` in  3700.0 375.0     ``u_slice0`` 1   +3325.0 -
``ctl_bist_read``    in  3700.0 359.7     ``u_slice3`` -   +3340.3 -
``ctl_bist_write``   in  3700.0 355.1     ``u_slice3`` -   +3344.9 -
``ctl_iss_addr``     in  3700.0 458.2     ``u_slice3`` 38  +3241.8 -
``ctl_iss_beat``     in  3700.0 382.6     ``u_slice0`` 1   +3317.4 -
``ctl_iss_eend``     in  3700.0 425.5     ``u_slice0`` 2   +3274.5 -
``ctl_iss_entry``    in  3700.0 361.7     ``u_slice0`` 3   +3338.3 -
``ctl_iss_estart``   in  3700.0 400.7     ``u_slice0`` 1   +3299.3 -
``ctl_iss_kind``     in  3700.0 406.0     ``u_slice0`` 2   +3294.0 -
``ctl_iss_last``     in  3700.0 347.7     ``u_slice0`` -   +3352.3 -
``ctl_iss_pair``     in  3700.0 399.1     ``u_slice0`` -   +3300.9 -
``ctl_iss_stride``   in  3700.0 443.5     ``u_slice3`` 19  +3256.5 -
``ctl_iss_tail``     in  3700.0 431.3     ``u_slice0`` 1   +3268.7 -
``ctl_iss_valid``    in  3700.0 386.7     ``u_slice0`` -   +3313.3 -
``ctl_iss_width``    in  3700.0 402.1     ``u_slice0`` 0   +3297.9 -
``ctl_out_eend``     in  3700.0 420.5     ``u_slice0`` 2   +3279.5 -
``ctl_out_estart``   in  3700.0 412.6     ``u_slice0`` 5   +3287.4 -
``ctl_out_fwd``      in  3700.0 351.0     ``u_slice0`` -   +3349.0 -
``ctl_out_row``      in  3700.0 398.2     ``u_slice0`` 1   +3301.8 -
``ctl_out_valid``    in  3700.0 414.7     ``u_slice0`` -   +3285.3 -
``ctl_out_width``    in  3700.0 370.0     ``u_slice0`` 0   +3330.0 -
``ctl_salloc_entry`` in  3700.0 395.0     ``u_slice3`` 4   +3305.0 -
``ctl_salloc_hi``    in  3700.0 421.3     ``u_slice3`` 18  +3278.7 -
``ctl_salloc_lo``    in  3700.0 399.8     ``u_slice3`` 6   +3300.2 -
``ctl_salloc_valid`` in  3700.0 454.8     ``u_slice3`` -   +3245.2 -
``ctl_slice_id``     in  3700.0 not timed -            -   -       -
``ctl_sret_entry``   in  3700.0 413.1     ``u_slice3`` 3   +3286.9 -
``ctl_sret_valid``   in  3700.0 379.4     ``u_slice0`` -   +3320.6 -
``ctl_wr_idx``       in  3700.0 372.3     ``u_slice0`` -   +3327.7 -
``ctl_wr_row``       in  3700.0 397.8     ``u_slice0`` 3   +3302.2 -
``ctl_wr_valid``     in  3700.0 379.9     ``u_slice0`` -   +3320.1 -
``rst_n``            in  3700.0 335.0     ``u_slice0`` -   +3365.0 -
``scan_en``          in  3700.0 not timed -            -   -       -
``scan_in``          in  3700.0 3998.9    ``u_slice2`` 1   -298.9  1, 2
``tcm_req_credit``   in  3700.0 340.2     ``u_slice0`` -   +3359.8 -
``tcm_rsp_data``     in  3700.0 2083.0    ``u_slice3`` 123 +1617.0 -
``tcm_rsp_err``      in  3700.0 2098.0    ``u_slice2`` -   +1602.0 -
``tcm_rsp_tag``      in  3700.0 2105.9    ``u_slice1`` 2   +1594.1 -
``tcm_rsp_valid``    in  3700.0 2083.2    ``u_slice0`` -   +1616.8 -
``test_mode``        in  3700.0 not timed -            -   -       -
``vrf_ld_ready``     in  3700.0 2224.7    ``u_slice3`` -   +1475.3 -
``vrf_st_data``      in  3700.0 2130.4    ``u_slice1`` 94  +1569.6 -
``scan_out``         out 3650.0 3024.7    ``u_slice0`` 9   +625.3  -
``sts_bist_fail``    out 3650.0 278.3     ``u_slice0`` 3   +3371.7 -
``sts_idle``         out 3650.0 280.4     ``u_slice0`` -   +3369.6 -
``sts_idx_count``    out 3650.0 270.3     ``u_slice0`` 0   +3379.7 -
``sts_iss_credit``   out 3650.0 286.2     ``u_slice0`` -   +3363.8 -
``sts_load_done``    out 3650.0 276.6     ``u_slice0`` -   +3373.4 -
``sts_load_entry``   out 3650.0 291.3     ``u_slice0`` 1   +3358.7 -
``sts_store_done``   out 3650.0 269.7     ``u_slice3`` -   +3380.3 -
``sts_store_err``    out 3650.0 295.4     ``u_slice0`` -   +3354.6 -
``tcm_req_addr``     out 3650.0 2089.9    ``u_slice0`` 279 +1560.1 -
``tcm_req_be``       out 3650.0 2068.9    ``u_slice2`` 15  +1581.1 -
``tcm_req_data``     out 3650.0 2075.5    ``u_slice2`` 18  +1574.5 -
``tcm_req_tag``      out 3650.0 2089.2    ``u_slice2`` 7   +1560.8 -
``tcm_req_valid``    out 3650.0 2085.1    ``u_slice0`` -   +1564.9 -
``tcm_req_write``    out 3650.0 2067.8    ``u_slice2`` -   +1582.2 -
``tcm_rsp_credit``   out 3650.0 2080.4    ``u_slice0`` -   +1569.6 -
``vrf_ld_be``        out 3650.0 2046.8    ``u_slice2`` 13  +1603.2 -
``vrf_ld_data``      out 3650.0 2045.5    ``u_slice2`` 59  +1604.5 -
``vrf_ld_err``       out 3650.0 2202.9    ``u_slice0`` -   +1447.1 -
==================== === ====== ========= ============ === ======= =======

In ``shift`` and ``capture`` 1 of the 61 timed groups miss their budgets outside, most of all
``scan_in`` (in) of ``u_slice2``, 298.9 ps over. Counted by copy, the largest time falls in
``u_slice0`` for 38, ``u_slice1`` for 2, ``u_slice2`` for 8 and ``u_slice3`` for 13.
``ctl_slice_id``, ``scan_en`` and ``test_mode`` have no timed path at the top.

Hold in ``func`` and ``mbist``, with ``clk`` at 841.75 ps, at FF in run checks-15b (commit c748115):
each row gives the least time outside over the four copies, in ps, with the copy and bit that take
it, what is left of the least time, and the numbers of the copies that are short.

==================== === ========== ========= ============ === ====== ========
Port group           Dir Least time Outside   Copy         Bit Margin Short in
==================== === ========== ========= ============ === ====== ========
``ctl_bist_addr``    in  0.0        89.7      ``u_slice1`` 3   +89.7  -
``ctl_bist_clear``   in  0.0        90.9      ``u_slice2`` -   +90.9  -
``ctl_bist_en``      in  0.0        95.2      ``u_slice2`` -   +95.2  -
``ctl_bist_pattern`` in  0.0        94.9      ``u_slice2`` 1   +94.9  -
``ctl_bist_read``    in  0.0        93.1      ``u_slice1`` -   +93.1  -
``ctl_bist_write``   in  0.0        92.2      ``u_slice2`` -   +92.2  -
``ctl_iss_addr``     in  0.0        90.5      ``u_slice1`` 13  +90.5  -
``ctl_iss_beat``     in  0.0        74.0      ``u_slice2`` 0   +74.0  -
``ctl_iss_eend``     in  0.0        79.0      ``u_slice2`` 6   +79.0  -
``ctl_iss_entry``    in  0.0        89.4      ``u_slice2`` 0   +89.4  -
``ctl_iss_estart``   in  0.0        71.8      ``u_slice2`` 5   +71.8  -
``ctl_iss_kind``     in  0.0        69.0      ``u_slice2`` 1   +69.0  -
``ctl_iss_last``     in  0.0        92.7      ``u_slice2`` -   +92.7  -
``ctl_iss_pair``     in  0.0        74.5      ``u_slice2`` -   +74.5  -
``ctl_iss_stride``   in  0.0        82.6      ``u_slice1`` 11  +82.6  -
``ctl_iss_tail``     in  0.0        79.7      ``u_slice2`` 5   +79.7  -
``ctl_iss_valid``    in  0.0        99.1      ``u_slice2`` -   +99.1  -
``ctl_iss_width``    in  0.0        78.2      ``u_slice2`` 1   +78.2  -
``ctl_out_eend``     in  0.0        61.7      ``u_slice2`` 3   +61.7  -
``ctl_out_estart``   in  0.0        73.0      ``u_slice2`` 1   +73.0  -
``ctl_out_fwd``      in  0.0        83.7      ``u_slice2`` -   +83.7  -
``ctl_out_row``      in  0.0        63.0      ``u_slice2`` 4   +63.0  -
``ctl_out_valid``    in  0.0        100.5     ``u_slice2`` -   +100.5 -
``ctl_out_width``    in  0.0        59.9      ``u_slice2`` 0   +59.9  -
``ctl_salloc_entry`` in  0.0        112.0     ``u_slice2`` 2   +112.0 -
``ctl_salloc_hi``    in  0.0        97.7      ``u_slice1`` 11  +97.7  -
``ctl_salloc_lo``    in  0.0        89.6      ``u_slice1`` 28  +89.6  -
``ctl_salloc_valid`` in  0.0        139.7     ``u_slice1`` -   +139.7 -
``ctl_slice_id``     in  0.0        not timed -            -   -      -
``ctl_sret_entry``   in  0.0        101.9     ``u_slice2`` 1   +101.9 -
``ctl_sret_valid``   in  0.0        110.4     ``u_slice2`` -   +110.4 -
``ctl_wr_idx``       in  0.0        105.2     ``u_slice2`` -   +105.2 -
``ctl_wr_row``       in  0.0        104.1     ``u_slice2`` 5   +104.1 -
``ctl_wr_valid``     in  0.0        116.1     ``u_slice2`` -   +116.1 -
``rst_n``            in  0.0        101.4     ``u_slice2`` -   +101.4 -
``scan_en``          in  0.0        not timed -            -   -      -
``scan_in``          in  0.0        84.2      ``u_slice0`` 10  +84.2  -
``tcm_req_credit``   in  0.0        129.4     ``u_slice2`` -   +129.4 -
``tcm_rsp_data``     in  0.0        15.0      ``u_slice3`` 16  +15.0  -
``tcm_rsp_err``      in  0.0        24.9      ``u_slice0`` -   +24.9  -
``tcm_rsp_tag``      in  0.0        16.0      ``u_slice0`` 3   +16.0  -
``tcm_rsp_valid``    in  0.0        26.0      ``u_slice3`` -   +26.0  -
``test_mode``        in  0.0        not timed -            -   -      -
``vrf_ld_ready``     in  0.0        72.8      ``u_slice2`` -   +72.8  -
``vrf_st_data``      in  0.0        13.8      ``u_slice3`` 53  +13.8  -
``scan_out``         out 0.0        not timed -            -   -      -
``sts_bist_fail``    out 0.0        52.4      ``u_slice1`` 0   +52.4  -
``sts_idle``         out 0.0        69.0      ``u_slice1`` -   +69.0  -
``sts_idx_count``    out 0.0        36.8      ``u_slice2`` 0   +36.8  -
``sts_iss_credit``   out 0.0        50.6      ``u_slice2`` -   +50.6  -
``sts_load_done``    out 0.0        55.6      ``u_slice2`` -   +55.6  -
``sts_load_entry``   out 0.0        44.4      ``u_slice2`` 2   +44.4  -
``sts_store_done``   out 0.0        53.8      ``u_slice1`` -   +53.8  -
``sts_store_err``    out 0.0        60.3      ``u_slice1`` -   +60.3  -
``tcm_req_addr``     out 0.0        21.5      ``u_slice1`` 314 +21.5  -
``tcm_req_be``       out 0.0        27.6      ``u_slice3`` 6   +27.6  -
``tcm_req_data``     out 0.0        27.3      ``u_slice3`` 107 +27.3  -
``tcm_req_tag``      out 0.0        27.3      ``u_slice3`` 6   +27.3  -
``tcm_req_valid``    out 0.0        28.7      ``u_slice2`` -   +28.7  -
``tcm_req_write``    out 0.0        27.7      ``u_slice3`` -   +27.7  -
``tcm_rsp_credit``   out 0.0        30.6      ``u_slice1`` -   +30.6  -
``vrf_ld_be``        out 0.0        17.2      ``u_slice3`` 12  +17.2  -
``vrf_ld_data``      out 0.0        16.7      ``u_slice3`` 44  +16.7  -
``vrf_ld_err``       out 0.0        78.7      ``u_slice2`` -   +78.7  -
==================== === ========== ========= ============ === ====== ========

In ``func`` and ``mbist`` all 60 timed groups keep their least times, with at least 13.8 ps to
spare. Counted by copy, the least time falls in ``u_slice0`` for 3, ``u_slice1`` for 13,
``u_slice2`` for 35 and ``u_slice3`` for 9. ``ctl_slice_id``, ``scan_en``, ``scan_out`` and
``test_mode`` have no timed path at the top.

Hold in ``shift`` and ``capture``, with ``clk`` at 5000 ps, at FF in run checks-15b (commit
c748115): each row gives the least time outside over the four copies, in ps, with the copy and bit
that take it, what is left of the least time, and the numbers of the copies that are short.

==================== === ========== ========= ============ === ====== ========
Port group           Dir Least time Outside   Copy         Bit Margin Short in
==================== === ========== ========= ============ === ====== ========
``ctl_bist_addr``    in  0.0        89.7      ``u_slice1`` 3   +89.7  -
``ctl_bist_clear``   in  0.0        90.9      ``u_slice2`` -   +90.9  -
``ctl_bist_en``      in  0.0        95.2      ``u_slice2`` -   +95.2  -
``ctl_bist_pattern`` in  0.0        94.9      ``u_slice2`` 1   +94.9  -
``ctl_bist_read``    in  0.0        93.1      ``u_slice1`` -   +93.1  -
``ctl_bist_write``   in  0.0        92.2      ``u_slice2`` -   +92.2  -
``ctl_iss_addr``     in  0.0        90.5      ``u_slice1`` 13  +90.5  -
``ctl_iss_beat``     in  0.0        74.0      ``u_slice2`` 0   +74.0  -
``ctl_iss_eend``     in  0.0        79.0      ``u_slice2`` 6   +79.0  -
``ctl_iss_entry``    in  0.0        89.4      ``u_slice2`` 0   +89.4  -
``ctl_iss_estart``   in  0.0        71.8      ``u_slice2`` 5   +71.8  -
``ctl_iss_kind``     in  0.0        69.0      ``u_slice2`` 1   +69.0  -
``ctl_iss_last``     in  0.0        92.7      ``u_slice2`` -   +92.7  -
``ctl_iss_pair``     in  0.0        74.5      ``u_slice2`` -   +74.5  -
``ctl_iss_stride``   in  0.0        82.6      ``u_slice1`` 11  +82.6  -
``ctl_iss_tail``     in  0.0        79.7      ``u_slice2`` 5   +79.7  -
``ctl_iss_valid``    in  0.0        99.1      ``u_slice2`` -   +99.1  -
``ctl_iss_width``    in  0.0        78.2      ``u_slice2`` 1   +78.2  -
``ctl_out_eend``     in  0.0        61.7      ``u_slice2`` 3   +61.7  -
``ctl_out_estart``   in  0.0        73.0      ``u_slice2`` 1   +73.0  -
``ctl_out_fwd``      in  0.0        83.7      ``u_slice2`` -   +83.7  -
``ctl_out_row``      in  0.0        63.0      ``u_slice2`` 4   +63.0  -
``ctl_out_valid``    in  0.0        100.5     ``u_slice2`` -   +100.5 -
``ctl_out_width``    in  0.0        59.9      ``u_slice2`` 0   +59.9  -
``ctl_salloc_entry`` in  0.0        112.0     ``u_slice2`` 2   +112.0 -
``ctl_salloc_hi``    in  0.0        97.7      ``u_slice1`` 11  +97.7  -
``ctl_salloc_lo``    in  0.0        89.6      ``u_slice1`` 28  +89.6  -
``ctl_salloc_valid`` in  0.0        139.7     ``u_slice1`` -   +139.7 -
``ctl_slice_id``     in  0.0        not timed -            -   -      -
``ctl_sret_entry``   in  0.0        101.9     ``u_slice2`` 1   +101.9 -
``ctl_sret_valid``   in  0.0        110.4     ``u_slice2`` -   +110.4 -
``ctl_wr_idx``       in  0.0        105.2     ``u_slice2`` -   +105.2 -
``ctl_wr_row``       in  0.0        104.1     ``u_slice2`` 5   +104.1 -
``ctl_wr_valid``     in  0.0        116.1     ``u_slice2`` -   +116.1 -
``rst_n``            in  0.0        101.4     ``u_slice2`` -   +101.4 -
``scan_en``          in  0.0        not timed -            -   -      -
``scan_in``          in  0.0        84.3      ``u_slice0`` 10  +84.3  -
``tcm_req_credit``   in  0.0        129.4     ``u_slice2`` -   +129.4 -
``tcm_rsp_data``     in  0.0        15.0      ``u_slice3`` 16  +15.0  -
``tcm_rsp_err``      in  0.0        25.0      ``u_slice0`` -   +25.0  -
``tcm_rsp_tag``      in  0.0        16.0      ``u_slice0`` 3   +16.0  -
``tcm_rsp_valid``    in  0.0        26.1      ``u_slice3`` -   +26.1  -
``test_mode``        in  0.0        not timed -            -   -      -
``vrf_ld_ready``     in  0.0        72.8      ``u_slice2`` -   +72.8  -
``vrf_st_data``      in  0.0        13.8      ``u_slice3`` 53  +13.8  -
``scan_out``         out 0.0        256.5     ``u_slice1`` 10  +256.5 -
``sts_bist_fail``    out 0.0        52.4      ``u_slice1`` 0   +52.4  -
``sts_idle``         out 0.0        69.0      ``u_slice1`` -   +69.0  -
``sts_idx_count``    out 0.0        36.8      ``u_slice2`` 0   +36.8  -
``sts_iss_credit``   out 0.0        50.6      ``u_slice2`` -   +50.6  -
``sts_load_done``    out 0.0        55.6      ``u_slice2`` -   +55.6  -
``sts_load_entry``   out 0.0        44.4      ``u_slice2`` 2   +44.4  -
``sts_store_done``   out 0.0        53.8      ``u_slice1`` -   +53.8  -
``sts_store_err``    out 0.0        60.3      ``u_slice1`` -   +60.3  -
``tcm_req_addr``     out 0.0        21.3      ``u_slice1`` 314 +21.3  -
``tcm_req_be``       out 0.0        27.5      ``u_slice3`` 6   +27.5  -
``tcm_req_data``     out 0.0        27.1      ``u_slice3`` 28  +27.1  -
``tcm_req_tag``      out 0.0        27.1      ``u_slice3`` 6   +27.1  -
``tcm_req_valid``    out 0.0        28.6      ``u_slice2`` -   +28.6  -
``tcm_req_write``    out 0.0        27.6      ``u_slice3`` -   +27.6  -
``tcm_rsp_credit``   out 0.0        30.5      ``u_slice1`` -   +30.5  -
``vrf_ld_be``        out 0.0        17.1      ``u_slice3`` 12  +17.1  -
``vrf_ld_data``      out 0.0        16.6      ``u_slice3`` 44  +16.6  -
``vrf_ld_err``       out 0.0        78.5      ``u_slice2`` -   +78.5  -
==================== === ========== ========= ============ === ====== ========

In ``shift`` and ``capture`` all 61 timed groups keep their least times, with at least 13.8 ps to
spare. Counted by copy, the least time falls in ``u_slice0`` for 3, ``u_slice1`` for 14,
``u_slice2`` for 35 and ``u_slice3`` for 9. ``ctl_slice_id``, ``scan_en`` and ``test_mode`` have no
timed path at the top.

.. End of generated text.

A group that misses its budget at any mode, corner or check fails the
check, and stays listed in ``signoff/pending`` until it holds. The block can still meet its flat
timing (section 6), because the slice was closed with margin inside, but
the slice's own sign-off then no longer covers that copy.

8 Power
=======

8.1 Current
-----------

The power below is sign-off's analysis in ``func`` at TT (0.7 V) with the
activity of the bench workload, in the release runs of both levels. The
top's run counts each slice copy with the power of the slice's own run,
so the block's power is the top's figure: the top's own 45.9 mW and four
times the slice's 83.2 mW, 378.5 mW. The current per rail is the power
over 0.7 V, and ``VSS`` returns what ``VDD`` draws. All figures are
estimates, because they include the SRAM power estimates of section 9.

================================= ============ =============== ====================
Part                              Power (mW)   Per rail (mA)   Run, commit
================================= ============ =============== ====================
Block                             378.5        541             top-release-b,
                                                               7bf0727
Each slice                        83.2         119             slice-release-b,
                                                               7bf0727
Slice SRAMs (five), of that       53.4         76              slice-release-b
Slice clock, of that              6.5          9.3             slice-release-b
Slice leakage, of that            0.74         1.1             slice-release-b
Top's own cells and table         45.9         66              top-release-b
Descriptor table, of that         23.0         33              top-release-b
Top clock, of that                6.0          8.6             top-release-b
================================= ============ =============== ====================

The record runs of e3af311 (rec-top) and the top's release run beside
the slice's (top-release-a) found no finished run of the slice and gave
the top's own power alone, 45.7 mW, as the top's figure.

8.2 Supply feed
---------------

The drop analysis of the top feeds the grid from 16 um bumps on the M9
straps, as set in the top's sign-off configuration (``[power] sources``),
which ``scripts/bump_plan.py`` writes from the outlines. A bump covers
three M9 straps of its rail and is taken as five points 4 um apart along
each of them. The bump columns are 43.2 um apart, in a south row at
y = 33.0 um and a north row at y = 98.76 um, and the rails alternate
between the rows from one column to the next, so that each rail has a
bump in every column. Over the centre column, where the top draws nine
tenths of its own power, a middle row at y = 65.88 um adds the rail that
the south row lacks in four columns, and three bumps of each rail stand
at half the pitch between them. The columns are placed so that one of
these half-pitch bumps stands over the middle of the centre column. The
bumps are listed below, with the x of the M9 strap under each bump's
centre.

====== ======= ============== ============================================ ======
Rail   Row     y (um)         Strap x (um)                                 Bumps
====== ======= ============== ============================================ ======
VDD    south   33.0           41.09 + 86.4k, k = 0 to 11                   12
VDD    south   33.0           494.69, 537.89, 581.09                       3
VDD    north   98.76          84.29 + 86.4k, k = 0 to 11                   12
VDD    middle  65.88          516.29, 602.69                               2
VSS    north   98.76          38.39 + 86.4k, k = 0 to 11                   12
VSS    north   98.76          491.99, 535.19, 578.39                       3
VSS    south   33.0           81.59 + 86.4k, k = 0 to 11                   12
VSS    middle  65.88          470.39, 556.79                               2
====== ======= ============== ============================================ ======

Each rail has 29 bumps and 435 feed points, and its current (section 8.1)
comes to about 18.7 mA a bump. The feed points of a bump span 16 um around
its row. The SoC's bumps must feed the M9 straps at these points or more
densely. A sparser pattern must be analyzed again.

8.3 Static drop
---------------

The specification's 2.5% per rail is shared as 1.0% in the slice and 1.5%
at the top, because the drops of the two levels add. The slice is analyzed
with every M6 supply pin shape as an ideal feed, and the top with the feed
of section 8.2 and each slice's current drawn at the middle of each of
its pin shapes. The slice's M6 pins are cut into 20 shapes along each
strap, with an M7 pair of the top over each column of shapes, so that a
slice's current is drawn across its width.

Sign-off measured the top's drop on the layout of top-clock-g (run
top-part-c, commit 4b03c9b), which has the grid and bumps of the release
layout. Its worst points were the root buffer of the clock trunks
(``clk_trunk_root``, on ``VDD``) and a register of the descriptor table
(on ``VSS``). The release runs of the clean build of 7bf0727 give the
figures of record for both levels; the top's run draws each slice's
current from its own run's power, which the earlier top runs beside the
slice's run lacked (top-release-a). Together the two levels drop 1.58% on
``VDD`` and 1.84% on ``VSS`` (own check ir-share). The drops are listed
below in % of 0.7 V, for ``VDD`` and ``VSS``. All are estimates.

=============================== ========== ========================= ==========================
Level and layout                Share      Drop, VDD and VSS         Run, commit
=============================== ========== ========================= ==========================
Top, layout of top-clock-g      1.5%       1.07 and 1.19             top-part-c, 4b03c9b
Top, top-rel-a, no slice power  1.5%       1.06 and 1.08             top-release-a, bb55daf
Slice, slice-rel-b              1.0%       0.49 and 0.58             slice-release-b, 7bf0727
Top, top-rel-b                  1.5%       1.09 and 1.27             top-release-b, 7bf0727
=============================== ========== ========================= ==========================

The steps of the top's grid and feed and their estimated drops are given
in section 3.4.5 of the Coronet-VLSQ Floorplan.

9 SRAM figures
==============

The SRAMs are the kit's fakeregfile and fakeram macros. Their timing views
are typical only, and sign-off times them with a 10% derate at every
corner. Their power is the Liberty power plus the specification's estimate
of 5 mW for each 1R1W macro and 4 mW for the single-port macro, so a
register file counts 11.5 mW and the index buffer 7.3 mW. Every timing
figure on an SRAM path and every power and drop figure is therefore an
estimate. The macros have no layout of their own and stand in the GDS as
empty cells, so the SoC's GDS must take the real macros in their place.

10 Hand-off views
=================

10.1 Views and where they are written
-------------------------------------

``make handoff`` writes the views of both levels from their final
databases, the top's after its ECO stage, into ``build/handoff/vlsq_slice/``
and ``build/handoff/coronet_vlsq/``. It needs both levels built, and it
rebuilds a level only when that level's inputs have changed. Every file is
named after its level, written ``LEVEL`` below.

The views of each level are listed below with the way each is written.

=========================== ==================================================== ==========================================================
File                        Contents                                             Written from
=========================== ==================================================== ==========================================================
``LEVEL.gds``               Layout. The top contains the four slices, and the    The final layout's stream, copied
                            SRAM macros are empty cells
``LEVEL.lef``               Size, signal and supply pins, and an obstruction     The final database
                            over the die on each layer in use (M1 to M6 in
                            the slice, M1 to M9 at the top)
``LEVEL.v``                 Netlist without filler, tap and decap cells. The     The final netlist, copied
                            top instantiates ``vlsq_slice`` as a cell
``LEVEL_CORNER.lib``        Timing model at SS (0.63 V, 100 C), TT (0.70 V,      One session a corner, from the SPEF of that corner and the
                            25 C) and FF (0.77 V, 0 C), with the routed clock    functional constraints without driving cells, clocks
                            tree's latency                                       propagated
``LEVEL_CORNER.spef``       Extracted parasitics                                 The final database, with the flow's extraction rules
``LEVEL_MODE.sdc``          Constraints of ``func``, ``mbist``, ``shift`` and    The committed mode file, read at SS on the final database
                            ``capture``, as they resolve on the layout           and its SPEF with clocks propagated, then written out
=========================== ==================================================== ==========================================================

``CORNER`` is ``slow``, ``typical`` or ``fast``. The kit has one set of
extraction rules, so the three SPEF files hold the same values.

10.2 How the timing views are written
-------------------------------------

Each Liberty view is written in a session that holds only the libraries of
its own corner, because with several corners loaded the fast view takes
the slow corner's clock-to-output and hides hold misses at the top. The
top's views read the slice's view of the same corner.

The views are written from the functional mode file with its
``set_driving_cell`` lines left out, which the mode files do when
``sdc_without_drivers`` is set, because a driving cell on the clock port
would count into every arc of the view. The mode SDC files keep their
driving cells.

A view must be timed with the same 5% early and late derates on cells and
nets as the block's own constraints. Its clock-to-output arcs carry no
derate, and its setup and hold arcs already include it.

The mode SDC files hold resolved objects and values, and the reasons for
their exceptions stand in the committed constraints. Port delays count
from the register whose clock arrives nearest the mean at SS, which is
named with ``-reference_pin``.

10.3 Check of the views
-----------------------

``make handoff`` checks each level's views after writing them and fails on
any of the following:

* a view that is missing or empty, or not of its kind and design,
* a LEF whose size, pin names, directions, pin shapes (layers and sides)
  or obstructed layers differ from the final database, or whose
  obstructions leave part of a used layer open,
* a Liberty view whose pins, directions or supply pins differ from the
  LEF,
* in the slice, a port arc of the view more than 5 ps from flat timing of
  the netlist and SPEF at SS or FF.

The arcs compared are the setup and hold of ``ctl_iss_valid``,
``vrf_st_data[5]``, ``tcm_rsp_data[17]`` and ``vrf_ld_ready``, and the
latest and earliest clock to output of ``sts_idle``, ``tcm_req_valid``,
``vrf_ld_data[9]`` and ``vrf_ld_err``. Both sides are timed with a 30 ps
input slew, a 10 fF load and no clock uncertainty. The 5 ps limit is half
the hold margin that the top's layout keeps at the slice pins.
``make handoff-selftest`` shows the check failing on a LEF without
``vrf_ld_err`` and on a flat arc 12.5 ps away from the view.

10.4 Results
------------

``make handoff`` on the present build (handoff-15, commit c748115) gave
HANDOFF PASS at both levels. The largest difference between the slice's
Liberty arcs and flat timing of the same paths is 0.49 ps at SS and
0.57 ps at FF.

10.5 Changes for the integrator
-------------------------------

Both levels are laid out again from their changed RTL. Against the views
of commit 18be60a they differ as listed below.

================================ ==========================================================
View                             Change
================================ ==========================================================
``vlsq_slice.v``                 A new netlist, with the output ``sts_idx_count[3:0]``
``vlsq_slice.gds``               A new layout, with the same outline and supply grid
``vlsq_slice.lef``               Four more pins (``sts_idx_count``) in the control row of
                                 the north edge, where the other control pins moved to
                                 make room
``vlsq_slice_CORNER.lib``        The four new outputs and every arc, from the new layout
``vlsq_slice_CORNER.spef``       Every net
``vlsq_slice_MODE.sdc``          Written again for the new layout, with the new outputs
``coronet_vlsq.v``               A new netlist
``coronet_vlsq.gds``             A new layout, with the same outline, pins and supply grid
``coronet_vlsq_CORNER.spef``     Every net
``coronet_vlsq_CORNER.lib``      Every arc, from the new layout
``coronet_vlsq.lef``             The obstructions of the new layout. The pins, their
                                 positions and the outline are unchanged.
``coronet_vlsq_MODE.sdc``        Written again for the new layout from the same
                                 constraints
================================ ==========================================================

No port of the block, pin position, die size, supply pin, mode or BIST
procedure changes.

11 What is not checked
======================

The block is signed off at the slice level and not at the top level. The
items below are open or were not checked, and each open one stands with
its figure in ``signoff/pending``.

* The slice gives SIGNOFF PASS with the release bars (slice-release-15,
  41ed8ea). The top's release run on the same build (top-release-15)
  fails its design rule check (below). It also failed its check of the
  slice's run and its record of the block's power, because it started
  while the slice's run was still going. With slice-release-15 in place
  both pass (top-levels-15). The top's other groups pass.
* The top's design rule check fails only M4.W.3, with 2881 markers in
  the 303 of 1512 windows drawn (top-release-15). Every marker lies over
  a slice's SRAM column, on an M4 landing pad of the slice's SRAM grid.
  This is a fault of the check, which draws LEF pins only for black
  boxes at its own level, so at the top each pad stands alone. The
  slice's own check, which draws them, passes. The router's checker
  finds no violation at either level.
* The slice port budgets hold in every position but two. At SS,
  ``scan_in`` of ``u_slice2`` takes 3998.9 ps outside the slice against
  its budget of 3700 ps, and ``scan_in`` of ``u_slice1`` 3707.7 ps, in
  every mode (checks-15b). The top's flow put chains of hold buffers of
  up to 43 cells on these wires. Flat timing across both levels passes
  in every mode.
* The clock-pin slew is judged at TT. At SS, 7 clock gate pins of the
  top's interval array read up to 61.1 ps (section 2).
* The kit has no antenna rules, so antennas are not checked at either
  level.
* The slice port budgets are checked at SS and FF; TT lies between them.
* 32-bit gathers of two registers are sustained at 0.471 gather a cycle
  at X = 3 (also in the bench workload, top-release-15), against the
  project's own goal of 0.5, because each holds its register pair for
  30 + X cycles and frees it a cycle later (Coronet-VLSQ Interface
  Specification, section 5.2).
* The drop inside a slice copy with the top's feed is not estimated,
  because sign-off measures the slice with every pin shape as an ideal
  feed, and the top's analysis takes a slice by its pins.
* No dynamic drop, electromigration or crosstalk check was run.
* The SRAM figures are estimates (section 9).
