# ==============================================================================
# spine_repeaters.tcl : repeater chains on the slice nets of the spine
# ==============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Spacing and cells as in the port budgets. The load handshake and error
# flag have no margin left at LVT, so they get SLVT repeaters.
set repeater_pitch 100.0
set shortest_route 50.0
set repeater_lvt [$db findMaster BUFx12f_ASAP7_75t_L]
set repeater_slvt [$db findMaster BUFx12f_ASAP7_75t_SL]
set slvt_pins {vrf_ld_ready vrf_ld_err}
set inputs_to_slices {ctl_* rst_n vrf_ld_ready}
set outputs_of_slices {sts_* vrf_ld_err}

# Rows of the spine between the slices' north edge and the core's
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "vlsq_slice" } {
    lappend slices $inst
  }
}
set spine_bottom [expr { [[[lindex $slices 0] getBBox] yMax] / double($dbu) + 1.5 }]
set spine_top [expr { [[$block getCoreArea] yMax] / double($dbu) - 1.5 }]

proc term_centre { term } {
  set box [$term getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

proc matches_any { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc net_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return {}
}

# One repeater at x, y (um) between net input and a new net
set ::repeater_count 0
proc add_repeater { master x y input track } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name "spine_rep_[incr ::repeater_count]"
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lappend ::spine_repeaters $name
  return $output
}

# A chain from (x0, y0) toward x1 with a repeater every pitch at most,
# starting beside the source. Returns the chain's nets, nearest first,
# each with the x of the repeater that drives it.
proc build_chain { master input x0 x1 y pitch } {
  set count [expr { max(1, int(ceil(abs($x1 - $x0) / $pitch))) }]
  set nets {}
  set net $input
  for { set step 0 } { $step < $count } { incr step } {
    set x [expr { $x0 + ($x1 - $x0) * $step / double($count) }]
    set net [add_repeater $master $x $y $net $step]
    lappend nets [list $x $net]
  }
  return $nets
}

# The chain net whose repeater lies nearest short of x, seen from x0
proc tap_for { chain x0 x } {
  set best [lindex $chain 0 1]
  foreach entry $chain {
    lassign $entry repeater_x net
    if { abs($repeater_x - $x0) <= abs($x - $x0) } {
      set best $net
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Nets from the top to the slices
# ------------------------------------------------------------------------------

# Each net gets one chain a side of the centre, out to its farthest slice
# pin. The nearer slice on that side taps the chain where it passes.
set ::spine_repeaters {}
set lane 0
set lane_count [expr { max(1, int(($spine_top - $spine_bottom) / 0.27)) }]
set done {}
foreach slice $slices {
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm isOutputSignal] } {
      continue
    }
    if { ![matches_any [[$iterm getMTerm] getName] $inputs_to_slices] || [$net getName] in $done } {
      continue
    }
    lappend done [$net getName]
    set driver [net_driver $net]
    if { $driver eq {} } {
      continue
    }
    lassign [term_centre $driver] x0 y0
    set master [expr { [matches_any [[$iterm getMTerm] getName] $slvt_pins] ? $repeater_slvt : $repeater_lvt }]
    set y [expr { $spine_bottom + 0.27 * ($lane % $lane_count) }]
    incr lane
    foreach side {west east} {
      set pins {}
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && [[[$load getInst] getMaster] getName] eq "vlsq_slice" } {
          set x [lindex [term_centre $load] 0]
          if { ($side eq "west") == ($x < $x0) && abs($x - $x0) > $shortest_route } {
            lappend pins [list [expr { abs($x - $x0) }] $x $load]
          }
        }
      }
      if { [llength $pins] == 0 } {
        continue
      }
      set pins [lsort -real -index 0 $pins]
      set far_x [lindex $pins end 1]
      set chain [build_chain $master $net $x0 $far_x $y $repeater_pitch]
      foreach entry $pins {
        lassign $entry distance x load
        $load disconnect
        $load connect [tap_for $chain $x0 $x]
      }
    }
  }
}
set forward_count $::repeater_count

# ------------------------------------------------------------------------------
# Nets from the slices to the top
# ------------------------------------------------------------------------------

# The chain starts at the slice pin and ends beside the top's loads, which
# move onto its last net
foreach slice $slices {
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isOutputSignal] } {
      continue
    }
    if { ![matches_any [[$iterm getMTerm] getName] $outputs_of_slices] } {
      continue
    }
    set loads {}
    set sum_x 0.0
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        lappend loads $load
        set sum_x [expr { $sum_x + [lindex [term_centre $load] 0] }]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads $bterm
      set sum_x [expr { $sum_x + [lindex [term_centre $bterm] 0] }]
    }
    if { [llength $loads] == 0 } {
      continue
    }
    lassign [term_centre $iterm] x0 y0
    set x1 [expr { $sum_x / [llength $loads] }]
    if { abs($x1 - $x0) <= $shortest_route } {
      continue
    }
    set master [expr { [matches_any [[$iterm getMTerm] getName] $slvt_pins] ? $repeater_slvt : $repeater_lvt }]
    set y [expr { $spine_bottom + 0.27 * ($lane % $lane_count) }]
    incr lane
    set chain [build_chain $master $net $x0 $x1 $y $repeater_pitch]
    set last [lindex $chain end 1]
    foreach load $loads {
      $load disconnect
      $load connect $last
    }
  }
}

# Repair leaves the chains as they are, since it would take them out
set_dont_touch [get_cells $::spine_repeaters]
utl::info FLW 541 "spine repeaters: $forward_count toward the slices, [expr { $::repeater_count - $forward_count }] toward the top, on $lane nets"
