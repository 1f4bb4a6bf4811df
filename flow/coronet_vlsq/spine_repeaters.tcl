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

# ------------------------------------------------------------------------------
# Buffers placed ahead of the chains
# ------------------------------------------------------------------------------

# Timing-driven global placement strings buffers on the long nets before
# this script runs, and a chain that starts at the last of them starts
# wherever placement left it. Those buffers are taken out first. Port
# buffers stay, so that every port still drives one buffer.
proc plain_buffer { inst } {
  return [expr { [string match BUF* [[$inst getMaster] getName]] && \
    ![regexp {^(spine_rep_|input[0-9]|output[0-9])} [$inst getName]] }]
}

# The net above any plain buffers that drive net
proc buffer_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq {} || ![string match *dbITerm* $driver] || ![plain_buffer [$driver getInst]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Takes the plain buffers out of the fanout of net and joins their loads
# to it. Returns the number taken out.
proc strip_buffers { net } {
  set loads {}
  set ports {}
  set buffers {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [plain_buffer [$iterm getInst]] } {
        lappend buffers [$iterm getInst]
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } elseif { $current ne $net } {
        lappend loads $iterm
      }
    }
    if { $current ne $net } {
      lappend ports {*}[$current getBTerms]
    }
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  foreach port $ports {
    $port disconnect
    $port connect $net
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if { $output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } {
      odb::dbNet_destroy $output
    }
  }
  return [llength $buffers]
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

set stripped 0
set roots {}
foreach slice $slices {
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![matches_any [[$iterm getMTerm] getName] [concat $inputs_to_slices $outputs_of_slices]] } {
      continue
    }
    set root [expr { [$iterm isOutputSignal] ? $net : [buffer_root $net] }]
    if { [$root getName] ni $roots } {
      lappend roots [$root getName]
      incr stripped [strip_buffers $root]
    }
  }
}
utl::info FLW 544 "$stripped placement buffers taken out of [llength $roots] slice nets"

# The load handshake's port buffer drives both chains, so it stands at the
# pin, where they start
foreach port $slvt_pins {
  set bterm [$block findBTerm $port]
  if { [$bterm getIoType] ne "INPUT" } {
    continue
  }
  lassign [term_centre $bterm] pin_x pin_y
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      $inst swapMaster $repeater_slvt
      $inst setLocation [expr { round($pin_x * $dbu) }] [expr { round(($spine_top - 0.27) * $dbu) }]
    }
  }
}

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
      foreach entry $chain {
        lappend done [[lindex $entry 1] getName]
      }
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

# ------------------------------------------------------------------------------
# Ring reset from the west edge
# ------------------------------------------------------------------------------

# ring_rst_n has one core cycle from its pin to the synchronizers at the
# centre, 460 um away. Timing-driven placement had strung small buffers on
# it across the slices, and legalizing them left 200 um gaps (1.24 ns at
# placement). Those buffers are taken out and the net gets a chain of its
# own along the spine, ending beside the synchronizers.
set west_inputs {ring_rst_n}
set inward_count $::repeater_count
set core_west [expr { [[$block getCoreArea] xMin] / double($dbu) + 1.0 }]
foreach port $west_inputs {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]

  # The port buffer goes too, since the first repeater stands at the pin
  set taken 0
  set found 1
  while { $found } {
    set found 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      foreach load [$output getITerms] {
        if { [$load isInputSignal] } {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr taken
      set found 1
    }
  }

  set loads {}
  set sum_x 0.0
  foreach load [$net getITerms] {
    lappend loads $load
    set sum_x [expr { $sum_x + [lindex [term_centre $load] 0] }]
  }
  if { [llength $loads] == 0 } {
    utl::error FLW 542 "$port reaches no load"
  }

  set x0 [expr { max([lindex [term_centre $bterm] 0], $core_west) }]
  set x1 [expr { $sum_x / [llength $loads] }]
  set y [expr { $spine_bottom + 0.27 * ($lane % $lane_count) }]
  incr lane
  set chain [build_chain $repeater_lvt $net $x0 $x1 $y $repeater_pitch]
  set last [lindex $chain end 1]
  foreach load $loads {
    $load disconnect
    $load connect $last
  }
  utl::info FLW 543 "$port: $taken buffers taken out, [llength $chain] repeaters to [llength $loads] loads at x = [format %.0f $x1] um"
}

# ------------------------------------------------------------------------------
# Request credits along the band
# ------------------------------------------------------------------------------

# Each port's credit pin (tcmN_req_credit) and slice N's credit input lie
# on the south edge under slice N, and the credit registers at the centre,
# up to 430 um away. Repair strung small buffers on these nets between the
# spine and the band and left them 250 to 630 ps short at placement. Each
# gets a chain along the band, whose repeaters join the band's group where
# they stand under a slice.
set west_count $::repeater_count
set band_group [$block findGroup south_band]
set band_boxes [[$band_group getRegion] getBoundaries]
set band_y [expr { ([[$block getCoreArea] yMin] + [[[lindex $slices 0] getBBox] yMin]) / 2.0 / $dbu - 0.135 }]
set credit_chains 0
foreach slice $slices {
  set index [string range [$slice getName] end end]

  # Credit register to the slice's credit input
  set iterm [$slice findITerm tcm_req_credit]
  set root [buffer_root [$iterm getNet]]
  strip_buffers $root
  set driver [net_driver $root]
  set x0 [lindex [term_centre $driver] 0]
  set x1 [lindex [term_centre $iterm] 0]
  set chain [build_chain $repeater_lvt $root $x0 $x1 $band_y $repeater_pitch]
  $iterm disconnect
  $iterm connect [lindex $chain end 1]
  set credit_chains [expr { $credit_chains + [llength $chain] }]

  # Credit pin to the credit register
  set bterm [$block findBTerm tcm${index}_req_credit]
  set port_buffer {}
  foreach load [[$bterm getNet] getITerms] {
    if { [$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]] } {
      set port_buffer [$load getInst]
    }
  }
  if { $port_buffer eq {} } {
    utl::error FLW 545 "tcm${index}_req_credit has no port buffer"
  }
  set net [[$port_buffer findITerm Y] getNet]
  strip_buffers $net
  set loads {}
  set sum_x 0.0
  foreach load [$net getITerms] {
    if { [$load isInputSignal] } {
      lappend loads $load
      set sum_x [expr { $sum_x + [lindex [term_centre $load] 0] }]
    }
  }
  set x0 [lindex [term_centre [$port_buffer findITerm Y]] 0]
  set x1 [expr { $sum_x / [llength $loads] }]
  set chain [build_chain $repeater_lvt $net $x0 $x1 $band_y $repeater_pitch]
  foreach load $loads {
    $load disconnect
    $load connect [lindex $chain end 1]
  }
  set credit_chains [expr { $credit_chains + [llength $chain] }]
}

# Repeaters under a slice join the band's group, off the channels. Those
# in the centre column stay free.
set slice1_box [[lindex [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $slices] 1] getBBox]
set slice2_box [[lindex [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $slices] 2] getBBox]
foreach name [lrange $::spine_repeaters end-[expr { $credit_chains - 1 }] end] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  if { $x >= [$slice1_box xMax] && $x < [$slice2_box xMin] } {
    continue
  }
  set nearest $x
  set distance 1e12
  foreach box $band_boxes {
    set inside [expr { min(max($x, [$box xMin]), [$box xMax] - 2000) }]
    if { abs($inside - $x) < $distance } {
      set distance [expr { abs($inside - $x) }]
      set nearest $inside
    }
  }
  $inst setLocation $nearest $y
  $band_group addInst $inst
}
utl::info FLW 546 "$credit_chains repeaters on the request credit nets along the band"

# Repair leaves the chains as they are, since it would take them out
set_dont_touch [get_cells $::spine_repeaters]
utl::info FLW 541 "spine repeaters: $forward_count toward the slices, [expr { $inward_count - $forward_count }] toward the top, [expr { $west_count - $inward_count }] from the west edge, on $lane nets"
