=============================================
Release 1.2: ECO of the index-beat hold limit
=============================================

1 Change
========

The register-file control's index-beat hold limit went from 12 to 13
(``eco/index_hold.patch``), with the bench's index probe following it
(``eco/index_probe.patch``), as the second attempt of the pending 32-bit
gather row had proposed. The bench at 13, with every listed run, the
four-state runs and gate-level simulation of the synthesized top, passes,
and the workload's 32-bit gather rate rose from 0.446 to 0.471 with every
other rate unchanged (verification plan, sections 4 and 7). Control mutant
104 of the top survived the first bench at 13, and a further part of the
forward run now catches it.

2 Patch
=======

``scripts/eco_patch.py`` compared the released top's final netlist with
the netlist synthesized from the changed RTL (51,455 cells against the
released top's 51,406 at synthesis, with names changed throughout). One
endpoint differs, the input of ``u_vrf_ctrl.vrf_st_ready``::

    ECO 1 endpoints changed: u_vrf_ctrl.vrf_st_ready$_SDFF_PP0_/D
    ECO 19 cells added (1.837 um2), 12 removed (1.414 um2), 1 pins moved to new nets
    ECO patched netlist agrees with the new one at all 20451 endpoints (8 rounds of 4096 random patterns)

The register's input moved at the head of its chain of hold buffers
(``hold17593/A`` on release 1.0's top), so the hold buffers stayed. The 19
new cells are four OR2, four AO21, three AND4, two OR3 and one each of
OA21, NAND2, INV, AO332, AO221 and AND5. On release 1.0's top the same
script gave 19 cells added and 13 removed. A first version took an input
port as the source of the stream's valid signal and cost 32 ps of setup on
that input's other paths (-15.4 ps at SS). It now takes a net of logic
first and an input port or a macro or slice output last, and the loss was
3 ps.

3 Layout
========

The stage applied the patch to the final database of release 1.1's top.
26 fillers gave their sites to the new cells, 61 nets lost their wires and
were routed again, and the router moved 3 other nets (``_043054_``,
``spine_rep_21_net`` and ``spine_rep_29_net``), listed in ``moved.tsv``.
The flow's timing, with both corners loaded as in the top's timing ECO:

================================ ============ ============
Check                            Before       After
================================ ============ ============
Setup at SS, design              +18.2 ps     +17.8 ps
Hold at SS, design               +26.1 ps     +26.1 ps
Hold at FF, design               +11.6 ps     +11.6 ps
Setup at SS through the patch    -            +35.8 ps
Hold at FF through the patch     -            +21.3 ps
================================ ============ ============

No repair was needed. The first stage extracted parasitics before it
wrote the database, and put fillers back twice over; review findings 29
and 30 showed both on small blocks, and the stage now reads the released
parasitics, writes before it extracts and runs a placement check before
the filler step (design review table).

4 Sign-off
==========

Sign-off's ``frozen`` check, from the released top's final DEF, keeps
placement, clock tree, ports, pins, pin order and outline. Listing the
added cells and covered fillers failed it (eco-test-b, "45 frozen.except
names that match no change"), and the removed cells alone pass
(eco-test-c, and again in top-eco-rec)::

    PASS  frozen       7 of 7 items passed
          note: placement: frozen.except allows 12 changes

Its figures are the touch report: 19 cells added, 12 removed, 0 resized,
0 moved, 85 nets rerouted (eco-test-c). Sign-off counts more nets than the
stage's 61 and 3, as it compares every net's wires. The equivalence check
proves the patched netlist equal to the netlist of the changed RTL, and the
RTL check proves it equal to the changed RTL::

    PASS  equiv        6 of 6 items passed, 144 s
    PASS  frozen       7 of 7 items passed, 180 s
    PASS  rtl          6 of 6 items passed

The slice under the ECO's bench passes with the release bars
(slice-eco-release)::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS vlsq_slice_eco: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The patched top's first whole run (top-eco-rec-a) was stopped by the
machine's memory limit in its design rule check while four sign-off runs
shared the machine. The second (top-eco-rec) ends open on the listed tool
row alone, and its record was written::

    SIGNOFF OPEN coronet_vlsq_eco (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record

Setup is +28.3 ps at SS and hold +5.9 ps at FF, against +28.6 and
+4.9 ps on release 1.1's top, the drop 1.38% and the block's power
380.8 mW. M4.W.3 gives 2955 markers. No run with the release bars
was made.

5 Hand-off
==========

``make handoff`` (handoff-12) writes the top's views from the patched
layout and passes at both levels. Compared with the views of the unpatched
top (handoff-base-11), the LEF is the same file and the mode SDC files
differ only in the register that the port delays count from, the one whose
clock arrives nearest the mean. The netlist has the 19 new cells.
