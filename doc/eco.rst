=====================================
Coronet-VLSQ functional ECO procedure
=====================================

The functional ECO stage of release 1.2 and its make targets run at commit
f05a5b5, and they are not part of the build from release 1.3 on.

1. Method
=========

A late functional change is made on the released top's final database
instead of by a new layout, so that the slice, the clock tree, the ports
and every unchanged cell and wire stay where they were. The released
sources stay as they are, and ``make`` rebuilds the released layout from
them. The change itself is a set of patches in ``eco/`` (RTL and bench),
which ``make`` applies to a copy of the sources in ``build/eco/src``. The
changed top is named ``coronet_vlsq_eco``. It is synthesized from that copy
with the top's synthesis settings and tested there, and it has a sign-off
configuration of its own with the top's locked limits and a frozen table.

The base is rebuilt, not kept as a file. A committed netlist or database
would be a second source of the released layout, and the project commits
none, so a clean checkout synthesizes and lays out the released RTL again
and the ECO stage starts from that result.

2. Steps
========

The ECO runs as four make stages after the released top's final stage.
Table 1 lists them.

.. table:: Table 1. ECO stages

   ==========================  ====================================  ===========================================
   Stage                       Input                                 Output
   ==========================  ====================================  ===========================================
   Sources                     ``rtl/``, ``tb/``, ``eco/*.patch``    ``build/eco/src``
   Synthesis                   patched copy of the top's RTL         ``build/coronet_vlsq_eco/synth/synth.v``
   Patch                       released final netlist, new netlist   ``build/coronet_vlsq_eco/layout/patch.tsv``
   Layout                      released final database, patch        ``build/coronet_vlsq_eco/layout/final.*``
   ==========================  ====================================  ===========================================

Synthesis of the changed RTL restructures logic far from the change, so the
two netlists are compared by function, not by name. ``scripts/eco_patch.py``
takes registers, macro and slice outputs and inputs as free variables,
which keep their names in both netlists, and simulates both with eight
rounds of 4096 random patterns, in which each variable bit is 1 with
probability 1/2, 1/4, 3/4, 1/8 or 7/8, so that counters reach small and
large values together. Every register, macro, slice and output whose input
differs is an endpoint of the change. From each such endpoint the new
netlist's cone is walked back, and every net whose function already exists
in the released netlist is taken from there: a net of logic first, then
one of a buffer, of a hold buffer and last an input port or an output of a
macro or slice, since a load added there slows every path from it and, at
a slice, a budgeted port. A net whose complement exists
gets an inverter. Every other cell of the cone is copied as a new cell
(``eco_cell_N``). The endpoint's pin moves to the new cone at the start of
its chain of single-load buffers, so that hold buffers ahead of a register
stay in place, and cells of the old cone that nothing reads any more are
removed. Before the patch is written, the patched released netlist is
simulated again and must agree with the new netlist at every endpoint.

``flow/coronet_vlsq/eco_function.tcl`` applies the patch to the released
final database. Fillers come out, the new cells start at the mean position
of the placed pins they connect to and are legalized with every other cell
locked, and the fillers that no new cell covers go back under their own
names. Those that do not go back are listed in ``covered.txt``. Only nets
whose pins changed lose their wires. Incremental global routing and
detailed routing route them, gaps left by removed cells take fillers after
a placement check has made the filler step read the restored ones, and the
stage stops on any router violation, unrouted net or illegal placement. It
compares the length, shape count and box of every other net's wire before
and after and lists those that changed in ``moved.tsv``, since the router
may move neighbouring wires.

The database is written before any extraction, because extraction drops
the router's patch shapes from the database in memory. Timing before the
patch reads the released top's parasitics, and timing after it a new
extraction, with both corners loaded as in the released top's ECO stage
and one extraction for both. The stage reports setup at SS and hold at SS
and FF over the design and through the outputs of the new cells and the
moved pins, and stops on negative slack through the patch. Setup and hold
in the other modes are left to sign-off. The patched database is finished
as the flow variant ``function``, whose final report and GDS steps are the
released top's.

3. Checks
=========

Sign-off of ``coronet_vlsq_eco`` judges the result. Its frozen table starts
from the released final DEF (sign-off's reader refuses the database's newer
schema) and keeps placement, clock tree, ports, pins, pin order and
outline. Its exceptions are the cells that the patch removes, written by
``scripts/eco_frozen.py`` (``make eco-frozen``). The kept kinds do not
count added cells or fillers, and a listed name that matches no change
fails. ``make eco-frozen-check``, a step of
``make signoff-checks``, holds the committed table to the built layout,
and its self-test leaves one cell out. The equivalence check compares the
patched netlist with the netlist synthesized from the changed RTL, and
there an undecided point fails. The RTL check compares it with the changed
RTL, and there an undecided point rests on random runs, which the check's
report notes. The patch's own simulation is a screen for the layout stage,
not a proof.
