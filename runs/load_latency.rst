================================
Load round trip after RTL freeze
================================

The workload run of the testbench gave a gather rate of 0.865 against the
goal of 1.0. The stream of 16-bit gathers was bound by the 32 vector
registers, each held by the sequencer from the offer of its load to its
beat, against a round trip of 34 + X cycles from acceptance to last beat
(37 at a crossbar latency X of 3). A trace of every stage's valid flag in
``u_slice0`` confirmed the cycle count of the RTL, and seven cycles that no
timing path needed were removed (Budgets, section 7).

1 Changes
=========

The changes went in one at a time, each with every bench run and both
levels' synthesis behind it. Their round trip at X = 3 is listed below.

=================================================== ======= =========== ============
Change                                              Commit  Round trip  Gather rate
=================================================== ======= =========== ============
Before                                              e6bfa71 37          0.865
Slice reports in the cycle of the last response     fd0a560 36          0.881
Release, output pending and beat 0 in two cycles    1dc11fb 34          0.885
Issue from dispatch stage D                         7ed9889 32          0.975
Load requests pass T1 when it is empty              95cff36 31          1.000
Index offsets and element adds in one stage         e706f92 30          1.000
=================================================== ======= =========== ============

The issue from stage D moved the end of each BIST test against the ring
reads, and the bist run then failed with ``disp_ready`` high in cycle
44393, more than 40 cycles before the last ring read that still showed
``BIST_BUSY``. The RTL had
always opened the ports when the test left its release state, before the
result reached the ring side, against the order of the Interface
Specification (section 7, step 4). The ports now stay closed until the ring
side has the result, unless the ring is in reset (commit 28f942d).

The 32-bit gathers ran at 0.334, because a pair's second request stopped
the whole slice pipeline behind it while the gap that the pair leaves after
the address generator came along. A pass held in B now stops the stages
before it only while the checker's D stage holds a pass (commit 5e999f9).

2 Figures
=========

The workload run's figures before and after the series are listed below.

============================= ======== ======== ======
Figure                        Before   After    Goal
============================= ======== ======== ======
``gather_rate``               0.865    1.000    1.0
``gather32_rate``             0.334    0.446    0.5
``access_rate``               1.000    1.000    1.0
``strided8_rate``             0.500    0.500    0.5
``forward_latency_cycles``    8        8        8
============================= ======== ======== ======

Synthesis of the final RTL reported these lines.

.. code-block:: text

   vlsq_slice:   [FLOW-040] 66013 cells, 12684 of them registers, area 12008.6; the clock of
                 842 ps is met with 1 ps to spare, by an estimate of the layout
   coronet_vlsq: [FLOW-040] 50088 cells, 15407 of them registers, area 8558.8; the clock of
                 842 ps is met with 44 ps to spare, by an estimate of the layout

Before the series they were 66949 cells, 13186 registers and 11 ps to
spare at the slice, and 49570 cells, 15406 registers and 45 ps at the top.
The slice lost the 502 registers of the address generator's last stage.

3 Open
======

The 32-bit gather rate stays below its goal of 0.5. A stream of two-register
gathers holds 16 register pairs for 34 to 36 cycles each, and its two index
beats a gather fill the store-data port at 0.5, so the goal needs both a
round trip of 31 cycles and a port that never pauses. The layout, the
sign-off checks and the gate-level runs were not repeated on this RTL, and
the paths that gained logic are listed in Budgets, section 7.3, for the
next placement.
