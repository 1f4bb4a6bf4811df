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
um).

=============================================== ========= =========
Element                                          LVT (ps)  RVT (ps)
=============================================== ========= =========
DFFHQNx1 clock to QN, into a BUFx12f             116       151
BUFx12f driving the first wire                   33        53
DFFHQNx1 setup                                   16        29
BUFx4 input buffer                               27        34
BUFx12f repeater every 100 um, per 100 um        51        63
BUFx4 repeater every 100 um, per 100 um          81        105
=============================================== ========= =========

The spine repeaters are LVT BUFx12f every 100 um, the fastest choice that
the sweep of BUFx4 to BUFx16f at 50 to 200 um spacing found. A register with
its driver therefore costs 149 ps, and 100 um of spine costs 51 ps.

3 Spine lengths
===============

The strip is 938 um long. The top core spans x = 414 um to 524 um, with the
centre at 469 um. Each slice's ``ctl_*``, ``sts_*``, test and clock pins lie
in a group up to 12 um wide on its north edge at its inner end. The longest
route of each kind is given below for each placed position.

============ ========= =========== ================ ================= =================
Instance     Placement Inner end   Top core to pins Centre pin to pins West edge to pins
============ ========= =========== ================ ================= =================
u_slice0     R0        206 um      330 um           275 um            218 um
u_slice1     R0        414 um      122 um           67 um             426 um
u_slice2     MY        524 um      122 um           67 um             536 um
u_slice3     MY        732 um      330 um           275 um            744 um
============ ========= =========== ================ ================= =================

The top core's registers may sit anywhere in the core, so the route from
the top core is measured from its far edge. The outer slices set every
budget, and the inner slices have 106 ps more on each ``ctl_*`` and
``sts_*`` path.

4 Port budgets
==============

The budgets of the slice's ports in ``func`` and ``mbist`` are listed below,
with the outside and inside parts of the worst position.

=================================== ====== ======== ======== ====== ==========
Ports                               Dir    Outside  Inside   Margin Port delay
=================================== ====== ======== ======== ====== ==========
``ctl_*``, test inputs              in     365      73       379    550
``rst_n``                           in     214      603      0      220
``sts_*``, ``scan_out``             out    254      184      379    440
``vrf_st_data``                     in     426      73       318    580
``vrf_ld_data``, ``vrf_ld_be``      out    426      215      176    430
``vrf_ld_err``                      out    578      215      24     575
``vrf_ld_ready``                    in     528      105      184    610
``tcm_*`` inputs                    in     440      73       304    590
``tcm_*`` outputs                   out    440      184      193    530
=================================== ====== ======== ======== ====== ==========

The parts are made up as follows. All times are in ps.

* ``ctl_*``: the top's register (149) and 330 um of spine (170), derated,
  plus skew. Inside, an input buffer, 50 um of wire and setup (69), derated.
* ``sts_*``: inside, the slice's register and 50 um of wire (175), derated.
  Outside, 330 um of spine, the top's input buffer and setup (213), derated,
  plus skew.
* ``vrf_st_data``, ``vrf_ld_data`` and ``vrf_ld_be``: the top's 340 ps port
  budget, then a port buffer and 50 um of wire across the spine (53), derated,
  plus skew. These pins lie directly above their slice.
* ``vrf_ld_err``: the top's 340 ps, then 275 um from the slice to the centre
  (141), the OR of the four flags (30) and the port buffer (27), derated, plus
  skew.
* ``tcm_*``: the top's 380 ps, then a port buffer and 2 um of wire in the 4 um
  band under the slice (29), derated, plus skew.

Three budgets depart from the even split:

* ``rst_n`` is driven from the top's own reset register for that slice
  (``slice_rst_n``), which must be placed beside the slice's pins. Its delay
  is the outside part rounded up, and the rest of the cycle is left to the
  reset's buffer tree to the slice's 12,000 registers.
* ``vrf_ld_data``, ``vrf_ld_be`` and ``vrf_ld_err`` leave the output queue
  through its head mux, which takes 215 ps with the register. Their delays
  give the margin to the slice.
* ``vrf_ld_err`` keeps 24 ps of margin in all, and its outside part exceeds
  its 575 ps by 3 ps in LVT. Its spine repeaters are therefore SLVT, and the
  slice's ``vrf_ld_err`` pin lies at the inner end with the control pins.

In ``shift`` and ``capture`` the clock is 5 ns, and the top gives 40% of it
(2000 ps) to the outside of every port. The scan and test signals then run
up to 744 um from the west edge (382 ps), so the outside part is 2431 ps.
Every input of the slice has 3660 ps and every output 3610 ps in these modes.

5 vrf_ld_ready
==============

``vrf_ld_ready`` loads only the output queues' read pointers and valid
flags, which stand beside the slice's ready pin. Its cycle is shared as
below.

=========================================== =========
Part                                         Time (ps)
=========================================== =========
Outside the block (the top's port budget)    340
Spine from the centre pin, 275 um            150
Inside the slice                             100
Derates, skew and margin                     227
Cycle less setup uncertainty                 817
=========================================== =========

The 275 um of spine takes 141 ps with the repeaters of section 2, within its
150 ps. The slice's port delay of 610 ps leaves 207 ps inside, which covers
its 100 ps with the derate and half the margin.
