# ==============================================================================
# flat_timing.tcl : top and slices timed flat, one mode and corner
# ==============================================================================

source [file join [file dirname [info script]] timing_libs.tcl]

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set work   $::env(FLAT_WORK)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

if {[catch {

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

read_timing_libs [dict get {slow SS fast FF} $corner] $work
foreach lib $::env(FLAT_MACRO_LIBS) {
  read_liberty $lib
}

# ------------------------------------------------------------------------------
# Netlists and wires
# ------------------------------------------------------------------------------

read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes coronet_vlsq]} {
  error "the two netlists do not link: a cell has no Liberty view"
}
foreach slice $slices {
  if {[get_cells -quiet $slice] eq ""} {
    error "no instance $slice in the top's netlist"
  }
}

read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The top's constraints of the mode, read after the wires as sign-off does
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]

# What the slice's own constraints set inside it: the collar selects, held
# by mode, and the derate of macros that have only a typical view
foreach slice $slices {
  set selects [get_pins -quiet "$slice/u_sdb.*.select_q*/QN $slice/u_lrb.*.select_q*/QN $slice/u_idx.*.select_q*/QN"]
  if {$mode in {func mbist} && [llength $selects] == 0} {
    error "no collar select register found in $slice"
  }
  switch $mode {
    func  { set_case_analysis 1 $selects }
    mbist { set_case_analysis 0 $selects }
  }
}
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late  -cell_delay 1.10 $typical_only

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]

report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1

# A slack this large means that no path was timed at all
foreach {check slack} [list setup $setup hold $hold] {
  if {$slack > 1e6} {
    error "no $check path was timed"
  }
}

# Worst register endpoint of the top's own logic, of each slice, and of the
# scan inputs of both levels, which are timed in every mode
set endpoints [dict create]
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  set region [lindex [split $name /] 0]
  if {[string match */SI $name]} {
    set region scan
  } elseif {$region ni $slices} {
    set region top
  }
  dict lappend endpoints $region $pin
}
foreach region [list top {*}$slices scan] {
  set worst {}
  foreach side {max min} {
    set slack 1e30
    foreach end [sta::find_timing_paths -to [dict get $endpoints $region] -path_delay $side -group_path_count 1] {
      set slack [expr {min($slack, [$end slack] * 1e12)}]
    }
    lappend worst $slack
  }
  puts [format "REGION %-8s %-7s %-5s setup %8.1f ps  hold %8.1f ps" $region $mode $corner {*}$worst]
  report_checks -to [dict get $endpoints $region] -path_delay min_max -fields {slew capacitance} -digits 1
}

set verdict [expr {$setup < 0 || $hold < 0 ? "FAIL" : "PASS"}]
puts [format "FLAT %-4s %-7s %-5s setup %8.1f ps  hold %8.1f ps" $verdict $mode $corner $setup $hold]
if {$verdict eq "FAIL"} {
  exit 1
}

} message]} {
  puts "FLAT ERROR $mode $corner: $message"
  exit 1
}
