# ==============================================================================
# flat_timing.tcl : top and slices timed flat, one mode and corner
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/kit_libs.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# ------------------------------------------------------------------------------
# Netlists and wires
# ------------------------------------------------------------------------------

foreach lib [kit_libs [dict get {slow SS fast FF} $corner]] {
  read_liberty $lib
}
foreach lib $::env(FLAT_MACRO_LIBS) {
  read_liberty $lib
}

read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design coronet_vlsq

read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The top's constraints of the mode, read after the wires as sign-off does.
# The slices' collar selects are held as in the slice's own constraints,
# which name them from inside the slice.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/coronet_vlsq/$mode.sdc
set_propagated_clock [all_clocks]
foreach slice $slices {
  set selects [get_pins -quiet "$slice/u_sdb.*.select_q*/QN $slice/u_lrb.*.select_q*/QN $slice/u_idx.*.select_q*/QN"]
  switch $mode {
    func  { set_case_analysis 1 $selects }
    mbist { set_case_analysis 0 $selects }
  }
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

set setup [expr { [sta::worst_slack_cmd max] * 1e12 }]
set hold [expr { [sta::worst_slack_cmd min] * 1e12 }]
puts [format "FLAT %-8s %-5s setup %8.1f ps  hold %8.1f ps" $mode $corner $setup $hold]

report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

if { $setup < 0 || $hold < 0 } {
  exit 1
}
