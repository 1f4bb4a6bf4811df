# ==============================================================================
# handoff_timing.tcl : slice port arcs, flat or through its view
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/kit_libs.tcl

set side    $::env(ARC_SIDE)
set corner  $::env(ARC_CORNER)
set views   $::env(HANDOFF_DIR)
set netlist $views/vlsq_slice.v

if {[catch {

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {$side eq "flat"} {
  # The delivered netlist and wires, with the constraints that the view was
  # written from
  foreach lib [kit_libs [dict get {slow SS fast FF} $corner]] {
    read_liberty $lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design vlsq_slice
  read_spef $views/vlsq_slice_$corner.spef

  set ::sdc_without_drivers 1
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/constraints/vlsq_slice/func.sdc
  set_propagated_clock [all_clocks]
} else {
  # The view as one cell, in a wrapper with the slice's own ports, which are
  # taken from the delivered netlist
  read_liberty $views/vlsq_slice_$corner.lib

  set stream [open $netlist]
  set declarations {}
  set names {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
      lappend declarations " $direction $range$name;"
      lappend names $name
    } elseif {[llength $names] > 0 && [regexp {^\s*(wire|[A-Za-z_][A-Za-z0-9_]*\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $stream
  if {[llength $names] == 0} {
    error "no port declarations found in $netlist"
  }

  set wrapper $::env(ARC_WORK)/vlsq_slice_view.v
  set stream [open $wrapper w]
  puts $stream "module vlsq_slice_view ([join $names {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream " vlsq_slice u_view ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $stream "endmodule"
  close $stream

  read_verilog $wrapper
  link_design vlsq_slice_view

  # Any period serves, since only the arcs that the slacks give are compared
  create_clock -name clk -period 1000.0 [get_ports clk]
  set_propagated_clock [all_clocks]

  # The top times the view under its own derates, the same 5% as in the
  # slice's constraints
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late  -cell_delay 1.05
  set_timing_derate -early -net_delay  0.95
  set_timing_derate -late  -net_delay  1.05
}

# ------------------------------------------------------------------------------
# Boundary, the same on both sides
# ------------------------------------------------------------------------------

set inputs  [get_ports $::env(ARC_INPUTS)]
set outputs [get_ports $::env(ARC_OUTPUTS)]
if {[llength $inputs] != [llength $::env(ARC_INPUTS)] || [llength $outputs] != [llength $::env(ARC_OUTPUTS)]} {
  error "a port of the comparison is missing in the $side design"
}

set_clock_uncertainty 0.0 [get_clocks clk]
set_input_transition 30.0 [all_inputs]
set_load -pin_load 10.0 [all_outputs]
set_input_delay 0.0 -clock clk $inputs
set_output_delay 0.0 -clock clk $outputs

# ------------------------------------------------------------------------------
# Arcs
# ------------------------------------------------------------------------------

# Setup and hold at an input, and the latest and earliest clock to output,
# each worked back from the worst slack with the delays at zero
set period [get_property [get_clocks clk] period]
set stream [open $::env(ARC_OUT) w]
foreach port $inputs {
  foreach {check kind} {max setup min hold} {
    set path [lindex [find_timing_paths -from $port -path_delay $check] 0]
    if {$path eq ""} {
      error "no $kind path from [get_full_name $port] in the $side design"
    }
    set slack [get_property $path slack]
    set value [expr {$check eq "max" ? $period - $slack : -$slack}]
    puts $stream [join [list $side $corner [get_full_name $port] $kind [format %.2f $value] \
      [get_full_name [get_property $path endpoint]]] "\t"]
  }
}
foreach port $outputs {
  foreach {check kind} {max clock_to_output_max min clock_to_output_min} {
    set path [lindex [find_timing_paths -to $port -path_delay $check] 0]
    if {$path eq ""} {
      error "no $kind path to [get_full_name $port] in the $side design"
    }
    set slack [get_property $path slack]
    set value [expr {$check eq "max" ? $period - $slack : $slack}]
    puts $stream [join [list $side $corner [get_full_name $port] $kind [format %.2f $value] \
      [get_full_name [get_property $path startpoint]]] "\t"]
  }
}
close $stream

} message]} {
  puts "HANDOFF ERROR $side $corner: $message"
  exit 1
}
