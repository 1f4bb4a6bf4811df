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
given below for each placed position, in um.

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

The layout's own constraints time ``scan_in`` and ``scan_out`` with the
budgets of ``func`` and ``mbist`` above, which are tighter than those of
``shift``, so that repair meets both. Only ``scan_en`` is bounded by the
shift budget there, because it is held in every mission mode and its tree
would otherwise be buffered for the core clock.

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
offered until its last beat is taken, so with 32 vector registers a stream
of one-register loads is bound to 32 loads per round trip. The round trip
of a one-register load with no hazard is listed below, counted in cycles
from its acceptance (cycle 0) for a crossbar that answers in X cycles
(0 to 3). A step is listed in the cycle in which its logic runs, and its
registers load at the end of that cycle. The cycles were read from the RTL
and confirmed by the workload run of the testbench (``+test=workload``,
seed 1), with every stage's valid flag traced in ``u_slice0``. Unit-stride,
strided and 16-bit gather loads take the same cycles, and the run gave 37
cycles from acceptance to last beat for each of them at X = 3 (35 at
X = 0).

=================================================== ===================== =========
Step                                                Unit                  Cycle
=================================================== ===================== =========
Offer on ``disp_valid``                             Sequencer             0 or less
Acceptance, ``disp_valid`` and ``disp_ready``       Dispatch port         0
Stage P: decode, entry allocation, partial products Dispatch              1
Stage O: offsets                                    Dispatch              2
Stage M: interval with the extra bit                Dispatch              3
Stage C: compare halves, interval array write       Dispatch              4
Stage D: hits joined, youngest older store          Dispatch              5
Stage H: retirement mask, row write                 Dispatch              6
Issue select                                        Order tracker         7
Emit, descriptor table read                         Order tracker         8
Table read data captured                            Descriptor table      9
Issue command built into ``ctl_iss_*``              Issue generator       10
Control crossing, slice input register              Slice                 11
Command queue head                                  Slice                 12
Decode, index beat from a holding register or IDX   Address generator     13
Base of the pass                                    Address generator     14
Index words and element offsets                     Address generator     15
Element address adds                                Address generator     16
Compare halves against the store copy               Element checker       17
OR over the store entries                           Element checker       18
Request credit, SDB drain read (stores)             TCM port (B)          19
Drain read in flight (T1)                           TCM port              20
Lane placement (T2)                                 TCM port              21
Request at the TCM pins                             TCM port              22
Crossbar                                            Outside               23 to 22 + X
Response at the TCM pins                            TCM port              23 + X
Response register, LRB write, response count        TCM port              24 + X
Completion waiting for its report                   TCM port              25 + X
``sts_load_done`` at the slice pin                  TCM port              26 + X
Status register at the top                          Top                   27 + X
Release from the dependence bits                    Order tracker         28 + X
Output pending, scheduler takes the load            Output scheduler      29 + X
Output command built into ``ctl_out_*``             Output scheduler      30 + X
Control crossing, slice input register              Slice                 31 + X
LRB read                                            LRB                   32 + X
LRB read data captured                              LRB                   33 + X
Last beat at the head, taken on ``vrf_ld_ready``    Output queue          34 + X
=================================================== ===================== =========

A gather's index beat is accepted on the store-data port from cycle 2 and
reaches the slice's holding registers in cycle 4, well ahead of the
address generator, so it adds no cycle. The round trip is 34 + X cycles,
37 at the crossbar latency of 3 that the rates of the Interface
Specification are stated for, against the 32 that a stream of
one-register loads needs for one load a cycle.

7.2 Cycles removed
------------------

Seven cycles carry no timing path of their own. They are removed as listed
below, each where the logic on both sides of the removed register is
shallow, so that none of the deep stages (the dispatch compare, the element
check and the issue select) is joined to another.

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

A load with no store hit in stage D, or a gather whose index beats have
arrived and whose older stores have sent their requests, issues from stage
D when the tracker has no other candidate and the sequencer is free. Its
row is written in the next cycle already marked issued. A load request
reads no SDB row, so it goes from B straight to T2 whenever T1 holds no
request, and requests still leave in order. The slice reports the lowest
of its pending and newly finished loads in the cycle of the last response,
and the tracker marks a load as pending output in the cycle in which it
releases it.

The round trip then becomes 27 + X cycles, 30 at X = 3. The forward path
keeps its cycles, so a forwarding load still issues 8 cycles after its
acceptance (Interface Specification, section 4.2).
