# ==============================================================================
# clock_report.tcl : clock branches and clock-pin slew of one level, one corner
# ==============================================================================

# CLOCK_LEVEL top: the mean arrival at the top's registers, each slice copy's
# clk pin midway between early and late, and the slew at every clock pin,
# on the top's netlist with the slice's timing view of the corner.
# CLOCK_LEVEL slice: the mean arrival at the slice's registers from its clk
# pin, without a driving cell on the clock port, as in its timing views.
# Times in ps, func mode, sign-off's parasitics of the corner.

source [file join [file dirname [info script]] timing_libs.tcl]

set level  $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set limit  60.0

if {[catch {

read_timing_libs $corner $::env(CLOCK_WORK)
foreach lib $::env(CLOCK_MACRO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CLOCK_NETLIST)
set design [dict get {top coronet_vlsq slice vlsq_slice} $level]
if {![link_design -no_black_boxes $design]} {
  error "the netlist of $design does not link: a cell has no Liberty view"
}
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
if {$level eq "slice"} {
  set ::sdc_without_drivers 1
}
read_sdc $::env(PROJECT_ROOT)/constraints/$design/func.sdc
set_propagated_clock [all_clocks]

set stream [open $::env(CLOCK_OUT) w]
puts $stream [format "mean\t%s\t%s\t%.1f" $design $corner [mean_clock_arrival clk]]

if {$level eq "top"} {
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    set pin [get_pins $slice/clk]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $stream [format "pin\t%s\t%s\t%.1f" $slice $corner [expr {($early + $late) / 2.0}]]
  }

  # Slew at every register and clock gate clock pin and at the slices' clk pins
  set worst 0.0
  set worst_pin ""
  set count 0
  set over {}
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins u_slice*/clk]] {
    set slew 0.0
    foreach edge {rise fall} {
      set value [get_property $pin slew_max_$edge]
      if {[string is double -strict $value] && $value > $slew} {
        set slew $value
      }
    }
    incr count
    if {$slew > $limit} {
      lappend over [format "%.1f %s" $slew [get_full_name $pin]]
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {$count == 0} {
    error "no clock pin found"
  }
  puts $stream [format "slew\t%s\t%.1f\t%s\t%d\t%d" $corner $worst $worst_pin [llength $over] $count]
  foreach entry [lsort $over] {
    puts $stream "over\t$corner\t$entry"
  }
}
close $stream
puts "CLOCK $level $corner written"

} message]} {
  puts "CLOCK ERROR $level $corner: $message"
  exit 1
}
