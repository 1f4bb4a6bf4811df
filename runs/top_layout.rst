=========================
Top layout at S = 22
=========================

The top was taken through the layout on its committed RTL, with the slice
views of the routed slice at S = 22 (record "Slice layout at S = 22").
The restructured dispatch compare had not landed, so these figures are
those of the committed dispatch unit. Five faults of the first layout
(commit f40e137) were mended on the way, each described below. One run
left 149 router violations before the last cause was found, and the last
run routed without a violation.

1 Router settings
=================

The first global route of the top overflowed after the router's own
crosstalk repair had inserted 147,860 buffers, although no limit of the
block asks for noise repair. The router's settings before global routing
now turn that repair and its rows of quick buffers at the slices' pins
off. The command is the router's own, so it lives with the tools, and the
top's global-route hook sources it through ``GLOBAL_ROUTE_HOOK``.

2 Slice views
=============

The sign-off configuration read the slice views from
``build/vlsq_slice/abstract/`` while the flow wrote them to
``build/vlsq_slice/final/``. The flow now writes them where the sign-off
configuration and the Makefile look for them, and adds the typical view
that sign-off's typical corner needs.

3 Clock
=======

The first tree put the slices and the SRAMs on one macro tree along the
spine, 88 levels deep, with 2.9 to 3.1 ns of latency, 191 ps of skew and
a slew of 6.4 ns at one register.

The slice and SRAM clock pins are now taken off the clock net before the
tree, which is built over the top's own registers in the centre column.
Each slice then gets a trunk of repeaters every 100 um at most along the
spine, and each branch is balanced against the latest by small buffers,
counting a slice's registers at its pin's arrival plus its own mean
latency of 251 ps at SS. The SRAM pins hang on the register tree's leaves.
The arrivals at SS before and after balancing are listed below.

=============== ============ ============ ============ ============ ============
Branch          core         u_slice0     u_slice1     u_slice2     u_slice3
=============== ============ ============ ============ ============ ============
Before (ps)     432          650          485          413          582
After (ps)      743          762          756          749          740
=============== ============ ============ ============ ============ ============

Two rounds of padding put in 53 buffers of about 22 ps each.

The register tree has 7 levels, 357 to 378 ps of latency and 21 ps of
skew. Balancing the slices costs about 310 ps of latency on every branch,
because the outer slices' trunks are 317 and 423 um long.

4 South band
============

The first detailed route left 235 violations in the band under the slices
between x = 438 and 460 um, where the router reported more wires than
tracks through the passage at (459.4, 2.2) um. The band is 3.8 um high
and its rows were empty, so the legalizer put the descriptor tables' tie
cells and hold buffers there, with the buffers of ``scan_en`` and
``ring_rst_n``. The wires from the west edge's ring, scan and test pins
also ran along the band to the centre.

The tables were first turned to face the centre from the inner ends of
``u_slice1`` and ``u_slice2``. That run (top-s22-a) still left 149
violations after 8 passes, 136 of them in the 1 um gap between
``u_slice1`` and the table, on the nets of ``scan_en``, ``ring_rst_n`` and
``ring_clk``. The band is now an exclusive region that holds only the
2,464 TCM port buffers, and global routing keeps a tenth of its
horizontal tracks, so that through wires take the spine. Placement moved
the cells that had to leave the band by up to 167 um.

5 Results
=========

The stages of the top are listed below. Setup is at SS. The figures at
the tree and at global routing are the flow's own after its repair, with
both corners loaded. Those at placement and routing come from one corner
a session, the routed ones from extracted wires, and the routed hold
figure is the worse of SS (-10.7 ps) and FF (-0.8 ps).

=================== ========= ========== ============ ======== ============ ==========
Stage               Cells     WNS (ps)   TNS (ps)     Hold     Overflow     DRC
=================== ========= ========== ============ ======== ============ ==========
Synthesis           40,030    +1 (est.)  -            -        -            -
Placement           51,218    -159.4     -14,069      +29.5    -            -
Clock tree          63,763    -178.8     -16,660      -20.5    -            -
Global route        -         -198.4     -33,459      +1.1     0            -
Detailed route      73,024    -174.3     -27,239      -10.7    -            0
=================== ========= ========== ============ ======== ============ ==========

The first layout and this one compare as follows.

=============================== ======================== ===========================
Item                            First layout             This layout
=============================== ======================== ===========================
Placed setup WNS, TNS           -5,251.9, -7,974,033 ps  -159.4, -14,069 ps
Clock tree                      88 levels, 2.9 to 3.1 ns 7 levels and a trunk, 740 to 762 ps
Global route                    overflow, stopped        no overflow left
Detailed route violations       235 (south band)         0
=============================== ======================== ===========================

The worst setup paths by unit after routing are listed below.

=================================== ========================================== ==========
Unit or interface                   Worst endpoint                             Slack (ps)
=================================== ========================================== ==========
``vrf_ld_ready`` to the slices      ``u_slice0/vrf_ld_ready``                  -174.3
``vlsq_dispatch`` (31 endpoints)    ``m_high_offset[30]``                      -147.7
``vlsq_dispatch``                   ``disp_ready``                             -117.0
Slice reset                         ``u_slice3/rst_n``                         -115.7
``vlsq_issue_gen`` to outer slices  ``u_slice3/ctl_iss_stride[7]``             -109.0
``vlsq_vrf_ctrl``                   ``ctl_out_estart[5]``                      -102.6
=================================== ========================================== ==========

The dispatch figures belong to the committed compare, which is being
restructured. ``vrf_ld_ready`` and the control paths to ``u_slice0`` and
``u_slice3`` cross about 300 um of spine on small repair buffers, where
the port budgets assume BUFx12f repeaters every 100 um. The hold misses
left after routing are on ``tcm0_req_*`` outputs at SS (43 endpoints, the
worst -10.7 ps). The flow ran with the first form of the ring clock
constraint, which took the first cell after ``ring_clk`` for the mux.
Once the tree put a buffer there, a fresh reading timed the ring
registers on ``clk`` again, so the constraint now steps over the tree's
buffers, and the routed figures above were taken with it.

6 Not checked
=============

Sign-off was not run on the routed top. The top's hold repair took
11,303 buffers at the tree and 7,723 at global routing, mostly on scan
paths, which was not analysed. Flat timing across both levels, the grid,
IR drop, DRC and LVS are open. Figures that rest on the slice's abstract
or on the SRAMs' typical views are estimates.
