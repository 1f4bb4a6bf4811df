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
set sram_leaves [dict create]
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
  dict lappend sram_leaves [[$iterm getInst] getName] [list $iterm $leaf $pin_x $pin_y]
}

# ------------------------------------------------------------------------------
# SRAM clock buffers
# ------------------------------------------------------------------------------

# An SRAM clock pin loads 25 fF, as much as 40 register clock pins, and a
# register file has two. Hung on a leaf, they tripled its load and its slew
# at the registers. With SRAM_CLOCK_BUFFERS set, each SRAM gets a buffer of
# the leaf's own size beside its pins, fed from the net that feeds the leaf
# buffer, so that it arrives with the leaf.
set own_buffers [expr { [info exists ::env(SRAM_CLOCK_BUFFERS)] && $::env(SRAM_CLOCK_BUFFERS) }]
set dbu [$block getDbUnitsPerMicron]
set index 0
dict for {name pins} $sram_leaves {
  lassign [lindex $pins 0] iterm leaf pin_x pin_y
  set leaf_buffer {}
  foreach leaf_pin [$leaf getITerms] {
    if { [$leaf_pin isOutputSignal] } {
      set leaf_buffer [$leaf_pin getInst]
    }
  }
  set feed {}
  if { $own_buffers && $leaf_buffer ne {} && [regexp {^BUF} [[$leaf_buffer getMaster] getName]] } {
    foreach buffer_pin [$leaf_buffer getITerms] {
      if { [$buffer_pin isInputSignal] && [$buffer_pin getNet] ne "NULL" } {
        set feed [$buffer_pin getNet]
      }
    }
  }
  if { $feed eq {} } {
    foreach pin $pins {
      lassign $pin iterm leaf
      $iterm connect $leaf
      utl::info FLW 512 "$name/[[$iterm getMTerm] getName] on [$leaf getName]"
    }
    continue
  }

  set master [$leaf_buffer getMaster]
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  foreach buffer_pin [$buffer getITerms] {
    if { [$buffer_pin isInputSignal] } {
      $buffer_pin connect $feed
    } elseif { [$buffer_pin isOutputSignal] } {
      $buffer_pin connect $net
    }
  }
  foreach pin $pins {
    [lindex $pin 0] connect $net
  }

  # Beside the pin edge, 3.5 um out, where the slice's grid has its first M5
  # pair beyond the row halo; legalized below
  set macro_box [[$iterm getInst] getBBox]
  set clearance [expr { round(3.5 * $dbu) }]
  if { abs($pin_x - [$macro_box xMax]) < abs($pin_x - [$macro_box xMin]) } {
    set x [expr { [$macro_box xMax] + $clearance }]
  } else {
    set x [expr { [$macro_box xMin] - $clearance - [$master getWidth] }]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 513 "$name clocked by [$buffer getName] ([$master getName]) from [$feed getName], beside [$leaf getName]"
  incr index
}
global_connect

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
