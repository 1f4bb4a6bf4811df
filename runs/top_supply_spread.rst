=====================================
Top static drop with the slice spread
=====================================

Sign-off of top-fix-c read 5.12% of static drop on VDD and 4.95% on VSS,
against the top's share of 1.5%. The drop analysis draws a hardened
block's current from the middle of each of its pin shapes, and each slice
had one M6 shape a strap, so a slice's 120 mA a rail entered on its centre
line. The series below found where the drop lay and what each change of
the slice pins, the top's grid and the bumps buys.

1 Method
========

Each run rebuilt the top's grid from the committed grid script (or a
scratch copy of it with one change) on the routed layout of top-fix-c
(54c5c9c), with its signal wiring and cells, and ran the layout tool's
static solver with the instance powers, layer resistances and feed points
of that sign-off run, the slice abstract's pin shapes edited where noted.
The same setup with the unchanged grid reproduced sign-off's 5.12% on
VDD, so the runs compare like with like. They are estimates: the SRAM
powers are the specification's, and the top's instance powers are those of
the earlier netlist.

2 Runs
======

The worst drop of each run on VDD is listed below, in % of 0.7 V.

===== ============================================================= =======
Run   Change against the row before                                 VDD
===== ============================================================= =======
a     Grid and feed of top-fix-c                                    5.12
b     Slice pins cut into 10 shapes along each strap                2.65
c     An M7 pair over the middle of every shape column              2.24
d     Each bump fed over the three M9 straps of its rail under it   1.84
e     20 shapes, M5 pairs beside the macro edges facing top rows    1.72
f     As e, fed at every M9 strap of the rail (ideal feed)          1.07
g     As e, a middle row of bumps over the centre, M8 and M9 at     1.47
      2.0 um and 0.7 um apart
h     New outline, layout top-outline-d, M8 2.0 um at 6.0 um and    1.60
      M9 1.7 um at 5.4 um, middle row over two columns
i     As h, middle row over four columns, with the rail that the    1.55
      south row lacks
j     As i, with half-pitch bumps between the centre columns        1.26
===== ============================================================= =======

The mesh of run g broke the kit's spacing of 1 um between wide straps
(449 spacing markers on M8 in the router's check of the ECO stage of
top-outline-c), so M8 now has 2.0 um straps at a 6.0 um pitch
and M9 1.7 um straps at 5.4 um, which keeps the bump columns. VSS of run
j read 1.37%.

With the pins cut, the slices fell from the worst place to about 0.7%, and
the drop moved to the centre column, where nine tenths of the top's own
power is drawn. With an ideal feed it still read 1.07% there, 11 mV in
the south corners beside the descriptor tables and at the east end beside
``u_slice2``, where the rows end at a macro and their rails were fed from
one side. The M5 pairs beside those edges took that part down, and the
rest of the excess over the ideal feed was the spread of each bump's
current through M9, which the middle row and the half-pitch bumps over the
centre shortened.

3 Changes kept
==============

* The slice's supply pins are 20 shapes along each M6 strap
  (``flow/vlsq_slice/supply_pins.tcl``), the straps themselves whole.
* The top's grid places an M7 pair over each shape column, found from the
  slice abstract, and M5 pairs 0.5 um beside each macro edge that faces
  the top's rows (``flow/coronet_vlsq/pdn.tcl``).
* M8 and M9 are the wide straps above.
* The feed points are written by ``scripts/bump_plan.py``: 16 um bumps
  over three straps of their rail, two rows along the strip and a middle
  row with half-pitch bumps over the centre column, 30 bumps and 445 feed
  points a rail.

The figure of record is sign-off's on the final layout, in the run table.
No analysis with a distributed current inside the slice was run at the
top, since the analysis takes a hardened block by its pins.
