===============================================
Top clock at both corners and slice port paths
===============================================

The layouts of f90b0c3 left two own checks open: flat timing (hold
-4.1 ps at FF on the ``vrf_ld_vreg`` outputs, setup -0.3 ps inside
``u_slice0``) and the slice port budgets (TCM response inputs of the
outer copies up to 44 ps over). The RTL of 64a1377 also placed the slice
at 59.3% of its core. The runs below re-derive the slice outline, rebuild
the top's clock so that its branches meet at FF as well as at SS, and
then mend the port paths that the repairs padded. Every run used four
threads, except slice-outline-a's synthesis at eight, which was repeated
at four.

1 Slice outline
===============

The slice was sized for 61% of its placed area (Coronet-VLSQ Floorplan,
section 2.1) and repairs setup with 10 ps of margin, since flat timing read
3 ps less inside ``u_slice0`` than the slice alone.

================ ======== =============== =============== ========= =========
Run              Commit   Placed          Routed          Setup SS  Hold FF
================ ======== =============== =============== ========= =========
slice-lat-a      f90b0c3  -               60.9% (23,307)  +3.2      +9.8
slice-outline-b  4d67bda  61.1% (22,621)  63.3%           +7.1      +8.8
slice-order-a    799c509  61.0%           -               +5.3      +6.5
================ ======== =============== =============== ========= =========

Slack is the flow's routed figure in ps. slice-order-a has the pass-order
load report (record "Load and output order", section 4). A whole sign-off
of slice-outline-b (slice-signoff-e) passed 20 groups, among them slack
(72 of 72), drop, design rules, LVS, equivalence, coverage and the bench,
and failed crossings on a ``scan_in`` entry that matched nothing. The entry
was taken out, and the run was stopped when the RTL changed, before its
mutants and gate-level runs.

2 Clock branches
================

At f90b0c3 only the slices had trunks, and the core's register tree was
padded to them with RVT BUFx2 cells. The branches met at SS, but at FF the
core's registers arrived about 70 ps before the outer slices' registers
(sign-off's hold report: the reference register at 262 ps, the slice's
registers at 331 ps). A wire-led LVT trunk slows by about a third from FF
to SS, and a small RVT buffer by 2.4 times. Hold at the slice pins was
then padded at FF with buffers that cost the budgets up to 44 ps at SS::

    tcm3_rsp_err (in)         994.1
    hold15670/Y (BUFx4)        40.6   1034.7
    hold15671/Y (BUFx4)        40.6   1075.4
    hold15672/Y (BUFx4)        40.6   1116.1
    hold19965/Y (BUFx2)        29.6   1145.7
    input729/Y (BUFx4)         49.7   1195.4
    u_slice3/tcm_rsp_err      (630.4 ps outside against 590)

Every branch now has a trunk of the outer slices' length and repeaters
behind one root buffer (Floorplan, section 3.6). The branch arrivals that
the clock script logs after its last pads are listed below (ps, estimated
wires).

============== ======== ============================ ============================
Run            Slice    SS: core, slices             FF: core, slices
============== ======== ============================ ============================
top-lat-a      lat-a    586, 578 to 580              (about 70 apart in sign-off)
top-clock-a    lat-a    525, 512 to 535              310, 306 to 319
top-clock-b    outline  545, 544 to 554              320, 322 to 324
top-clock-g    outline  531, 522 to 531              314, 311 to 313
============== ======== ============================ ============================

top-clock-a was built on the layout of f90b0c3 in a scratch tree to the
tree stage only.

3 Port paths
============

With the branches met, the repairs still padded port paths, because a
session with both corners loaded counts the port delays from one
reference register for both corners, and the band under a slice had no
room near the pins for the pads. The runs are listed below with the
flow's setup at SS and hold at FF after routing and after the ECO stage,
and what the next run changed.

============== ================= ================= ================================================
Run            Routed (ps)       ECO (ps)          Finding and change
============== ================= ================= ================================================
top-clock-b    -168.2 / -7.0     -96.0 / -7.0      hold pad of u_slice3 tcm_rsp_data[13] put 48 um
                                                   away in the channel mouth; TCM input nets held
                                                   through the repair after global routing
top-clock-c    -20.0 / -4.3      +13.4 / -4.3      sign-off: hold -1.5 ps at credit_seen[1],
                                                   disp_valid's input buffer rebuilt into logic;
                                                   input buffers restored, ECO pads hold misses
top-clock-d    -243.3 / +11.6    -100.3 / +11.6    tree-stage hold pads of u_slice3's TCM data
                                                   inputs 40 um away; nets held from the tree on
top-clock-e    -2.5 / +1.2       +10.0 / +3.5      sign-off: hold -3.2 ps at FF on 4 TCM inputs;
                                                   ECO pads TCM inputs under 15 ps of hold
top-clock-f    -2.5 / +1.2       +10.0 / +11.6     378 pads; drop 14 mV on VSS beside the
                                                   descriptor table; M5 pairs 1.0 um off edges
top-clock-g    +11.9 / +8.1      +11.9 / +11.5     88 pads; sign-off slack 90 of 90, drop 1.07%
                                                   and 1.19%; budgets: TCM request outputs 74
                                                   to 114 ps over behind up to 7 hold buffers
top-clock-i    +12.9 / +5.9      +12.9 / +11.4     slice-order-a; ECO takes 174 hold buffers out
                                                   of output paths, 358 pads on TCM inputs
============== ================= ================= ================================================

A TCM request output of top-clock-g, in sign-off's timing at FF, kept
82.5 ps of hold behind seven buffers, where about 17 ps would remain
without them::

    u_slice2/tcm_req_tag[5]   173.7   334.6
    output2693/Y               12.0   346.6
    hold18066/Y .. hold21182/Y        424.2   (seven BUFx2)
    tcm2_req_tag[5] (out)             425.0   required 342.5

4 Supply drop
=============

The narrower slices moved the centre column 13.8 um west of the fixed bump
columns, and the descriptor table's collar logic at its west corner then
dropped most. The M5 pair beside the table's east edge stood 0.5 um off it,
inside the table grid's halo, which removed its VSS strap there. Sign-off's
drop in % of 0.7 V is listed below.

========================================= =========== ============= =============
Run                                       Layout      VDD           VSS
========================================= =========== ============= =============
top-signoff-a                             top-lat-a   1.32          1.28
top-part-a                                top-clock-c 1.74          1.81
top-part-b                                top-clock-e 1.74          1.80
top-ir-b, half-pitch bump at the centre   top-clock-e 1.49          1.99
top-part-c, and M5 pairs 1.0 um off       top-clock-g 1.07          1.19
========================================= =========== ============= =============

The worst point of top-part-a to top-ir-b was at (482.2, 26.2) um, beside
the west table, and in top-part-c it is ``clk_trunk_root`` (VDD) and a
table register (VSS). top-part-c is called top-ir-c in the commit log.

5 Not run
=========

The top's design rule check, mutants, coverage and gate-level runs were not
run on these intermediate layouts; the whole sign-off of the final commit
runs them (section 6).
