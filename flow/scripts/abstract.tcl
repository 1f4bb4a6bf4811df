# ==============================================================================
# abstract.tcl : slice abstract and timing view of one corner
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

source $::env(PROJECT_ROOT)/flow/scripts/kit_libs.tcl

# One corner a session, so that each view keeps its own clock-to-output
foreach lib [kit_libs $corner_tag] {
  read_liberty $lib
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(IN_DB)

# A driving cell on the clock port would count into every arc of the view
set ::sdc_without_drivers 1

# The view carries the routed tree's latency, which the top's hold at the
# slice pins rests on
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/vlsq_slice.lef
}
write_timing_model -library_name vlsq_slice_$corner $::env(OUT_DIR)/vlsq_slice_$corner.lib

# Mean clock arrival at the slice's registers (ps), which the top's clock
# trunk is balanced against
set stream [open $::env(OUT_DIR)/vlsq_slice_$corner.latency w]
puts $stream [format %.1f [mean_clock_arrival clk]]
close $stream
