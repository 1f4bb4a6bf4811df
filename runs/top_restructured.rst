==================================
Top layout on the restructured RTL
==================================

The top's dispatch compare was split into registered halves and its
fanout registers copied (commit 832652e), and synthesis of the top now
aims at 95% of the period. This run is the first layout of that RTL. It
was made by the CI steps in a clean clone of commit 699408f with the
slice-view ordering fix of commit 3360ee5, from an empty build folder.

The figures compare with the last layout of the old RTL as follows
(setup at SS in the flow mode, hold at FF, extracted wires).

=============================== ================== ==================
Item                            top-spine-a        top-832652e
=============================== ================== ==================
Routed setup WNS (ps)           -37.7              -37.3
Routed setup TNS (ps)           -5,850             -2,316
Routed hold WNS (ps)            +7.6               +6.4
Detailed route violations       0                  0
=============================== ================== ==================

The dispatch paths have left the list of failing endpoints. The two worst
are port paths along the spine: ``vrf_ld_ready`` to ``u_slice0`` at the
far west end (-37.3 ps) and ``tcm2_req_addr`` from ``u_slice2``
(-24.3 ps). The first is the path of the plan review's first finding,
whose three budgets (340 ps outside, 150 ps of spine, 100 ps in the slice)
no longer hold on the strip as built: the slice's inside part is 197 ps,
because ``vrf_ld_ready`` also loads the registered head-mux selects.

The placed figure is -748.8 ps, set by the one-cycle bound on the
asynchronous ``ring_rst_n`` before its buffers are built. It meets after
routing (+928.9 ps), so the placed register-to-register figure was not
separated out. The miss is listed in the pending list as
``flow_setup_coronet_vlsq``. Whole sign-off of the top was not run.
