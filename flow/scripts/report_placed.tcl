# ==============================================================================
# report_placed.tcl : slack of a placed layout at the named corners
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/kit_libs.tcl

# Setup is judged at SS alone, hold at SS and FF together
set corners $::env(TIMING_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib [kit_libs [dict get {slow SS fast FF} $corner]] {
    read_liberty -corner $corner $lib
  }
  foreach lib $::env(EXTRA_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

# Slack in ps; the timer gives seconds
set check [expr { [llength $corners] == 1 ? "max" : "min" }]
set label [expr { $check eq "max" ? "setup" : "hold" }]
set report [open $::env(OUT_RPT) w]
puts $report [format "%-6s WNS %10.1f ps  (%s)" $label [expr { [sta::worst_slack_cmd $check] * 1e12 }] $corners]
puts $report [format "%-6s TNS %10.1f ps  (%s)" $label [expr { [sta::total_negative_slack_cmd $check] * 1e12 }] $corners]
close $report

report_checks -path_delay $check -group_path_count 3 -digits 1 > [file rootname $::env(OUT_RPT)]_paths.rpt
report_checks -path_delay $check -group_path_count 40 -format end -digits 1 >> [file rootname $::env(OUT_RPT)]_paths.rpt
