# ==============================================================================
# cts_post.tcl : SRAM clock pins on the register tree, then repair
# ==============================================================================

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# True when a clock net reaches the port of its root through buffers and
# inverters alone, so that it is not behind a clock gate
proc ungated_clock { net root } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return [expr { [$net getName] eq $root }]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq {} || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]] } {
      return 0
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

# Each pin goes on the leaf net of the nearest register that its own clock
# reaches without a gate, so that it is clocked with the logic around it
set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
  if { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" } {
      lappend registers [concat [$inst getLocation] [list [$clock_pin getNet]]]
    }
  }
}
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  set box [$iterm getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set candidates {}
  foreach register $registers {
    lassign $register x y net
    lappend candidates [list [expr { abs($x - $pin_x) + abs($y - $pin_y) }] $net]
  }
  set leaf {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    if { [ungated_clock [lindex $candidate 1] $root] } {
      set leaf [lindex $candidate 1]
      break
    }
  }
  if { $leaf eq {} } {
    utl::error FLW 511 "no ungated leaf of $root for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $leaf
  utl::info FLW 512 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName]"
}

# ------------------------------------------------------------------------------
# Port budgets against the built tree, then repair
# ------------------------------------------------------------------------------

# The port delays count from the mean clock arrival at the registers, which
# the constraints can only compute once the tree exists, so they are read
# again here and the repair that the flow skipped runs after them
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Fast launch registers
# ------------------------------------------------------------------------------

# Ports whose budget leaves no room for a slow clock-to-output (the slice's
# vrf_ld_err, through the head mux) get SLVT launch registers. The repair
# below sizes gates but leaves registers as they are.
set fast_ports [expr { [info exists ::env(FAST_LAUNCH_PORTS)] ? $::env(FAST_LAUNCH_PORTS) : {} }]
foreach port $fast_ports {
  foreach inst [get_fanin -to [get_ports $port] -only_cells] {
    set master [get_property $inst ref_name]
    if { ![regexp {^(SDFH|DFFH)(x[0-9]+)_ASAP7_75t_(R|L)$} $master -> kind size] } {
      continue
    }
    replace_cell $inst ${kind}${size}_ASAP7_75t_SL
    utl::info FLW 521 "[get_full_name $inst] launches $port: $master to ${kind}${size}_ASAP7_75t_SL"
  }
}

repair_timing_helper
detailed_placement
check_placement -verbose
