# ==============================================================================
# pdn.tcl : block supply grid, M1 rails to M9 straps
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid and the upper mesh
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
  -pitch $::env(STRAP_PITCH) -offset 2.7

set m7_width   0.544
set m7_spacing 0.256
set m7_pitch   21.6
set m7_offset  3.0
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $m7_pitch -offset $m7_offset

# M8 and M9 carry no signals, so both are a mesh as dense as the kit's
# spacing of 1 um between wide straps allows, which spreads each bump's
# current over the strip. M8 takes the widest strap, 2 um. M9 keeps the
# 5.4 um pitch of the bump columns, and every eighth M9 pair holds bumps.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 10.0

# ------------------------------------------------------------------------------
# M7 pairs over the slices' supply pin shapes
# ------------------------------------------------------------------------------

# A slice's M6 supply pins are cut into equal shapes along each strap, and
# the drop analysis draws the slice's current from the middle of each
# shape. With one shape a strap, the whole current entered on the centre
# line and the top read 5.12% of drop. Every shape column gets a pair over
# its middle. The columns are the shapes' x extents in the slice's own frame.
set db [ord::get_db]
set slice_master [$db findMaster vlsq_slice]
set master_dbu [[$db getTech] getDbUnitsPerMicron]
set pin_columns {}
foreach mpin [[$slice_master findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if { [[$box getTechLayer] getName] eq "M6" } {
      lappend pin_columns [list [expr { double([$box xMin]) / $master_dbu }] \
        [expr { double([$box xMax]) / $master_dbu }]]
    }
  }
}
set pin_columns [lsort -unique -real -index 0 $pin_columns]
if { [llength $pin_columns] < 2 } {
  utl::error FLW 225 "the slice abstract has [llength $pin_columns] VDD pin columns on M6"
}
# A regular pair stands in for an added one only within 1 um of the
# column's middle. Added straps keep 1 um from the regular ones, about 15 M7
# tracks.
set centre_tolerance 1.0
set m7_clearance     1.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr { double([[$block getCoreArea] xMin]) / $dbu }]
set core_x1 [expr { double([[$block getCoreArea] xMax]) / $dbu }]

# A pair is the ground strap at its offset and the power strap one step east
set pair_step [expr { $m7_width + $m7_spacing }]
set pair_width [expr { $pair_step + $m7_width }]
set regular_pairs {}
for { set x [expr { $core_x0 + $m7_offset - $m7_width / 2 }] } { $x + $pair_width <= $core_x1 } \
  { set x [expr { $x + $m7_pitch }] } {
  lappend regular_pairs $x
}

proc pair_gap { x0 regular_pairs pair_width } {
  set gap 1e9
  foreach x $regular_pairs {
    set apart [expr { max($x - ($x0 + $pair_width), $x0 - ($x + $pair_width)) }]
    set gap [expr { min($gap, $apart) }]
  }
  return $gap
}

set added_pairs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] ne "vlsq_slice" } {
    continue
  }
  set box [$inst getBBox]
  set mirrored [expr { [$inst getOrient] in {MY R180} }]

  foreach column $pin_columns {
    lassign $column lo hi
    if { $mirrored } {
      set west [expr { double([$box xMax]) / $dbu - $hi }]
      set east [expr { double([$box xMax]) / $dbu - $lo }]
    } else {
      set west [expr { double([$box xMin]) / $dbu + $lo }]
      set east [expr { double([$box xMin]) / $dbu + $hi }]
    }

    set centred [expr { ($west + $east - $pair_width) / 2 }]
    set covered 0
    foreach x $regular_pairs {
      if { abs($x - $centred) <= $centre_tolerance } {
        set covered 1
      }
    }
    if { $covered } {
      continue
    }

    # Centred, or moved aside in 64 nm steps until it clears the regular
    # straps
    set chosen {}
    for { set step 0 } { $step * 0.064 <= ($east - $west) / 2 } { incr step } {
      foreach x0 [list [expr { $centred - $step * 0.064 }] [expr { $centred + $step * 0.064 }]] {
        set x0 [expr { round($x0 * $dbu) / double($dbu) }]
        if { $x0 >= $west && $x0 + $pair_width <= $east
             && [pair_gap $x0 $regular_pairs $pair_width] >= $m7_clearance } {
          set chosen $x0
          break
        }
      }
      if { $chosen ne {} } {
        break
      }
    }
    if { $chosen eq {} } {
      utl::error FLW 221 "no room for an M7 pair over [$inst getName] pin column ($west to $east um)"
    }

    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
      -pitch $m7_pitch -offset [expr { $chosen + $m7_width / 2 - $core_x0 }] -number_of_straps 1
    utl::info FLW 222 [format "M7 pair over %s %s at %.3f to %.3f um" \
      [$inst getName] $column $chosen [expr { $chosen + $pair_width }]]
    incr added_pairs
  }
}
utl::info FLW 223 "$added_pairs M7 pairs added over the slices' supply pin shapes"

# ------------------------------------------------------------------------------
# M7 pairs between the regular ones over the centre column
# ------------------------------------------------------------------------------

# Nine tenths of the top's power is drawn in the 130 um between u_slice1
# and u_slice2, so a second pair stands midway between the regular ones
# there
set middle [expr { ($core_x0 + $core_x1) / 2 }]
set centre_x0 $core_x0
set centre_x1 $core_x1
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "vlsq_slice" } {
    continue
  }
  set west [expr { double([[$inst getBBox] xMin]) / $dbu }]
  set east [expr { double([[$inst getBBox] xMax]) / $dbu }]
  if { $east <= $middle } {
    set centre_x0 [expr { max($centre_x0, $east) }]
  } else {
    set centre_x1 [expr { min($centre_x1, $west) }]
  }
}

set centre_pairs 0
foreach x $regular_pairs {
  set x0 [expr { $x + $m7_pitch / 2 }]
  if { $x0 < $centre_x0 || $x0 + $pair_width > $centre_x1 } {
    continue
  }
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch $m7_pitch -offset [expr { $x0 + $m7_width / 2 - $core_x0 }] -number_of_straps 1
  incr centre_pairs
}
utl::info FLW 224 [format "%d M7 pairs added over the centre column (%.3f to %.3f um)" \
  $centre_pairs $centre_x0 $centre_x1]

# ------------------------------------------------------------------------------
# M5 pairs beside the macros' inner edges
# ------------------------------------------------------------------------------

# A row that ends at a slice or a table is fed by its rails from one side
# only. With an ideal feed at every M9 strap, the cells in the last 10 um
# of the centre column beside u_slice2 still dropped 9 mV. An M5 pair
# therefore stands 1.0 um beside each macro edge that faces the top's own
# rows, that is, wherever the next macro or the core's edge is more than a
# channel away. At 0.5 um the descriptor table's half-micron halo cut the
# pair's VSS strap beside the table, and the table's collar logic there
# dropped 14 mV on VSS.
set m5_width   0.12
set m5_spacing 0.072
set m5_pair    [expr { 2 * $m5_width + $m5_spacing }]
set channel    10.0
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr { double($edge) / $dbu }
    }]
  }
}

# Another macro closes an edge when it lies within a channel of it along
# at least half of the edge's length
proc edge_closed { x0 x1 y0 y1 macro_boxes } {
  foreach box $macro_boxes {
    lassign $box west south east north
    set overlap [expr { min($y1, $north) - max($y0, $south) }]
    if { $x1 > $west && $x0 < $east && $overlap >= ($y1 - $y0) / 2 } {
      return 1
    }
  }
  return 0
}

set edge_pairs 0
foreach box $macro_boxes {
  lassign $box west south east north
  foreach x0 [list [expr { $west - 1.0 - $m5_pair }] [expr { $east + 1.0 }]] \
          probe [list [expr { $west - $channel }] [expr { $east + $channel }]] {
    if { $probe <= $core_x0 || $probe >= $core_x1 } {
      continue
    }
    if { [edge_closed [expr { min($x0, $probe) }] [expr { max($x0 + $m5_pair, $probe) }] \
          $south $north $macro_boxes] } {
      continue
    }
    add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
      -pitch $::env(STRAP_PITCH) -offset [expr { $x0 + $m5_width / 2 - $core_x0 }] -number_of_straps 1
    incr edge_pairs
  }
}
utl::info FLW 226 "$edge_pairs M5 pairs beside macro edges that face the top's rows"

# ------------------------------------------------------------------------------
# Connections of the core grid
# ------------------------------------------------------------------------------

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default cut spacing breaks the kit's V6 and V8 rules, so these
# two connections get a wider cut pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Slices: their M6 straps are their supply pins
# ------------------------------------------------------------------------------

define_pdn_grid -name slice -macro -cells vlsq_slice -voltage_domains CORE \
  -grid_over_boundary -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# ------------------------------------------------------------------------------
# Descriptor table
# ------------------------------------------------------------------------------

define_pdn_grid -name sram -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.6

# Each table draws about 16 mA a net. Fed along M6 from the nearest core M7
# pairs, 10 um away, it dropped 90 mV, so the table has M6 and four M7 pairs
# of its own, joined to the M8 mesh over it.
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 1.08 -offset 0.9
add_pdn_stripe -grid sram -layer M7 -width $m7_width -spacing $m7_spacing -pitch 2.09 -offset 0.5

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}
