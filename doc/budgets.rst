===================================
Coronet-VLSQ Slice Port Budgets
===================================

1 Timing model
==============

Every signal between the top and a ``vlsq_slice`` instance crosses in one
``clk`` cycle, from a register on one side to a register on the other. The
cycle is 841.75 ps, and the setup uncertainty of 25 ps leaves 816.75 ps. The
figures below are for the SS corner (0.63 V, 100 C), and every delay inside
the block carries the late derate of 5%. Sign-off allows the registers on a
port path to sit up to 30 ps from the mean clock arrival, so 30 ps of skew is
charged to the outside of each port.

Port delays count from the mean clock arrival at the slice's registers. A
path is split into its outside part (the top's register, the spine and the
top's port buffers) and its inside part (the slice's pin to its register).
What is left of the 816.75 ps is the margin. The slice's port delay is the
outside part plus half the margin, rounded down to 10 ps. The exceptions are
noted in section 4.

The timer applies each delay through one register near that mean, which
the constraints name as the reference: an input's ``-max`` delay and an
output's ``-min`` delay count from its late arrival, an input's ``-min``
delay and an output's ``-max`` delay from its early one. The least delays
(``-min``) are 0 ps on every port. The check of the final layout holds each
copy at the top to these delays from the same register, at SS and FF, for
setup and hold (Coronet-VLSQ Integration Notes, section 7).

2 Cell and wire figures
=======================

The figures below were timed with OpenSTA on the kit's SS Liberty (NLDM)
and the platform's M4 resistance and capacitance (20.3 ohm and 0.189 fF per
um). The SLVT repeater was timed in a chain of six with 100 um of M4 as a pi
model on each stage. It is 12% faster than the LVT one in that chain, and
the table scales the LVT figure by that ratio.

=============================================== ========== ========== ==========
Element                                         SLVT (ps)  LVT (ps)   RVT (ps)
=============================================== ========== ========== ==========
DFFHQNx1 clock to QN, into a BUFx12f            -          116        151
SDFHx1 clock to QN, light load                  41 to 66   52 to 83   72 to 112
BUFx12f driving the first wire                  -          33         53
DFFHQNx1 setup                                  -          16         29
BUFx4 input buffer                              -          27         34
BUFx12f repeater every 100 um, per 100 um       45         51         63
BUFx4 repeater every 100 um, per 100 um         -          81         105
=============================================== ========== ========== ==========

The spine repeaters are LVT BUFx12f every 100 um, the fastest choice that
the sweep of BUFx4 to BUFx16f at 50 to 200 um spacing found. A register with
its driver therefore costs 149 ps, and 100 um of spine costs 51 ps. The two
nets of section 5 use SLVT repeaters.

3 Spine lengths
===============

The strip is 1048.9 um long, with the top core between x = 459.4 um and
589.4 um and the centre pin row at 524.4 um. Every slice has its control
group (``ctl_*``, ``sts_*``, ``rst_n``, the clock and the test pins) and
the ``vrf_ld_err`` and ``vrf_ld_ready`` pins on its north edge, between
132.3 um and 221.5 um from its outer end. The longest route of each kind is
given below for each placed position, in um. These lengths are those of the
first outline, on which the budgets were derived. The final strip is
1073.1 um long with wider slices (Coronet-VLSQ Floorplan, section 3.1), and
the budget check of the final layout is given in the Coronet-VLSQ
Integration Notes, section 7.

========== ========== ================ ============== ============ ============== =============
Instance   Placement  Control group    ctl_* from     sts_* and    Centre pin to  West edge to
                      x (um)           the top core   rst_n        vrf_ld_*       test pins
========== ========== ================ ============== ============ ============== =============
u_slice0   R0         138.3 to 227.6   434.7          440.2        386.1          148.7
u_slice1   R0         369.0 to 458.3   204.0          209.5        155.4          379.4
u_slice2   MY         590.6 to 679.8   204.0          209.5        155.4          679.3
u_slice3   MY         821.3 to 910.5   434.7          440.2        386.1          909.9
========== ========== ================ ============== ============ ============== =============

The top core's registers may sit anywhere in the core, so the route from
the top core is measured from its far edge. The outer slices set every
budget, and the inner slices have 118 ps more on each ``ctl_*`` and
``sts_*`` path.

4 Port budgets
==============

The budgets of the slice's ports in ``func`` and ``mbist`` are listed below,
with the outside and inside parts of the worst position in ps.

=================================== ====== ======== ======== ====== ==========
Ports                               Dir    Outside  Inside   Margin Port delay
=================================== ====== ======== ======== ====== ==========
``ctl_*``, test inputs              in     419      72       325    580
``rst_n``                           in     422      318      77     450
``sts_*``, ``scan_out``             out    311      184      322    470
``vrf_st_data``                     in     426      73       318    580
``vrf_ld_data``, ``vrf_ld_be``      out    426      215      176    430
``vrf_ld_err``                      out    612      187      18     610
``vrf_ld_ready``                    in     581      197      39     600
``tcm_*`` inputs                    in     440      73       304    590
``tcm_*`` outputs                   out    440      184      193    530
=================================== ====== ======== ======== ====== ==========

The parts are made up as follows.

* ``ctl_*``: the top's register (149) and 434.7 um of spine (222), derated,
  plus skew. Inside, an input buffer, 50 um of wire and setup (69), derated.
* ``sts_*``: inside, the slice's register and 50 um of wire (175), derated.
  Outside, 439.9 um of spine (224), the top's input buffer and setup (43),
  derated, plus skew.
* ``rst_n``: the top's reset register for the slice (149) and 440.2 um of
  spine (225), derated, plus skew. Inside, the reset's buffer tree to the
  slice's 13,181 registers, as routed (283) with setup (35).
* ``vrf_st_data``, ``vrf_ld_data`` and ``vrf_ld_be``: the top's 340 ps port
  budget, then a port buffer and 50 um of wire across the spine (53), derated,
  plus skew. These pins lie directly above their slice.
* ``vrf_ld_err`` and ``vrf_ld_ready``: section 5.
* ``tcm_*``: the top's 380 ps, then a port buffer and 2 um of wire in the 4 um
  band under the slice (29), derated, plus skew. The request registers hold
  the request inverted, so that the kit's flop, whose only output is
  inverted, drives the pin through the port buffer alone. The inside part of
  184 ps was routed with an inverter between the flop and the buffer.

Three budgets depart from the even split:

* ``rst_n`` has its inside part from the routed slice, because the reset
  tree grows with the register count and no model of it holds. Its delay
  keeps 28 ps of margin outside and 49 ps inside.
* ``vrf_ld_data``, ``vrf_ld_be`` and ``vrf_ld_err`` leave the output queue
  through its head mux, which takes 215 ps with an RVT register. Their
  delays give the margin to the slice. The selects and the error flag of
  the head pass a 2-to-1 pick after their registers (section 5), which the
  215 ps, routed with the earlier queue, do not include.
* ``vrf_ld_err`` has 18 ps of margin in all. Its delay is its outside part
  rounded down, and the slice's inside part must stay within 207 ps.

In ``shift`` and ``capture`` the clock is 5 ns, and the top gives 40% of it
(2000 ps) to the outside of every port. The scan and test signals then run
up to 909.9 um from the west edge (464 ps), so the outside part is 2517 ps.
Every input of the slice has 3700 ps and every output 3650 ps in these modes.

In ``func`` and ``mbist`` ``scan_en`` is held at 0, so a scan input is
never selected and a scan output only repeats a chain flop. Both levels
therefore give ``scan_in`` and ``scan_out`` the shift budgets in those
modes too, with their setup bounded at the shift period and their hold
checks kept. The layout's own constraints time ``scan_in`` and
``scan_out`` with the tighter budgets of ``func`` and ``mbist`` above, and
bound only ``scan_en`` by the shift budget, because its tree would
otherwise be buffered for the core clock.

5 Load handshake and error flag
===============================

``vrf_ld_ready`` and ``vrf_ld_err`` join the centre pin row to the slice's
pins 132.3 um from its outer end. Both take SLVT repeaters on the spine.
In each slice ``vrf_ld_ready`` loads ten registers without reset, each a
copy of the pin, and meets no gate on the way. In the next cycle they pick
the output queue's pointer state, head-mux selects and head error flag
from values registered for both outcomes. Eight of them serve one eighth
of the data each, one the pointer state and one the error flag. The
inside part below was routed with the earlier queue, in which the pin
loaded 53 registers through four buffer levels, and is to be measured
again on the next layout. Its cycle is shared as below.

=========================================== =========
Part                                         Time (ps)
=========================================== =========
Outside the block (the top's port budget)    340
Top's input buffer                           27
Spine from the centre pin, 386.1 um (SLVT)   174
Inside the slice, as routed                  197
Derates and skew                             40
Margin                                       39
Cycle less setup uncertainty                 817
=========================================== =========

The spine part is 24 ps more than the 150 ps of the plan, because the strip
grew from 938 um to 1048.9 um and the pins lie 89 um short of the slice's
inner end, and the inside part is 97 ps more than its 100 ps. The slice's
port delay of 600 ps leaves 217 ps inside.

``vrf_ld_err`` is the OR of the four slices' flags at the centre, driven
straight from each slice's head mux. Its cycle is shared as below.

=========================================== =========
Part                                         Time (ps)
=========================================== =========
Outside the block (the top's port budget)    340
Spine to the centre pin, 386.1 um (SLVT)     174
OR of the four flags and the port buffer     57
Head mux with an SLVT register               178
Derates and skew                             50
Margin                                       18
Cycle less setup uncertainty                 817
=========================================== =========

With an RVT launch register the head mux takes 215 ps and the path misses
by 21 ps, so the layout gives the registers that launch ``vrf_ld_err`` the
SLVT flop of the same size. With LVT repeaters on the spine it misses by
another 23 ps.

6 Scan ports in the mission modes
=================================

Sign-off holds ``scan_in`` and ``scan_out`` to 40% of the clock in every
mode, which is 336.7 ps outside the block in ``func`` and ``mbist``. The
scan pins stand on the west edge, and chain ``8 + 16s + c`` runs from
there to ``scan_in[c]`` of slice ``s`` (section 3). The slice's own part
of such a path, from its pin to the setup of its first chain flop and
counted from its mean register arrival, is 126 to 221 ps in its slow
view (the pins' setup at 40 ps slews plus its mean latency of 255.6 ps).
The top's part is the input buffer and the repeated spine of section 2,
derated. The paths then add up as below, against 816.75 ps.

========== ============ ========== ================ ============== ==============
Chains     Route (um)   Repeaters  Top part (ps)    Slack, slice   Slack, slice
                                                    at 126 ps      at 221 ps
========== ============ ========== ================ ============== ==============
0 to 7     589.4        LVT        344.0            +106 (flop)    +106 (flop)
8 to 23    148.7        LVT        108.0            +246           +151
24 to 39   379.4        LVT        231.5            +123           +28
40 to 55   679.3        SLVT       349.3            +5             -90
56 to 71   909.9        SLVT       458.3            -104           -199
========== ============ ========== ================ ============== ==============

The top's own chains end at a flop in the top core, whose setup (30 ps,
derated) stands in for the slice's part. ``scan_out[0]`` to
``scan_out[7]`` leave the top core from an LVT chain flop (83 ps), its
driver (33 ps) and 589.4 um of LVT spine, 437.4 ps derated, with 42.6 ps
to spare.

The chains of ``u_slice3`` cannot meet the budget. The spine alone takes
the path to 795.0 ps, which leaves 21.7 ps for the slice, and the slice
would miss by 54 ps even at the 72 ps of section 4. The slice's port
delay of 580 ps leaves the top 243.3 ps, which the routes to ``u_slice2``
and ``u_slice3`` exceed. The chains of
``u_slice2`` meet only where the slice's part is 130 ps or less. The
other chains and the top's scan outputs can meet their budgets.

7 Load latency
==============

7.1 Cycle by cycle
------------------

A load holds its destination registers from the cycle in which it is
offered until its beats are taken, so with 32 vector registers a stream of
one-register loads takes one load a cycle only while its round trip, plus
the cycle in which a freed register is offered again, stays within 32
cycles. The least round trip of a one-register load, which issues from
stage D, is listed below, counted in cycles from its acceptance (cycle 0)
for a crossbar that answers in X cycles (0 for an answer in the cycle after
the request). A step is listed in the cycle in which its logic runs, and
its registers load at the end of that cycle. The earlier design is given
beside it.

=================================================== ================= ========= =========
Step                                                Unit              Cycle     Earlier
=================================================== ================= ========= =========
Offer on ``disp_valid``                             Sequencer         0 or less 0 or less
Acceptance, ``disp_valid`` and ``disp_ready``       Dispatch port     0         0
Stage P: decode, entry allocation, partial products Dispatch          1         1
Stage O: offsets                                    Dispatch          2         2
Stage M: interval with the extra bit                Dispatch          3         3
Stage C: compare halves, interval array write       Dispatch          4         4
Stage D: hits joined, issue select of a clean load  Dispatch          5         5
Stage H: retirement mask, row write                 Dispatch          6         6
Issue select in the tracker                         Order tracker     -         7
Emit, descriptor table read                         Order tracker     6         8
Table read data captured                            Descriptor table  7         9
Issue command built into ``ctl_iss_*``              Issue generator   8         10
Control crossing, slice input register              Slice             9         11
Command queue head                                  Slice             10        12
Decode, index beat from a holding register or IDX   Address generator 11        13
Base of the pass                                    Address generator 12        14
Index words, element offsets, element adds          Address generator 13        15, 16
Compare halves against the store copy               Element checker   14        17
OR over the store entries                           Element checker   15        18
Request credit, SDB drain read (stores)             TCM port (B)      16        19
Drain read in flight (T1, stores)                   TCM port          -         20
Lane placement (T2)                                 TCM port          17        21
Request at the TCM pins                             TCM port          18        22
Response at the TCM pins                            TCM port          19 + X    23 + X
Response register, LRB write, completion, report    TCM port          20 + X    24 + X, 25 + X
``sts_load_done`` at the slice pin                  TCM port          21 + X    26 + X
Status register, release, output pending            Top               22 + X    27 + X to 29 + X
Scheduler takes the load, beat 0 in ``ctl_out_*``   Output scheduler  23 + X    29 + X, 30 + X
Control crossing, slice input register              Slice             24 + X    31 + X
LRB read                                            LRB               25 + X    32 + X
LRB read data captured                              LRB               26 + X    33 + X
Last beat at the head, taken on ``vrf_ld_ready``    Output queue      27 + X    34 + X
=================================================== ================= ========= =========

A gather's index beat is accepted on the store-data port from cycle 2 and
reaches the slice's holding registers in cycle 4, ahead of the address
generator, so a one-register gather takes the same cycles. The least round
trip is 27 + X cycles, 30 at X = 3, against 34 + X before. The Interface
Specification, section 5.2, gives the conditions under which a load reaches
it and the figures for more registers and for 8-bit elements.

The cycles were read from the RTL and confirmed in the workload run of the
testbench (``+test=workload``, seed 1) with the valid flag of every stage
traced in ``u_slice0``. At X = 3 the run gave 30 cycles from acceptance to
last beat for unit-stride, strided and 16-bit gather loads (37 before) and
32 for two-register unit-stride loads. Its log, with X drawn from 0 to 3,
gives 30 cycles on average for the phases of unit-stride loads and of
16-bit gathers, 33 for the loads of the access phase, which alternate with
stores, and 35 for the 32-bit gathers of two registers.

7.2 Cycles removed
------------------

Seven cycles carried no timing path of their own and were removed as listed
below. Each removed register had shallow logic on both sides, with one
exception. The issue from stage D joins the end of the dispatch compare to
the issue select in one cycle. The stage's store hits, qualified by the
live entries and joined by an OR, and the OR over the tracker's TCM
candidates, which tells that the select takes no load, both gate the
sequencer's registers. Both paths are listed in section 7.3.

=============================================== ================= =======
Change                                          Unit              Cycles
=============================================== ================= =======
Issue from stage D                              Order tracker     2
Index offsets and element adds in one stage     Address generator 1
Load requests pass T1 when it is empty          TCM port          1
Report from the response register cycle         TCM port          1
Release and output pending in one cycle         Order tracker     1
Beat 0 sent in the cycle the load is taken      Output scheduler  1
=============================================== ================= =======

A load issues from stage D under the condition of the Coronet-VLSQ
Specification, section 2.2, and its row is written in the next cycle
already marked issued. A load request reads no SDB row, so it goes from B
straight to T2 whenever T1 holds no request, and requests still leave in
order. The slice reports a load in the cycle after its last response (section
7.4), and the tracker marks a load as pending output in the cycle in which it
releases it. The forward path keeps its cycles, so a forwarding load still
issues 8 cycles after its acceptance (Interface Specification, section 4.2).

7.3 Paths that changed
----------------------

The registers removed above put more logic on the paths below. Every
slack in this section is taken against the period less the setup
uncertainty, 816.75 ps, and the setup of the capturing register. By its
estimate of the layout, synthesis meets it on both levels with them, the
slice with 1 ps and the top with 44 ps to spare (11 ps and 45 ps before).
The top is synthesized to an aim of 95% of the period, against which its
estimate leaves 2 ps. The slack in the table is that of each synthesized
netlist with pin loads alone, before wires, to the same registers in both
designs, so it shows the logic that each path gained. The last two rows are
the two paths of section 7.2, which the earlier design did not have.

==================================================================== ====== ========
Path                                                                 Slack  Earlier
==================================================================== ====== ========
Slice: IDX capture, index pick, offsets, 3-input add, ``c_hi``       69     99
Slice: IDX capture, index pick, offsets, add, ``c_lo``               87     96
Slice: pass in B, completion, lowest report, ``sts_load_*``          136    157
Slice: pass in B, completion, ``load_pending``                       105    128
Slice: lane step and pick into T2                                    145    134
Top: stage D entry, gather index flag, early issue, ``seq_*``        159    203
Top: forward select, release, ``ld_pending``                         186    217
Top: output pending, lowest pick, shape, range, ``ctl_out_*``        125    168
Top: issue select into ``ld_issued``                                 204    239
Top: stage D live mask, store-hit OR, early issue, ``seq_*``         246    -
Top: OR over the TCM candidates, early issue, ``seq_*``              329    -
==================================================================== ====== ========

Slack is in ps. The element checker's stages before B now stop only while
its D stage holds a pass, which puts one AND gate in front of the enables
that the request stage's stall drives in the address generator and the
checker.

The layouts of this RTL (slice-lat-a and top-lat-a, run record "Layouts on
the new outline and the new RTL") found none of these paths late, after
the clock tree or after routing. After routing the only late paths of the
top ran from ``vrf_ld_ready`` to the output scheduler's registers, and the
ECO stage closed them. The routed slack of each path in the table was not
recorded.

7.4 Report and output order
---------------------------

Loads that finish together wait for each other twice, once for the slice's
report and once for the output scheduler, and each of the two takes one
load a cycle. Each slice enters every load in a 32-entry queue at its last
pass and reports the head of the queue in the cycle in which the head has
finished, at the earliest in the cycle after its last response. A load
whose last pass sends no request in the slice finishes at that pass. Passes
leave one a cycle, so a load is reported no later than the slowest response
of the loads ahead of it allows, and all four slices report in one order.
The output scheduler takes the oldest load pending output by the tracker's
load age.

A lowest-entry pick in either place lets younger loads in lower entries
hold a finished load back without bound. In a stream of one-register loads
offered every cycle, with every other load missing from one to three
slices, a load that finished at its pass in one slice took the report cycle
of an older load that the other slices were finishing, and the backlog grew
from there. Such a stream returned each load within 52 to 60 cycles at
X from 0 to 4 and took 400 loads in 527 to 565 cycles. With the new
order it returns every load within 27 + X cycles and takes one a cycle.
The slice's first queue held only loads that finished at their passes and
reported them in cycles with no response finish. With a reordering
crossbar the responses of one slice come in runs, since a late response
fills the cycle that a pass without a request left empty. At the end of
the ordering run of seed 2, ``u_slice2`` finished a load on a response in
each of 23 cycles, while a load with elements in ``u_slice0`` alone waited
in its queue, and that load returned in 46 cycles against a bound of 39.
In pass order the wait is bounded by the responses themselves, and every
load of a reordered stream returns within 27 + X cycles, with X the
slowest response of the stream (Coronet-VLSQ Verification Plan, section 3).

The changed paths are listed below with their slack before and after the
change, each in its synthesized netlist with pin loads alone, before wires.
The worst path into ``ld_pending`` ran from the forward select before and
runs from the load age through the output pick after.

==================================================================== ====== ======
Path                                                                 Before After
==================================================================== ====== ======
Slice: worst path into ``sts_load_entry``                            136    122
Slice: pass in B, completion, ``load_pending``                       105    -
Slice: response register, finish decode, queue pointers              -      126
Top: output pending, pick, shape, range, ``ctl_out_*``               125    162
Top: worst path into ``ld_pending``                                  186    167
Top: issue select into ``ld_issued``                                 204    172
==================================================================== ====== ======

Slack is in ps. The worst path into ``sts_load_entry`` ran from the pass in
B through the lowest-entry pick before, and runs from the response register
after. The issue select shares the age flops with the output pick, so their
fan-out moved 32 ps onto it. By its estimate of the layout, synthesis meets
841.75 ps on the slice with 3 ps to spare (1 ps before) and on the top
with 44 ps (44 ps before). The slice grew from 66,013 to 66,782 cells and
the top from 50,088 to 50,826.

The report in pass order replaced the response-first pick, and the top is
unchanged. The head of the queue is held in a register of its own, so the
report reads its last-pass flag through one 32-to-1 multiplexer, in
parallel with the decode of the response register. The slack of the
slice's report paths before and after this change is listed below, each to
the same registers in the synthesized netlist with its high fan-out nets
not yet buffered, as synthesis reports it.

==================================================================== ====== ======
Path                                                                 Before After
==================================================================== ====== ======
Slice: pass in B, completion, ``wait_count``                         -15    4
Slice: worst path into ``sts_load_entry``                            15     51
Slice: pass in B, ``wait_entry`` write                               15     26
Slice: pass in B, ``wait_tail``                                      30     48
Slice: worst path into ``load_last``                                 39     46
Slice: worst path into ``wait_head``                                 78     61
Slice: response register, head finish, ``head_entry``                -      60
Slice: worst path into ``sts_load_done``                             124    124
==================================================================== ====== ======

Slack is in ps. The latest paths of the slice stay in the address
generator and the element checker. By its estimate of the layout,
synthesis meets 841.75 ps on the slice with 6 ps to spare (3 ps before),
with 66,619 cells (66,782 before) and 5 registers more.
