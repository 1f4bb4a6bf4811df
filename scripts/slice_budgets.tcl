# ==============================================================================
# slice_budgets.tcl : slice pin timing at the top, one mode, corner and check
# ==============================================================================

source [file join [file dirname [info script]] timing_libs.tcl]

set mode   $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
set check  $::env(BUDGET_CHECK)
set work   $::env(BUDGET_WORK)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

if {[catch {

if {$corner ni {SS FF} || $check ni {setup hold}} {
  error "corner $corner or check $check is not SS or FF and setup or hold"
}

# ------------------------------------------------------------------------------
# Top with the slice's timing view
# ------------------------------------------------------------------------------

read_timing_libs $corner $work
foreach lib $::env(BUDGET_MACRO_LIBS) {
  read_liberty $lib
}

read_verilog $::env(BUDGET_TOP_NETLIST)
if {![link_design -no_black_boxes coronet_vlsq]} {
  error "the top's netlist does not link: a cell has no Liberty view"
}
read_spef $::env(BUDGET_TOP_SPEF)

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/coronet_vlsq/$mode.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Pin times
# ------------------------------------------------------------------------------

# Times in ps from the launching edge at the clock source. For setup an
# input pin gets its latest arrival and an output pin its earliest required
# time; for hold an input pin gets its earliest arrival and an output pin its
# latest required time. The clock pin gets the midpoint of its early and
# late arrival, then each of them. The timer gives an
# infinite time where no path is timed, and Tcl reads that as a number.
proc is_time {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc pin_time {pin kind} {
  set times {}
  foreach edge {rise fall} {
    set value [get_property $pin ${kind}_$edge]
    if {[is_time $value]} {
      lappend times $value
    }
  }
  if {![llength $times]} {
    return "-"
  }
  if {$kind in {required_max arrival_min}} {
    return [format %.1f [tcl::mathfunc::min {*}$times]]
  }
  return [format %.1f [tcl::mathfunc::max {*}$times]]
}

set stream [open $::env(BUDGET_OUT) w]
puts $stream "period\t$mode\t[get_property [get_clocks clk] period]"
puts $stream "check\t$corner\t$check"
set kinds [dict get {setup {arrival_max required_max} hold {arrival_min required_min}} $check]
foreach slice $slices {
  set clock_pin [get_pins $slice/clk]
  set early [get_property $clock_pin arrival_min_rise]
  set late [get_property $clock_pin arrival_max_rise]
  if {![is_time $early] || ![is_time $late]} {
    error "no clock arrives at $slice/clk"
  }
  puts $stream [format "clock\t%s\t%.1f\t%.1f\t%.1f" $slice [expr {($early + $late) / 2.0}] $early $late]

  foreach pin [get_pins $slice/*] {
    set name [get_property $pin full_name]
    if {$name eq "$slice/clk"} {
      continue
    }
    switch [get_property $pin direction] {
      input   { puts $stream "in\t$slice\t[file tail $name]\t[pin_time $pin [lindex $kinds 0]]" }
      output  { puts $stream "out\t$slice\t[file tail $name]\t[pin_time $pin [lindex $kinds 1]]" }
    }
  }
}
close $stream
puts "BUDGET $mode $corner $check: pin times of [llength $slices] slices written"

} message]} {
  puts "BUDGET ERROR $mode: $message"
  exit 1
}
