======================
Release 1.0 sign-off
======================

Sections 1 to 4 describe the first release runs (bb55daf); section 5
describes the final ones (7bf0727 and d16bdf0), whose figures the README
gives.

The first release layouts were built from a clean clone of e3af311 with an empty
build folder (slice-rel-a and top-rel-a), with four threads. The record of
each level was written first in runs of its own with ``--record`` on the
groups that give the recorded figures (rec-slice and rec-top), because a
release run compares its figures with the committed record. A first
``make signoff`` with both ``--release`` and ``--record`` stopped at once
at both levels ("SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own"), and its own checks then failed
for want of sign-off results. The release
runs then used ``make signoff SIGNOFF_FLAGS=--release`` on bb55daf, whose
sources for the layouts and for sign-off are those of e3af311.

1 Build
=======

From the clean clone, make built the top twice. The top's synthesis took
the slice's Liberty only if it existed when make read the Makefile, so the
first top was synthesized without it, and the own checks that followed
synthesized and laid out the top again with it. The second build is the
one signed off; the flow now writes the slice's views before the top's make
starts (d57b181). The design rule check top-drc-c and the record run
rec-top started while the second build was being written, so their inputs
may mix the two builds. The release runs read the second build alone.

============== ======== ============== ================= ================
Layout         Level    Placed         Flow setup SS     Flow hold FF
============== ======== ============== ================= ================
slice-rel-a    slice    61.0%          +5.3              +6.5
top-rel-a      top      -              +12.9 (ECO)       +11.4 (ECO)
============== ======== ============== ================= ================

2 Release runs
==============

The slice gives SIGNOFF PASS with the release bars (slice-release-a)::

    PASS  slack        72 of 72 items passed, 2961 s
    PASS  ir           2 of 2 items passed, 3347 s
    PASS  drc          3 of 3 items passed, 3830 s
    PASS  gatesim      24 of 24 items passed, 3910 s
    PASS  mutants      2 of 2 items passed, 4212 s
    PASS  clocks       20 of 20 items passed, 4548 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS vlsq_slice: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The top failed three groups (top-release-a)::

    FAIL  drc          3 of 4 items passed, 3845 s
          fail rule/M4.W.3: 2881 of 'M4 vertical width may not be an even
          integer multiple of its minimum width' ... [open: tool: ...]
    FAIL  clocks       22 of 26 items passed, 3865 s
          fail slew/func/TT: 96.499 ps (at most 60),
          u_ring_node.u_busy_sync.meta_q$_SDFF_PP0_/CLK; 40 of 15407 pins over
    FAIL  levels       0 of 1 items passed, 0 s
          fail vlsq_slice: no run of its own has judged this GDS
    SIGNOFF FAIL coronet_vlsq (not signed off): 27 passed; failed: drc,
    clocks, levels

* ``drc``: the listed tool fault (``signoff/pending``), which fails any
  release run while it is open. Every marker lies over a slice's SRAM
  column.
* ``clocks``: the ring registers behind the test clock mux were split into
  two leaves by x. Most sat in a few um at the column's east edge, and the
  other leaf drove 42 registers spread over 127 um. The ring leaves are now
  grouped by distance (at most 24 registers and 30 um across), five in
  top-clock-j (d8e79d7). The flow's own timing of that layout at TT, with
  its own extraction, reads 54.4 ps at worst over every clock pin (at a
  descriptor table macro). Sign-off's parasitics, slack, electrical and
  clocks groups on that layout (top-part-j) pass: setup +19.5 ps, hold
  +6.4 ps, and no clock pin over 60 ps. Its whole release run was started
  and stopped unfinished, so the top's whole release run on its final
  layout is listed as open.
* ``levels``: the top's run reached this check before the slice's run had
  passed on the same GDS, since the two run side by side.

The other groups of the top passed: slack (setup +15.2 ps at SS, hold
+5.4 ps at FF), drop 1.08% of 0.7 V on the worse rail, bench 16 of 16,
gate-level 24 of 24, mutants 93.3% (95.0% of control), coverage 98.8% of
lines and 97.6% of branches, crossings 13 of 13, equivalence, LVS,
electrical, constraints and the record.

3 Own checks
============

``make signoff-checks`` on those results (checks-a)::

    PASS vlsq_slice             SIGNOFF PASS
    FAIL coronet_vlsq           SIGNOFF FAIL
    PASS flat-timing
    OPEN slice-budgets
    PASS slvt-share
    PASS final-floorplan
    PASS ir-share
    PASS scan-sim-vlsq_slice
    PASS scan-sim-coronet_vlsq

Flat timing passes in every mode: setup +5.7 ps at SS and hold +6.6 ps at
FF at worst. The budgets miss only at ``vrf_ld_data`` and ``vrf_ld_be`` of
``u_slice0`` (up to 10.4 ps) and ``u_slice2`` (up to 6.2 ps), listed in
``signoff/pending``. The tables are in the Coronet-VLSQ Integration Notes,
sections 6 and 7.

4 Hand-off views
================

``make handoff`` on the clean build (3d0eed4) gives HANDOFF PASS at both
levels. The slice's Liberty arcs differ from flat timing of the same paths
by at most 1.16 ps at SS and 1.49 ps at FF.

5 Final release runs
====================

``make signoff SIGNOFF_FLAGS=--release`` ran once from a clean clone of
7bf0727 with an empty build folder and four threads, from 11:05 to 13:31
(2 h 26 min). It built the slice (slice-rel-b) and its views, ran the
slice's sign-off (slice-release-b) beside the top's layout (top-rel-b),
then the top's sign-off (top-release-b) once the slice's had ended, then
the own checks (checks-b). Both layouts equal those of the layouts before
them: the slice that of e3af311, and the top that of top-clock-j
(d8e79d7), whose ECO stage again gave setup +16.5 ps and hold +11.5 ps.
Two earlier clean runs of the same kind (on e94868f and e6f304c) were
stopped before their sign-off ended, the first for the budget check that
followed, the second because it still ran the two levels' sign-off side
by side.

The slice gives SIGNOFF PASS with the release bars (slice-release-b)::

    PASS  slack        72 of 72 items passed, 3043 s
    PASS  ir           2 of 2 items passed, 3752 s
    PASS  gatesim      24 of 24 items passed, 4585 s
    PASS  drc          3 of 3 items passed, 4757 s
    PASS  mutants      2 of 2 items passed, 5133 s
    PASS  clocks       20 of 20 items passed, 5347 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS vlsq_slice: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The top (top-release-b) failed two groups::

    FAIL  drc          3 of 4 items passed, 2873 s
          fail rule/M4.W.3: 2881 of 'M4 vertical width may not be an even
          integer multiple of its minimum width' ... [open: tool: ...]
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       23 of 24 items passed, 0 s
          fail power_mw: 378.51, recorded as 45.697 (within 0.914)
    SIGNOFF FAIL coronet_vlsq (not signed off): 28 passed; failed: drc,
    record

* ``drc``: the listed tool fault, tried again on this layout, with the
  same 2881 markers as in top-release-a.
* ``levels`` passes now that the top's run starts after the slice's.
* ``record``: with the slice's run finished, the top's run counts each
  slice copy with its own run's power (83.16 mW), so the top's figure is
  the block's, 378.5 mW. The recorded 45.697 mW of e3af311 was the top's
  own alone, written by a run (rec-top) that found no finished slice run.
  The figure was written again with ``--record`` on the power group
  (rec-top-b, on the same build) and committed as d16bdf0, which differs
  from 7bf0727 in ``runs/signoff.csv`` alone.

The top's whole release run on the same build at d16bdf0
(top-release-c) then gave::

    PASS  slack        90 of 90 items passed, 551 s
    PASS  ir           2 of 2 items passed, 1380 s
    PASS  clocks       26 of 26 items passed, 2233 s
    PASS  mutants      2 of 2 items passed, 2663 s
    FAIL  drc          3 of 4 items passed, 2702 s
          fail rule/M4.W.3: 2881 of 'M4 vertical width may not be an even
          integer multiple of its minimum width' ... [open: tool: ...]
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF FAIL coronet_vlsq (not signed off): 29 passed; failed: drc;
    not applicable: frozen, antenna, rebuilt, faults

Its figures equal those of top-release-b: setup +19.5 ps at SS, hold
+6.4 ps at FF, drop 1.09% (VDD) and 1.27% (VSS), power 378.5 mW, bench 16
of 16, gate-level 24 of 24, mutants 93.3%, coverage 98.8% of lines and
97.6% of branches, and no clock pin over 60 ps at TT.

The own checks of ``make signoff`` (checks-b) all pass::

    PASS vlsq_slice             SIGNOFF PASS
    FAIL coronet_vlsq           SIGNOFF FAIL
    PASS flat-timing
    PASS slice-budgets
    PASS slvt-share
    PASS final-floorplan
    PASS ir-share
    PASS scan-sim-vlsq_slice
    PASS scan-sim-coronet_vlsq

Flat timing passes in every mode with setup +8.1 ps at SS and hold
+7.5 ps at FF at worst. The slice budgets hold in all four positions at
SS and FF, for setup and hold, in every mode, with at least 36.5 ps
(setup) and 7.7 ps (hold) to spare. The combined drop is 1.58% on VDD and
1.84% on VSS. ``make handoff`` on the same build (handoff-b) gives
HANDOFF PASS at both levels, with the slice's arcs within 1.16 ps (SS)
and 1.49 ps (FF) of flat timing.

The commit messages of e6f304c and 7bf0727 give the budget check's least
margins on top-clock-j as +32.2 ps (setup) and +12.6 ps (hold), and say
that the slice view's latency lies 13.3 ps above sign-off's mean. Those
figures were timed against a slice sign-off output in a working build
folder that came from an earlier slice build. On the release build the
view's latency is within 0.8 ps of sign-off's mean at SS and FF, and the
least margins are +36.5 ps and +7.7 ps.
