# ==============================================================================
# report_timing.tcl : slack of one layout stage at one corner
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/kit_libs.tcl

# One corner a session, because the port delays' reference pin takes its
# latency from every corner loaded
set corner $::env(TIMING_CORNER)
foreach lib [kit_libs [dict get {slow SS fast FF} $corner]] {
  read_liberty $lib
}
foreach lib $::env(EXTRA_LIBS_[string toupper $corner]) {
  read_liberty $lib
}

read_db $::env(IN_DB)

# Before the tree the clocks are ideal. From the tree on, the port delays
# count from the built tree, so the constraints are read after the wires,
# as sign-off reads them
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/setRC.tcl
if { $::env(STAGE) in {routed eco} } {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
if { $::env(STAGE) ne "placed" } {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if { $::env(STAGE) ne "placed" } {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

# Slack in ps; the timer gives seconds
set check $::env(TIMING_CHECK)
set label [dict get {max setup min hold} $check]
set report [open $::env(OUT_RPT) w]
puts $report [format "%-6s WNS %10.1f ps  (%s, %s)" $label [expr { [sta::worst_slack_cmd $check] * 1e12 }] $::env(STAGE) $corner]
puts $report [format "%-6s TNS %10.1f ps  (%s, %s)" $label [expr { [sta::total_negative_slack_cmd $check] * 1e12 }] $::env(STAGE) $corner]
close $report

report_checks -path_delay $check -group_path_count 3 -digits 1 > [file rootname $::env(OUT_RPT)]_paths.rpt
report_checks -path_delay $check -group_path_count 40 -format end -digits 1 >> [file rootname $::env(OUT_RPT)]_paths.rpt
