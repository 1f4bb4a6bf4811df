=====================================
Ring and scan paths in the flow
=====================================

The first placement of the top missed by 5.25 ns, and every stage after
it spent repair on paths that are either false or timed at the wrong
clock. The constraints of both levels were mended on that placement
(commit f40e137), so the figures below compare the old and new
constraints on one layout.

1 Ring ports
============

The worst paths ran from ``ring_in_data`` (input delay 5 ns on
``ring_clk``) to ring registers such as ``u_ring_node.ring_out_data[4]``,
which the timer showed as clocked by ``clk``. They were then crossings from
``ring_clk`` to ``clk``, bounded to one core cycle:

.. code-block:: text

   Startpoint: ring_in_data[6] (input port clocked by ring_clk)
   Endpoint: u_ring_node.ring_out_data[4]$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   5000.0 5017.8 ^ input external delay
    841.8  841.8   max_delay
          -5251.9   slack (VIOLATED)

The ring registers are clocked by the test clock mux. Synthesis built the
mux as one AND-OR cell with a consensus term (``clk`` or ``ring_clk``), so
``clk`` reaches the ring registers through that term even while
``test_mode`` holds the mux on ``ring_clk``. Every ring register was
therefore timed on both clocks, and its paths to and from the ring ports
met the one-cycle bound of the crossing. No ``ring_out`` port is fed from
the ``clk`` domain, and the synchronizer inputs met their bound.

In ``func``, ``mbist`` and the flow, ``clk`` is now stopped at the mux
output (``set_sense -stop_propagation``). The mux is found as the one cell
that ``ring_clk`` drives, and the constraints stop with an error if there
is not exactly one. The crossings keep their bound of one core cycle with
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``.

2 Scan enable
=============

In the flow mode ``scan_en`` and the scan ports were timed at 841.75 ps
with a budget of 40% of that period, although they switch only in
``shift`` at 5 ns. The flow mode now gives them the shift budgets (2 ns
outside at the top, 3.66 ns and 3.61 ns at the slice) and bounds them
with ``set_max_delay`` of 5 ns. Their hold checks stay, so the shift paths
still get hold repair.

3 Results
=========

The same placed top was timed at SS with both sets of constraints.

=================================================== ============ ============
Path                                                Before (ps)  After (ps)
=================================================== ============ ============
``ring_in_data`` to ``u_ring_node.ring_out_data[4]`` -5,251.9     +3,881.4
``ring_out_data`` ports                             (on ``clk``) +4,354.7
``scan_en`` to ``u_order_tracker`` SE pins          -990.4       +1,504.5
``scan_en`` to ``u_slice3/scan_en``                 -            +1,787.1
=================================================== ============ ============

On the next placement of the top, with the repair no longer spent on
those paths, the asynchronous ``ring_rst_n`` paths to the reset
synchronizers met their one-cycle bound with 94 ps to spare, where the
first placement had missed it by 304 ps. Early sign-off gave ``SIGNOFF PARTIAL`` at both
levels, with the lock, placement, sdc, constrained and exceptions checks
passed.

4 Open points
=============

The reset synchronizer's output mux is built the same way, so
``ring_rst_n`` still reaches ``u_ring_node.ring_reset_pipe_n`` through its
consensus term, and that path missed its bound by 3.3 ps at placement. It
is false while ``test_mode`` is 0. A synthesis setting or a wrapper cell
that keeps the muxes free of the consensus term would remove both
artefacts. Synthesis itself still cuts the ring ports from ``clk`` with
false paths of its own, which the layout no longer needs.
