# ==============================================================================
# slice_reference.tcl : clock arrival at the slice's reference register
# ==============================================================================

# The slice's port delays count from one register's clock pin (the
# -reference_pin of its constraints as sign-off read them). A delay -max is
# taken from that pin's late arrival and a delay -min from its early one.
# This writes both, inside the slice alone, at one mode and corner, from
# the slice's routed netlist and sign-off's parasitics, without a driving
# cell on the clock port, as in the slice's timing views. At the top the
# copy's clock pin arrival is added to them.

source [file join [file dirname [info script]] timing_libs.tcl]

set mode   $::env(REFERENCE_MODE)
set corner $::env(REFERENCE_CORNER)

if {[catch {

# ------------------------------------------------------------------------------
# Reference pin named in the constraints as sign-off read them
# ------------------------------------------------------------------------------

set stream [open $::env(REFERENCE_SDC)]
set text [read $stream]
close $stream
set names [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
if {[llength $names] != 1} {
  error "the port delays name [llength $names] reference pins, not one"
}
regexp -- {\{([^\}]+)\}} [lindex $names 0] -> reference

# ------------------------------------------------------------------------------
# Slice alone
# ------------------------------------------------------------------------------

read_timing_libs $corner $::env(REFERENCE_WORK)
foreach lib $::env(REFERENCE_MACRO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(REFERENCE_NETLIST)
if {![link_design -no_black_boxes vlsq_slice]} {
  error "the slice's netlist does not link: a cell has no Liberty view"
}
read_spef $::env(REFERENCE_SPEF)
set ::clock_tree_built 1
set ::sdc_without_drivers 1
read_sdc $::env(PROJECT_ROOT)/constraints/vlsq_slice/$mode.sdc
set_propagated_clock [all_clocks]

set pin [get_pins -quiet $reference]
if {$pin eq ""} {
  error "$reference is not a pin of the slice's netlist"
}
set early [get_property $pin arrival_min_rise]
set late [get_property $pin arrival_max_rise]
foreach value [list $early $late] {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    error "no clock arrives at $reference"
  }
}

set stream [open $::env(REFERENCE_OUT) w]
puts $stream [format "reference\t%s\t%s\t%s\t%.1f\t%.1f" $mode $corner $reference $early $late]
close $stream
puts [format "REFERENCE %s %s: %s early %.1f late %.1f ps" $mode $corner $reference $early $late]

} message]} {
  puts "REFERENCE ERROR $mode $corner: $message"
  exit 1
}
