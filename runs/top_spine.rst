=================================
Top spine repeaters and scan hold
=================================

The top was taken through the layout again on the committed RTL (commit
175c9d2, before the restructured dispatch compare), with the slice views
of the run "Slice sign-off at S = 22". Two faults of the last top layout
were mended, and the figures below compare the two layouts.

1 Spine
=======

The last layout missed setup by up to 174 ps on the long spine nets to the
outer slices (``vrf_ld_ready``, ``u_slice3/rst_n``, ``ctl_iss_stride`` and
``ctl_out_estart``), which repair had buffered with small cells where the
port budgets assume BUFx12f every 100 um. A script now builds those chains
right after global placement (floorplan, section 3.7). It put in 682
repeaters toward the slices and 46 toward the top. ``vrf_ld_ready`` and
``vrf_ld_err`` take SLVT repeaters, as the budgets require.

2 Hold buffers on scan paths
============================

Hold repair put in 11,303 buffers at the tree and 7,723 at global routing.
Of the 19,026 in the routed layout, 6,472 chains of them end on a scan
flop's SI pin. The tree is balanced at SS, and at FF a branch behind a
clock gate arrives well after the free branches. On one scan hop of the
last layout, from ``u_dispatch.i_hi[3]`` (free clock) to
``u_interval_array.g_store[20].lo_q[4]`` (behind the entry's clock gate),
the clock arrived at 379.0 ps and 436.8 ps at FF. The stitch ordered the
flops by place only, so most hops crossed between a gated and a free
branch, and each needed two or three hold buffers. Shift-mode timing and
the trunk to the slices were not the cause, since the SI ends lie between
the top's own registers.

The stitch now keeps each clock net's flops together within each half of
a chain (floorplan, section 4), so that a chain crosses between branches
only once for each clock gate in its stripe. The chain lengths are
unchanged (1556 to 1557).

3 Results
=========

Setup is at SS, hold the worse of SS and FF, each corner in a session of
its own, the routed figures from extracted wires. The two layouts compare
as follows.

=============================== ================== ==================
Item                            Last layout        This layout
=============================== ================== ==================
Hold endpoints at the tree      7,030              1,770
Hold buffers, tree and route    11,303 and 7,723   4,477 and 3,310
Routed setup WNS, TNS (ps)      -174.3, -27,239    -37.7, -5,850
Routed hold WNS (ps)            -10.7              +7.6
Detailed route violations       0                  0
=============================== ================== ==================

The worst routed setup endpoints are listed below.

=================================== ===================================== ==========
Unit or interface                   Worst endpoint                        Slack (ps)
=================================== ===================================== ==========
``vrf_ld_ready`` to the slices      ``u_slice0/vrf_ld_ready``             -37.7
Load error flag                     ``vrf_ld_err`` port                   -36.6
``vlsq_dispatch``                   ``m_high_offset[27]``                 -28.1
TCM port 2 outputs                  ``tcm2_req_addr[297]``                -26.1
``vlsq_vrf_ctrl``                   ``ctl_out_estart[4]``                 -25.0
=================================== ===================================== ==========

The two load-handshake paths are set by the slice's views, which carry the
budgets of section 5 of the port budgets document with little margin. The
dispatch figures belong to the committed compare.

4 Scan enable tree
==================

A second run (top-spine-b) added a tree of its own for ``scan_en`` after
global placement: 580 leaf buffers of at most 24 pins, 37 branches and a
trunk of 10 repeaters along the spine to the four slices. It made things
worse, as listed below, and was taken out of the flow. ``scan_en`` is left
to the placement's repair as before. Why the tree drew so much hold repair
was not analysed.

=============================== ================== ==================
Item                            top-spine-a        top-spine-b
=============================== ================== ==================
Hold endpoints at the tree      1,770              2,561
Hold buffers, tree and route    4,477 and 3,310    10,965 and 2,767
Routed setup WNS (ps)           -37.7              -183.3
Routed hold WNS (ps)            +7.6               +4.1
Detailed route violations       0                  2
=============================== ================== ==================

5 Not checked
=============

The placed setup figure of these layouts (-530.7 ps) includes the
asynchronous ``ring_rst_n`` bound at placement, whose wire the placement
estimate prices far above the routed one, and the core clock's own placed
figure was not separated from it. In top-spine-a the first form of the
tree script found ``scan_en`` already buffered and put only three buffers
ahead of the existing ones. The flow without that script was not run
again, so its figures rest on top-spine-a. Sign-off and flat timing were
not run on the top, because its final stage was not reached.
