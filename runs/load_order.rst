===================================
Load report and output order
===================================

The bench run ``+test=load_stream`` offers one-register loads in every
cycle, full loads beside loads with no element in one to three slices, and
bounds each at 29 + X cycles. It failed at every X. The first late load
at X = 0, the 25th of the stream, was accepted in cycle 204 and left its
last beat in cycle 253, 49 cycles later, with 21 younger loads done before
it.

.. code-block:: text

   ERROR cycle 755: stream at X = 0: load 24 (... range [0,64) vreg 24) accepted at 204,
         last beat at 253, 49 cycles against 29, 21 younger loads done before it

1 Cause and fix
===============

Both the slice's report and the output scheduler took the lowest entry.
A load with no request in a slice finishes there at its pass, four or more
cycles before the slices that serve it, and took the report cycle of an
older load that those slices were finishing. Each such load left one more
load waiting, and the backlog grew until the 32 registers ran out.

The slice now reports a load that finishes on a response at once, and
queues one that finishes at its pass, in pass order, for a cycle with no
response finish. The output scheduler takes the oldest load pending output
by the tracker's load age (commits 9da302e, 9b0c5a0 and 5e46790). The
slice's change alone left four loads of the reordered stream over the
bound. The order is described in the Slice Port Budgets document, section
7.4.

A first version of the slice ordered every waiting load by an age flop for
each pair of load entries (commit 3a6c051). It passed the same runs, but it
added 2,868 cells, and three of the 30 mutants that sign-off drew fell in
its pair flops and survived, since only two given entries waiting together
could show them. The slice's mutant check then failed at 25 of 30. The
queue replaced it.

2 Figures
=========

The run's figures in the four-state simulator before and after the change
are listed below.

============================== ================== ==================
Stream                         Before             After
============================== ================== ==================
X = 0                          52 (533 cycles)    27 (400 cycles)
X = 1                          59 (553 cycles)    28 (400 cycles)
X = 2                          60 (557 cycles)    29 (400 cycles)
X = 3                          56 (544 cycles)    30 (400 cycles)
X = 4                          60 (565 cycles)    31 (400 cycles)
X from 0 to 3, reordered       60 (527 cycles)    38 (430 cycles)
============================== ================== ==================

Each entry is the worst latency from acceptance to last beat, with the
cycles taken by the 400 loads in parentheses. The bound of the reordered
stream is 29 plus its slowest response (7 before, 9 after, so 36 and 38),
so the reordered stream meets it with no cycle to spare. The same streams
at the end of the ordering run of seed 2 passed in the four-state
simulator (36 against 38 on the reordered one), where the earlier RTL
failed 213 checks. In Verilator, the sign-off build, that run failed on the
reordered stream with two loads over the bound of 39, the worst at 46
cycles. Both had elements in one slice alone, so they most likely waited
in the other three slices' queues while response finishes went first. The
run was not traced, and the streams were taken out of that run.

Synthesis gave the figures below, with slack by its estimate of the layout.

============== ============ ============ ========= =========
Level          Cells before Cells after  Slack     Slack
                                         before    after
============== ============ ============ ========= =========
vlsq_slice     66,013       66,782       1 ps      3 ps
coronet_vlsq   50,088       50,826       44 ps     44 ps
============== ============ ============ ========= =========

The slice has 12,828 registers after the change, 144 more than before.

3 Open
======

Run alone, the load streams pass in Verilator as well, with the same
figures. The reordered stream at the end of the ordering run of seed 2
misses its bound in the sign-off build, and ``+test=load_stream`` stays out
of the bench list, which is full. Under a reordering
crossbar the responses of one slice come in bursts, and a load queued
behind them waits past the slices that served it. The first version's
oldest-first order kept a margin of 2 cycles on that stream in the
four-state simulator, and may be needed in some form that the mutant
check can reach. The layouts, the sign-off checks and the gate-level runs
were not repeated on this RTL. The slice's report lost 14 ps and the top's
issue select 32 ps before wires (Slice Port Budgets, section 7.4), to be
checked at the next placement.

4 Report in pass order
======================

The reordered stream was repeated in Verilator at the end of the ordering
run of seed 2, with a copy of the bench that printed each slice's last
passes, load responses, queue depth and reports in every cycle. It missed
as before, with load 289 (range [0,16), entry 0) at 46 cycles against 39.
The load passed in all four slices in cycle 19427. ``u_slice0`` sent its
request and reported it in cycle 19434, and ``u_slice1`` and ``u_slice3``
reported it within five cycles. In ``u_slice2`` a load finished on a
response in every cycle from 19427 to 19449, each taking the report cycle
ahead of the queue, and the queue grew to four loads. Entry 0 left in the
first cycle without a response finish and was reported in cycle 19451.

.. code-block:: text

   T 19427 | P00s R11* q01 D13 | P00f R12* q00 D11 | P00f R13* q00     | P00f R13* q01 D09 |
   T 19434 | P01s R19* q01 D00 | P01s R19* q00 D18 | P01s R16* q01 D14 | P01s      q01 D21 |
   T 19450 | P13s R04* q00 D06 | P13s R05* q02 D04 | P13s      q04 D06 | P13s R06* q00 D12 |
   T 19451 | P11s R28* q00 D04 | P11s R07* q02 D05 | P11s R08* q03 D00 | P11f      q00 D06 |

Each column is one slice: a last pass with a request (``s``) or without
(``f``), a load response that finishes its load (``*``), the queue depth
and the entry reported on ``sts_load_entry``. In those 23 cycles the slice
had 19 passes with a request and 23 response finishes. A late response
fills the cycle that a pass without a request leaves empty, so under a
reordering crossbar a cycle without a response finish can fail to come
for as long as responses are late.

The slice now enters every load in the queue at its last pass and reports
the head once it has finished, in the cycle after its last response at the
earliest. Since passes leave one a cycle and each load finishes within the
crossbar's latency of its pass, no load waits longer than the slowest
response ahead of it, and the four slices report in one order. The head
entry is kept in a register, so the completion flag is read through one
multiplexer. The top is unchanged.

The reordered stream's figures in Verilator before and after the change
are listed below, each as the worst latency against the bound, with the
cycles taken by the 400 loads.

=================================== ======================== ========================
Stream                              Before                   After
=================================== ======================== ========================
X = 0 to 4, fixed                   27 + X (400 cycles)      27 + X (400 cycles)
Reordered, seed 1                   38 against 38 (430)      38 against 40 (424)
Reordered, seeds 1 to 24            13 seeds over, worst 46  none over, each 27 + X
                                    against 36 (419 to 437)  (415 to 426)
After the ordering run of seed 2    46 against 39 (446)      34 against 36 (417)
=================================== ======================== ========================

Synthesis meets 841.75 ps on the slice with 6 ps to spare by its estimate
of the layout (3 ps before), with 66,619 cells (66,782 before). Every report
path of the slice kept or gained slack except the worst path into the
queue's head pointer, which runs from reset and kept 61 ps (Slice Port
Budgets, section 7.4). The layouts, sign-off and gate-level runs were not
repeated on this RTL.
