=================
Coronet-VLSQ Runs
=================

1 Run table
===========

Every run of synthesis or layout that decided something is listed below,
newest last. Slack is at SS in ``func`` (ps), hold at FF, overflow is the
global router's, and area is the standard-cell area in um2. A dash marks a
figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - sizing-s32
     - 049ef6c
     - vlsq_slice
     - synthesis
     - +4 (estimate)
     - -
     - -
     - -
     - -
     - 14,192
     - `Store queue depth <sizing.rst>`__
   * - sizing-s24
     - 049ef6c
     - vlsq_slice
     - synthesis
     - +13 (estimate)
     - -
     - -
     - -
     - -
     - 12,607
     - `Store queue depth <sizing.rst>`__
   * - sizing-s22
     - 049ef6c
     - vlsq_slice
     - synthesis
     - +3 (estimate)
     - -
     - -
     - -
     - -
     - 12,186
     - `Store queue depth <sizing.rst>`__
   * - sizing-s22
     - 049ef6c
     - coronet_vlsq
     - synthesis
     - -2 (estimate)
     - -
     - -
     - -
     - -
     - 7,094
     - `Store queue depth <sizing.rst>`__
   * - first-top
     - f40e137
     - coronet_vlsq
     - detailed route
     - -5,252 (placed)
     - -7,974,033
     - -1
     - -
     - 235
     - -
     - `Ring and scan paths in the flow <flow_constraints.rst>`__
   * - slice-s22
     - after f40e137
     - vlsq_slice
     - detailed route
     - -6.3
     - -6.3
     - +8.5
     - 0
     - 0
     - 11,860
     - `Slice layout at S = 22 <slice_layout.rst>`__
   * - top-s22-a
     - after f40e137
     - coronet_vlsq
     - detailed route, stopped
     - -260.7 (global route)
     - -68,035
     - +1.0
     - 0
     - 149 (pass 8)
     - -
     - `Top layout at S = 22 <top_layout.rst>`__
   * - top-s22-b
     - after f40e137
     - coronet_vlsq
     - detailed route
     - -174.3
     - -27,239
     - -10.7
     - 0
     - 0
     - 10,619
     - `Top layout at S = 22 <top_layout.rst>`__
   * - slice-strip-a
     - after 175c9d2
     - vlsq_slice
     - detailed route
     - -30.2
     - -1,170
     - +0.7
     - -
     - 0
     - -
     - `Slice sign-off at S = 22 <slice_signoff.rst>`__
   * - slice-strip-b
     - after 175c9d2
     - vlsq_slice
     - sign-off
     - +1.3
     - 0
     - +7.8
     - -
     - 0
     - -
     - `Slice sign-off at S = 22 <slice_signoff.rst>`__
   * - top-spine-a
     - after 175c9d2
     - coronet_vlsq
     - detailed route
     - -37.7
     - -5,850
     - +7.6
     - -
     - 0
     - -
     - `Top spine repeaters and scan hold <top_spine.rst>`__
   * - top-spine-b
     - after 175c9d2
     - coronet_vlsq
     - detailed route
     - -183.3
     - -23,524
     - +4.1
     - -
     - 2
     - -
     - `Top spine repeaters and scan hold <top_spine.rst>`__
   * - top-832652e
     - 3360ee5
     - coronet_vlsq
     - detailed route
     - -37.3
     - -2,316
     - +6.4
     - 550 (last report)
     - 0
     - -
     - `Top layout on the restructured RTL <top_restructured.rst>`__
   * - slice-grid-a
     - after cb60061
     - vlsq_slice
     - sign-off (ir, slack, electrical, clocks)
     - +2.7
     - 0
     - +10.6
     - 0
     - 0
     - 11,917
     - `Slice supply grid, SRAM clocks and scan budgets <slice_grid_clock.rst>`__
   * - slice-grid-b
     - after cb60061
     - vlsq_slice
     - sign-off (ir, slack, electrical, clocks)
     - +4.9
     - 0
     - +10.4
     - 0
     - 0
     - 11,902
     - `Slice supply grid, SRAM clocks and scan budgets <slice_grid_clock.rst>`__
   * - top-base
     - after cb60061
     - coronet_vlsq
     - clock tree, stopped
     - -292.8 (tree)
     - -
     - -
     - -
     - -
     - -
     - `Top timing closure at placement <top_closure.rst>`__
   * - top-close-a
     - after cb60061
     - coronet_vlsq
     - detailed route, stopped
     - -168.3 (global route)
     - -
     - -
     - 4,018
     - 36 (stopped)
     - -
     - `Top timing closure at placement <top_closure.rst>`__
   * - top-close-b
     - after cb60061
     - coronet_vlsq
     - clock tree, dropped
     - -85.5 (placed)
     - -
     - -
     - -
     - -
     - -
     - `Top timing closure at placement <top_closure.rst>`__
   * - top-close-c
     - after cb60061
     - coronet_vlsq
     - global route, failed
     - -95.6 (tree)
     - -
     - -
     - 12,618
     - -
     - -
     - `Top timing closure at placement <top_closure.rst>`__
   * - top-close-d
     - after cb60061
     - coronet_vlsq
     - final
     - +3.8
     - 0
     - +4.5
     - 385
     - 0
     - -
     - `Top timing closure at placement <top_closure.rst>`__
   * - slice-final
     - 006523e
     - vlsq_slice
     - final, whole sign-off
     - +0.4 (sign-off +14.2)
     - 0
     - +7.1 (sign-off +2.7)
     - -
     - 0
     - 11,840
     - `First full pass on the frozen RTL <final_pass.rst>`__
   * - top-final-a
     - b0b2154
     - coronet_vlsq
     - final
     - -2.5
     - -12
     - +10.0
     - -
     - 0
     - -
     - `First full pass on the frozen RTL <final_pass.rst>`__
   * - top-final-b
     - 78a20e4
     - coronet_vlsq
     - final
     - -11.4
     - -90
     - +10.2
     - -
     - 0
     - -
     - `First full pass on the frozen RTL <final_pass.rst>`__
   * - top-final-c
     - 21a14bc
     - coronet_vlsq
     - final
     - -25.0
     - -1,043
     - +10.0
     - -
     - 0
     - -
     - `First full pass on the frozen RTL <final_pass.rst>`__
   * - top-eco-dev
     - 21a14bc
     - coronet_vlsq
     - ECO
     - +6.0
     - 0
     - +10.0
     - -
     - 0
     - -
     - `Setup ECO on the routed top <top_eco.rst>`__
   * - top-fix-a
     - d5c60e9
     - coronet_vlsq
     - ECO
     - +5.3 (routed -20.1)
     - 0
     - +11.2
     - -
     - 0
     - -
     - `Top sign-off misses after the freeze <top_signoff_fixes.rst>`__
   * - top-fix-b
     - 57e37c9
     - coronet_vlsq
     - ECO
     - +7.7 (routed -7.9)
     - 0
     - +10.1
     - -
     - 0
     - -
     - `Top sign-off misses after the freeze <top_signoff_fixes.rst>`__
   * - top-fix-c
     - 54c5c9c
     - coronet_vlsq
     - ECO, sign-off
     - +2.9 (routed -5.0)
     - 0
     - +11.2
     - -
     - 0
     - -
     - `Top sign-off misses after the freeze <top_signoff_fixes.rst>`__
   * - slice-signoff-a
     - 603540c
     - vlsq_slice
     - sign-off
     - +14.2
     - 0
     - +6.7
     - -
     - 0
     - -
     - `Top sign-off misses after the freeze <top_signoff_fixes.rst>`__
   * - slice-signoff-b
     - 57e37c9
     - vlsq_slice
     - sign-off
     - +14.2
     - 0
     - +6.7
     - -
     - 0
     - -
     - `Top sign-off misses after the freeze <top_signoff_fixes.rst>`__
   * - lat-synth
     - 5e999f9
     - vlsq_slice
     - synthesis
     - +1 (estimate)
     - -
     - -
     - -
     - -
     - 12,009
     - `Load round trip after RTL freeze <load_latency.rst>`__
   * - lat-synth
     - 5e999f9
     - coronet_vlsq
     - synthesis
     - +44 (estimate)
     - -
     - -
     - -
     - -
     - 8,559
     - `Load round trip after RTL freeze <load_latency.rst>`__
   * - top-drc-a
     - a3a67f1
     - coronet_vlsq
     - design rule check
     - -
     - -
     - -
     - -
     - 994 (M4.W.3)
     - -
     - `Top design rule check <top_drc.rst>`__
   * - top-ir-a to j
     - 54c5c9c, d2d2cdf
     - coronet_vlsq
     - static drop
     - -
     - -
     - -
     - -
     - -
     - -
     - `Top static drop with the slice spread <top_supply_spread.rst>`__
   * - slice-outline-a
     - d6760d8
     - vlsq_slice
     - detailed route
     - +3.0
     - 0
     - +4.4
     - -
     - 0
     - -
     - `Layouts on the new outline and the new RTL <outline_layout.rst>`__
   * - top-outline-a
     - before d2d2cdf
     - coronet_vlsq
     - ECO
     - -18.2 (routed -26.4)
     - -75.3
     - +10.0
     - -
     - 0
     - -
     - `Layouts on the new outline and the new RTL <outline_layout.rst>`__
   * - top-outline-b
     - before d2d2cdf
     - coronet_vlsq
     - ECO
     - +4.1 (routed -21.5)
     - 0
     - +11.3
     - -
     - 0
     - -
     - `Layouts on the new outline and the new RTL <outline_layout.rst>`__
   * - top-outline-c
     - before d2d2cdf
     - coronet_vlsq
     - ECO, stopped
     - routed -32.6
     - -896.9
     - +4.0
     - -
     - 449 (ECO)
     - -
     - `Layouts on the new outline and the new RTL <outline_layout.rst>`__
   * - top-outline-d
     - d2d2cdf, frozen RTL
     - coronet_vlsq
     - ECO
     - +10.1 (routed +2.8)
     - 0
     - +11.9
     - -
     - 0
     - -
     - `Layouts on the new outline and the new RTL <outline_layout.rst>`__
   * - slice-lat-a
     - f90b0c3
     - vlsq_slice
     - detailed route
     - +3.2
     - 0
     - +9.8
     - -
     - 0
     - -
     - `Layouts on the new outline and the new RTL <outline_layout.rst>`__
   * - top-lat-a
     - f90b0c3
     - coronet_vlsq
     - ECO
     - +10.1 (routed -11.4)
     - 0
     - +9.7
     - -
     - 0
     - -
     - `Layouts on the new outline and the new RTL <outline_layout.rst>`__
   * - order-synth
     - 9b0c5a0
     - vlsq_slice
     - synthesis
     - +3 (estimate)
     - -
     - -
     - -
     - -
     - 12,140
     - `Load report and output order <load_order.rst>`__
   * - order-synth
     - 5e46790
     - coronet_vlsq
     - synthesis
     - +44 (estimate)
     - -
     - -
     - -
     - -
     - 8,650
     - `Load report and output order <load_order.rst>`__
   * - slice-signoff-c
     - f90b0c3
     - vlsq_slice
     - sign-off
     - +2.7
     - 0
     - +9.8
     - -
     - 0
     - 11,594
     - `Layouts on the new outline and the new RTL <outline_layout.rst>`__
   * - top-signoff-a
     - f90b0c3
     - coronet_vlsq
     - sign-off, no drc
     - +18.9
     - 0
     - +11.1
     - -
     - 0
     - 11,205
     - `Layouts on the new outline and the new RTL <outline_layout.rst>`__
   * - top-drc-b
     - f90b0c3
     - coronet_vlsq
     - design rule check
     - -
     - -
     - -
     - -
     - 1,343 (M4.W.3)
     - -
     - `Top design rule check <top_drc.rst>`__
   * - top-cross-a
     - ce31b1a
     - coronet_vlsq
     - crossings
     - -
     - -
     - -
     - -
     - -
     - -
     - `Layouts on the new outline and the new RTL <outline_layout.rst>`__
   * - slice-signoff-d
     - ce31b1a
     - vlsq_slice
     - sign-off, recorded
     - +2.7
     - 0
     - +9.8
     - -
     - 0
     - 11,594
     - `Layouts on the new outline and the new RTL <outline_layout.rst>`__
   * - pass-order-synth
     - 25f9f53
     - vlsq_slice
     - synthesis
     - +6 (estimate)
     - -
     - -
     - -
     - -
     - 12,123
     - `Load report and output order <load_order.rst>`__
   * - slice-outline-b
     - 4d67bda
     - vlsq_slice
     - routed
     - +7.1
     - 0
     - +8.8
     - -
     - 0
     - 11,796
     - `Top clock at both corners and slice port paths <clock_balance.rst>`__
   * - slice-signoff-e
     - 4d67bda
     - vlsq_slice
     - sign-off, stopped
     - pass
     - 0
     - pass
     - -
     - 0
     - 11,796
     - `Top clock at both corners and slice port paths <clock_balance.rst>`__
   * - slice-order-a
     - 799c509
     - vlsq_slice
     - routed
     - +5.3
     - 0
     - +6.5
     - -
     - -
     - -
     - `Top clock at both corners and slice port paths <clock_balance.rst>`__
   * - top-clock-b
     - 4d67bda
     - coronet_vlsq
     - ECO
     - -96.0 (routed -168.2)
     - -
     - -7.0
     - -
     - 0
     - -
     - `Top clock at both corners and slice port paths <clock_balance.rst>`__
   * - top-clock-c
     - 4d67bda
     - coronet_vlsq
     - ECO
     - +13.4 (routed -20.0)
     - 0
     - -4.3
     - -
     - 0
     - -
     - `Top clock at both corners and slice port paths <clock_balance.rst>`__
   * - top-part-a
     - 4d67bda
     - coronet_vlsq
     - sign-off groups
     - pass
     - 0
     - -1.5
     - -
     - -
     - -
     - `Top clock at both corners and slice port paths <clock_balance.rst>`__
   * - top-clock-d
     - 4d67bda
     - coronet_vlsq
     - ECO
     - -100.3 (routed -243.3)
     - -
     - +11.6
     - -
     - 0
     - -
     - `Top clock at both corners and slice port paths <clock_balance.rst>`__
   * - top-clock-e
     - 28093eb
     - coronet_vlsq
     - ECO
     - +10.0 (routed -2.5)
     - 0
     - +3.5
     - -
     - 0
     - -
     - `Top clock at both corners and slice port paths <clock_balance.rst>`__
   * - top-part-b
     - 28093eb
     - coronet_vlsq
     - sign-off groups
     - pass
     - 0
     - -3.2
     - -
     - -
     - -
     - `Top clock at both corners and slice port paths <clock_balance.rst>`__
   * - top-ir-b
     - 28093eb
     - coronet_vlsq
     - drop
     - -
     - -
     - -
     - -
     - -
     - -
     - `Top clock at both corners and slice port paths <clock_balance.rst>`__
   * - top-clock-f
     - 28093eb
     - coronet_vlsq
     - ECO
     - +10.0 (routed -2.5)
     - 0
     - +11.6
     - -
     - 0
     - -
     - `Top clock at both corners and slice port paths <clock_balance.rst>`__
   * - top-clock-g
     - 4b03c9b
     - coronet_vlsq
     - ECO
     - +11.9
     - 0
     - +11.5
     - -
     - 0
     - -
     - `Top clock at both corners and slice port paths <clock_balance.rst>`__
   * - top-part-c
     - 4b03c9b
     - coronet_vlsq
     - sign-off groups
     - pass
     - 0
     - pass
     - -
     - -
     - -
     - `Top clock at both corners and slice port paths <clock_balance.rst>`__
   * - top-clock-i
     - 8301c64
     - coronet_vlsq
     - ECO
     - +12.9
     - 0
     - +11.4
     - -
     - 0
     - -
     - `Top clock at both corners and slice port paths <clock_balance.rst>`__
   * - top-clock-j
     - d8e79d7
     - coronet_vlsq
     - ECO
     - +16.5
     - 0
     - +11.5
     - -
     - 0
     - -
     - `Top clock at both corners and slice port paths <clock_balance.rst>`__
   * - slice-rel-a
     - e3af311
     - vlsq_slice
     - routed (clean build)
     - +5.3
     - 0
     - +6.5
     - -
     - 0
     - 11,715
     - `Release 1.0 sign-off <release.rst>`__
   * - top-rel-a
     - e3af311
     - coronet_vlsq
     - ECO (clean build)
     - +12.9
     - 0
     - +11.4
     - -
     - 0
     - 11,126
     - `Release 1.0 sign-off <release.rst>`__
   * - rec-slice
     - e3af311
     - vlsq_slice
     - sign-off groups, recorded
     - +5.4
     - 0
     - +6.8
     - -
     - -
     - 11,715
     - `Release 1.0 sign-off <release.rst>`__
   * - rec-top
     - e3af311
     - coronet_vlsq
     - sign-off groups, recorded
     - +23.4
     - 0
     - +9.8
     - -
     - -
     - 11,027
     - `Release 1.0 sign-off <release.rst>`__
   * - top-drc-c
     - e3af311
     - coronet_vlsq
     - design rule check
     - -
     - -
     - -
     - -
     - 2,955 (M4.W.3)
     - -
     - `Release 1.0 sign-off <release.rst>`__
   * - slice-release-a
     - bb55daf
     - vlsq_slice
     - sign-off, release
     - +5.4
     - 0
     - +6.8
     - -
     - 0
     - 11,715
     - `Release 1.0 sign-off <release.rst>`__
   * - top-release-a
     - bb55daf
     - coronet_vlsq
     - sign-off, release
     - +15.2
     - 0
     - +5.4
     - -
     - 2,881 (M4.W.3)
     - 11,126
     - `Release 1.0 sign-off <release.rst>`__
   * - top-part-j
     - d8e79d7
     - coronet_vlsq
     - sign-off groups
     - +19.5
     - 0
     - +6.4
     - -
     - -
     - -
     - `Release 1.0 sign-off <release.rst>`__
   * - slice-rel-b
     - 7bf0727
     - vlsq_slice
     - layout, clean build
     - +5.3
     - 0
     - +6.5
     - -
     - 0
     - 11,715
     - `Release 1.0 sign-off <release.rst>`__
   * - top-rel-b
     - 7bf0727
     - coronet_vlsq
     - layout, clean build
     - +16.5 (ECO)
     - 0
     - +11.5 (ECO)
     - -
     - 0
     - 11,141
     - `Release 1.0 sign-off <release.rst>`__
   * - slice-release-b
     - 7bf0727
     - vlsq_slice
     - sign-off, release
     - +5.4
     - 0
     - +6.8
     - -
     - 0
     - 11,715
     - `Release 1.0 sign-off <release.rst>`__
   * - top-release-b
     - 7bf0727
     - coronet_vlsq
     - sign-off, release
     - +19.5
     - 0
     - +6.4
     - -
     - 2,881 (M4.W.3)
     - 11,141
     - `Release 1.0 sign-off <release.rst>`__
   * - rec-top-b
     - 7bf0727
     - coronet_vlsq
     - power group, recorded
     - -
     - -
     - -
     - -
     - -
     - -
     - `Release 1.0 sign-off <release.rst>`__
   * - top-release-c
     - d16bdf0
     - coronet_vlsq
     - sign-off, release
     - +19.5
     - 0
     - +6.4
     - -
     - 2,881 (M4.W.3)
     - 11,141
     - `Release 1.0 sign-off <release.rst>`__
   * - eco-test-a
     - 9910d38
     - coronet_vlsq_eco
     - frozen, equivalence (1.0 base)
     - -
     - -
     - -
     - -
     - -
     - -
     - `Release 1.2: ECO of the index-beat hold limit <eco_index_hold.rst>`__
   * - slice-lay-11
     - 9e586de
     - vlsq_slice
     - routed, kit-cell collars
     - +17.2
     - 0
     - +2.2
     - -
     - 0
     - 11,793
     - `Release 1.1: memory paths and kit-cell collars <memory_paths.rst>`__
   * - top-lay-11a
     - 9e586de
     - coronet_vlsq
     - ECO, first top on the new slice
     - +12.6
     - 0
     - +11.6
     - -
     - 0
     - -
     - `Release 1.1: memory paths and kit-cell collars <memory_paths.rst>`__
   * - flat-base
     - 9e586de
     - both
     - flat timing (own check)
     - -7.4
     - -
     - +9.5
     - -
     - -
     - -
     - `Release 1.1: memory paths and kit-cell collars <memory_paths.rst>`__
   * - eco-test-b
     - ec258d3
     - coronet_vlsq_eco
     - frozen, equivalence
     - -
     - -
     - -
     - -
     - -
     - -
     - `Release 1.2: ECO of the index-beat hold limit <eco_index_hold.rst>`__
   * - eco-test-c
     - e022450
     - coronet_vlsq_eco
     - frozen
     - -
     - -
     - -
     - -
     - -
     - -
     - `Release 1.2: ECO of the index-beat hold limit <eco_index_hold.rst>`__
   * - slice-rec-11
     - a2a0f48
     - vlsq_slice
     - sign-off, recorded
     - +24.2
     - 0
     - +2.0
     - -
     - 0
     - 11,793
     - `Release 1.1: memory paths and kit-cell collars <memory_paths.rst>`__
   * - top-lay-11
     - f62600b
     - coronet_vlsq
     - ECO, inputs at 35 ps
     - +18.2
     - 0
     - +11.6
     - -
     - 0
     - 11,198
     - `Release 1.1: memory paths and kit-cell collars <memory_paths.rst>`__
   * - eco-lay-12
     - f62600b
     - coronet_vlsq_eco
     - functional ECO
     - +17.8
     - 0
     - +11.6
     - -
     - 0
     - -
     - `Release 1.2: ECO of the index-beat hold limit <eco_index_hold.rst>`__
   * - slice-eco-rec
     - 9732106
     - vlsq_slice_eco
     - sign-off, recorded
     - +24.2
     - 0
     - +2.0
     - -
     - 0
     - 11,793
     - `Release 1.2: ECO of the index-beat hold limit <eco_index_hold.rst>`__
   * - top-rec-11
     - f62600b
     - coronet_vlsq
     - sign-off, recorded
     - +28.6
     - 0
     - +4.9
     - -
     - 2,955 (M4.W.3)
     - 11,198
     - `Release 1.1: memory paths and kit-cell collars <memory_paths.rst>`__
   * - flat-base2
     - f62600b
     - both
     - flat timing (own check)
     - +7.3
     - -
     - +9.5
     - -
     - -
     - -
     - `Release 1.1: memory paths and kit-cell collars <memory_paths.rst>`__
   * - clean-11
     - 1359eef
     - both
     - layouts from a clean clone
     - -
     - -
     - -
     - -
     - -
     - -
     - `Release 1.2: ECO of the index-beat hold limit <eco_index_hold.rst>`__
   * - top-eco-rec-a
     - f62600b
     - coronet_vlsq_eco
     - sign-off, recorded; stopped by the memory limit in drc
     - -
     - -
     - -
     - -
     - -
     - -
     - `Release 1.2: ECO of the index-beat hold limit <eco_index_hold.rst>`__
   * - checks-12
     - f62600b
     - both
     - own checks on the slice and the patched top
     - +6.2 (flat)
     - -
     - +9.5 (flat)
     - -
     - -
     - -
     - `Release 1.2: ECO of the index-beat hold limit <eco_index_hold.rst>`__
   * - handoff-12
     - f62600b
     - both
     - hand-off views, the top's from the patched layout
     - -
     - -
     - -
     - -
     - -
     - -
     - `Release 1.2: ECO of the index-beat hold limit <eco_index_hold.rst>`__
   * - handoff-base-11
     - f62600b
     - coronet_vlsq
     - hand-off views of the unpatched top, for comparison
     - -
     - -
     - -
     - -
     - -
     - -
     - `Release 1.2: ECO of the index-beat hold limit <eco_index_hold.rst>`__
   * - top-release-11
     - 1aea792
     - coronet_vlsq
     - sign-off, release; stopped unfinished
     - -
     - -
     - -
     - -
     - -
     - -
     - `Release 1.1: memory paths and kit-cell collars <memory_paths.rst>`__
   * - slice-release-11
     - 1aea792
     - vlsq_slice
     - sign-off, release
     - +24.2
     - 0
     - +2.0
     - -
     - 0
     - 11,793
     - `Release 1.1: memory paths and kit-cell collars <memory_paths.rst>`__
   * - slice-eco-release
     - 1aea792
     - vlsq_slice_eco
     - sign-off, release
     - +24.2
     - 0
     - +2.0
     - -
     - 0
     - 11,793
     - `Release 1.2: ECO of the index-beat hold limit <eco_index_hold.rst>`__
   * - top-eco-rec
     - 38c24dc
     - coronet_vlsq_eco
     - sign-off, recorded
     - +28.3
     - 0
     - +5.9
     - -
     - 2,955 (M4.W.3)
     - -
     - `Release 1.2: ECO of the index-beat hold limit <eco_index_hold.rst>`__
   * - top-levels-11
     - 1aea792
     - coronet_vlsq
     - sign-off, check of the slice's run
     - -
     - -
     - -
     - -
     - -
     - -
     - `Release 1.1: memory paths and kit-cell collars <memory_paths.rst>`__

   * - drc-retry-13
     - 4d4e352
     - coronet_vlsq
     - sign-off, design rule check alone, before the index-beat hold change
     - -
     - -
     - -
     - -
     - 3,031 (M4.W.3)
     - -
     - `Release 1.3: BIST crossings, index-beat hold and design checks <port_defects.rst>`__
   * - slice-lay-13
     - cb7880f
     - vlsq_slice
     - layout, stages kept (same netlist)
     - +17.2
     - 0
     - +2.2
     - 0
     - 0
     - 11,793
     - `Release 1.3: BIST crossings, index-beat hold and design checks <port_defects.rst>`__
   * - top-lay-13
     - cb7880f
     - coronet_vlsq
     - layout to GDS with the timing ECO stage
     - +28.9
     - 0
     - +11.0
     - 0
     - 0
     - 11,151
     - `Release 1.3: BIST crossings, index-beat hold and design checks <port_defects.rst>`__
   * - slice-rec-13
     - f7a35b3, cebde7a
     - vlsq_slice
     - sign-off, recorded, in two runs (slice-rec-13a and b)
     - +24.2
     - 0
     - +2.0
     - -
     - 0
     - 11,793
     - `Release 1.3: BIST crossings, index-beat hold and design checks <port_defects.rst>`__
   * - top-rec-13
     - f7a35b3, cebde7a
     - coronet_vlsq
     - sign-off, recorded, in two runs (top-rec-13a and b)
     - +33.8
     - 0
     - +11.3
     - -
     - 3,031 (M4.W.3)
     - 11,151
     - `Release 1.3: BIST crossings, index-beat hold and design checks <port_defects.rst>`__
   * - checks-13
     - 18f9372
     - both
     - own checks
     - +22.5 (flat)
     - -
     - +9.5 (flat)
     - -
     - -
     - -
     - `Release 1.3: BIST crossings, index-beat hold and design checks <port_defects.rst>`__
   * - handoff-13
     - 67374b7
     - both
     - hand-off views
     - -
     - -
     - -
     - -
     - -
     - -
     - `Release 1.3: BIST crossings, index-beat hold and design checks <port_defects.rst>`__
   * - slice-release-13
     - 67374b7
     - vlsq_slice
     - sign-off, release; SIGNOFF PASS
     - +24.2
     - 0
     - +2.0
     - -
     - 0
     - 11,793
     - `Release 1.3: BIST crossings, index-beat hold and design checks <port_defects.rst>`__
   * - top-power-13
     - 3429d59
     - coronet_vlsq
     - sign-off, power and levels recorded after slice-release-13
     - -
     - -
     - -
     - -
     - -
     - -
     - `Release 1.3: BIST crossings, index-beat hold and design checks <port_defects.rst>`__
   * - ci-13
     - 9f794d5
     - both
     - CI on a clean clone (15 steps pass), same DEF files
     - +28.9 (flow)
     - 0
     - +11.0 (flow)
     - 0
     - 0
     - -
     - `Release 1.3: BIST crossings, index-beat hold and design checks <port_defects.rst>`__
   * - top-release-13
     - 3429d59
     - coronet_vlsq
     - sign-off, release; fails on the listed drc tool row alone
     - +33.8
     - 0
     - +11.3
     - -
     - 3,031 (M4.W.3)
     - 11,151
     - `Release 1.3: BIST crossings, index-beat hold and design checks <port_defects.rst>`__
   * - release-12-clean
     - f05a5b5
     - both
     - make signoff with the release bars from a clean clone; stopped after its slice run was killed by the memory limit
     - -
     - -
     - -
     - -
     - -
     - -
     - `Release 1.3: BIST crossings, index-beat hold and design checks <port_defects.rst>`__
   * - sweep-14
     - 7cab35c, 672ae2c
     - coronet_vlsq
     - switch sweep of 32-bit gather streams in a scratch copy of the bench, not kept (106 trials each)
     - -
     - -
     - -
     - -
     - -
     - -
     - `Release 1.4: 32-bit gather streams after other streams <gather_switch.rst>`__
   * - top-lay-14
     - 672ae2c
     - coronet_vlsq
     - layout to GDS with the timing ECO stage
     - +20.6
     - 0
     - +4.1
     - 0
     - 0
     - -
     - `Release 1.4: 32-bit gather streams after other streams <gather_switch.rst>`__
   * - ci-14
     - c954bab
     - both
     - CI on a clean clone (15 steps pass), same DEF files
     - +20.6 (flow)
     - 0
     - +4.1 (flow)
     - 0
     - 0
     - -
     - `Release 1.4: 32-bit gather streams after other streams <gather_switch.rst>`__
   * - top-slack-14
     - 672ae2c
     - coronet_vlsq
     - sign-off slack and electrical groups
     - +18.9
     - 0
     - +5.3
     - -
     - -
     - -
     - `Release 1.4: 32-bit gather streams after other streams <gather_switch.rst>`__
   * - top-rec-14
     - c954bab
     - coronet_vlsq
     - sign-off, recorded, every group but drc and levels
     - +18.9
     - 0
     - +5.3
     - -
     - -
     - 11,232
     - `Release 1.4: 32-bit gather streams after other streams <gather_switch.rst>`__
   * - checks-14
     - c954bab
     - both
     - own checks on top-lay-14; flat hold fails
     - +23.5 (flat)
     - -
     - -0.8 (flat)
     - -
     - -
     - -
     - `Release 1.4: 32-bit gather streams after other streams <gather_switch.rst>`__
   * - slice-release-14
     - a3ae06c
     - vlsq_slice
     - sign-off, release; fails record alone (4 new bench figures not yet recorded)
     - +24.2
     - 0
     - +2.0
     - -
     - 0
     - 11,793
     - `Release 1.4: 32-bit gather streams after other streams <gather_switch.rst>`__
   * - slice-rec-14
     - a3ae06c
     - vlsq_slice
     - sign-off, bench figures recorded
     - -
     - -
     - -
     - -
     - -
     - -
     - `Release 1.4: 32-bit gather streams after other streams <gather_switch.rst>`__
   * - top-lay-14b
     - 3373168
     - coronet_vlsq
     - timing ECO stage again with the input hold step
     - +20.6
     - 0
     - +11.7
     - 0
     - 0
     - -
     - `Release 1.4: 32-bit gather streams after other streams <gather_switch.rst>`__
   * - top-slack-14b
     - 3373168
     - coronet_vlsq
     - sign-off slack and electrical groups
     - +19.0
     - 0
     - +11.5
     - -
     - -
     - -
     - `Release 1.4: 32-bit gather streams after other streams <gather_switch.rst>`__
   * - checks-14b
     - 3373168
     - both
     - flat timing on top-lay-14b
     - +23.6 (flat)
     - -
     - +6.8 (flat)
     - -
     - -
     - -
     - `Release 1.4: 32-bit gather streams after other streams <gather_switch.rst>`__
   * - handoff-14b
     - 3373168
     - both
     - hand-off views; HANDOFF PASS both
     - -
     - -
     - -
     - -
     - -
     - -
     - `Release 1.4: 32-bit gather streams after other streams <gather_switch.rst>`__
   * - ci-14b
     - 3373168
     - both
     - CI on a clean clone (15 steps pass), same DEF files
     - +20.6 (flow)
     - 0
     - +11.7 (flow)
     - 0
     - 0
     - -
     - `Release 1.4: 32-bit gather streams after other streams <gather_switch.rst>`__
   * - slice-release-14b
     - a3ae06c
     - vlsq_slice
     - sign-off, release; SIGNOFF PASS
     - +24.2
     - 0
     - +2.0
     - -
     - 0
     - 11,793
     - `Release 1.4: 32-bit gather streams after other streams <gather_switch.rst>`__
   * - top-release-14
     - 3373168
     - coronet_vlsq
     - sign-off, release; fails the listed drc tool row and levels (slice run then stale)
     - +19.0
     - 0
     - +11.5
     - -
     - 2,881 (M4.W.3)
     - 11,232
     - `Release 1.4: 32-bit gather streams after other streams <gather_switch.rst>`__
   * - top-levels-14
     - 3373168
     - coronet_vlsq
     - sign-off levels group with slice-release-14b; passes
     - -
     - -
     - -
     - -
     - -
     - -
     - `Release 1.4: 32-bit gather streams after other streams <gather_switch.rst>`__
   * - checks-14c
     - 3373168
     - both
     - own checks; all pass
     - +23.6 (flat)
     - -
     - +6.8 (flat)
     - -
     - -
     - -
     - `Release 1.4: 32-bit gather streams after other streams <gather_switch.rst>`__
   * - top-power-14
     - 3373168
     - coronet_vlsq
     - sign-off power group with slice-release-14b
     - -
     - -
     - -
     - -
     - -
     - -
     - `Release 1.4: 32-bit gather streams after other streams <gather_switch.rst>`__
   * - slice-lay-15
     - c748115
     - vlsq_slice
     - layout with sts_idx_count
     - +13.4
     - 0
     - +3.9
     - 17
     - 0
     - -
     - `Release 1.5: index-beat hold from the slices' held counts <index_hold.rst>`__
   * - top-lay-15
     - c748115
     - coronet_vlsq
     - layout and timing ECO stage
     - +37.0
     - 0
     - +10.7
     - 30
     - 0
     - -
     - `Release 1.5: index-beat hold from the slices' held counts <index_hold.rst>`__
   * - slice-slack-15
     - c748115
     - vlsq_slice
     - sign-off slack and electrical on slice-lay-15; pass
     - +14.9
     - 0
     - +4.9
     - -
     - -
     - -
     - `Release 1.5: index-beat hold from the slices' held counts <index_hold.rst>`__
   * - top-slack-15
     - c748115
     - coronet_vlsq
     - sign-off slack and electrical on top-lay-15; pass
     - +38.8
     - 0
     - +8.6
     - -
     - -
     - -
     - `Release 1.5: index-beat hold from the slices' held counts <index_hold.rst>`__
   * - checks-15
     - c748115
     - both
     - own checks on the outputs of slice-release-15 and top-rec-15; slice budgets fail (scan_in), ir-share cannot run without the top's ir group, all others pass
     - +28.4 (flat)
     - -
     - +8.4 (flat)
     - -
     - -
     - -
     - `Release 1.5: index-beat hold from the slices' held counts <index_hold.rst>`__
   * - slice-rec-15
     - 41ed8ea
     - vlsq_slice
     - sign-off, partial, --record
     - +14.9
     - 0
     - +4.9
     - -
     - -
     - 11,844
     - `Release 1.5: index-beat hold from the slices' held counts <index_hold.rst>`__
   * - top-rec-15
     - 41ed8ea
     - coronet_vlsq
     - sign-off, partial, --record
     - +38.8
     - 0
     - +8.6
     - -
     - -
     - 11,236
     - `Release 1.5: index-beat hold from the slices' held counts <index_hold.rst>`__
   * - ci-15
     - f734a6e
     - both
     - CI on a clean clone (15 steps pass, xsim-open open), same DEF files
     - +37.0 (flow)
     - 0
     - +10.7 (flow)
     - -
     - 0
     - -
     - `Release 1.5: index-beat hold from the slices' held counts <index_hold.rst>`__
   * - handoff-15
     - c748115
     - both
     - hand-off views; HANDOFF PASS both
     - -
     - -
     - -
     - -
     - -
     - -
     - `Release 1.5: index-beat hold from the slices' held counts <index_hold.rst>`__
   * - slice-release-15
     - 41ed8ea
     - vlsq_slice
     - sign-off, release; SIGNOFF PASS
     - +14.9
     - 0
     - +4.9
     - -
     - 0
     - 11,844
     - `Release 1.5: index-beat hold from the slices' held counts <index_hold.rst>`__
   * - top-release-15
     - 41ed8ea
     - coronet_vlsq
     - sign-off, release; fails the listed drc tool row, and levels and the power record (slice run not yet ended)
     - +38.8
     - 0
     - +8.6
     - -
     - 2,881 (M4.W.3)
     - 11,236
     - `Release 1.5: index-beat hold from the slices' held counts <index_hold.rst>`__
   * - top-levels-15
     - 41ed8ea
     - coronet_vlsq
     - sign-off levels, power and record with slice-release-15; both pass, 381.6 mW
     - -
     - -
     - -
     - -
     - -
     - -
     - `Release 1.5: index-beat hold from the slices' held counts <index_hold.rst>`__
   * - checks-15b
     - c748115
     - both
     - own checks; slice budgets open (scan_in of u_slice1 and u_slice2), all others pass
     - +28.4 (flat)
     - -
     - +8.4 (flat)
     - -
     - -
     - -
     - `Release 1.5: index-beat hold from the slices' held counts <index_hold.rst>`__
