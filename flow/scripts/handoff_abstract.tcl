# ==============================================================================
# handoff_abstract.tcl : abstract of one level and its layout facts
# ==============================================================================

read_db $::env(IN_DB)
set out $::env(OUT_DIR)
set level $::env(VIEW_LEVEL)

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $out/$level.lef

# ------------------------------------------------------------------------------
# Layout facts for the check of the views
# ------------------------------------------------------------------------------

# Die, each pin shape, and the extent of the shapes on every layer in use,
# all in database units
set block [ord::get_db_block]
set stream [open $::env(LAYOUT_FACTS) w]
puts $stream "units\t[$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $stream "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $stream [join [list pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
        [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
    }
  }
}

set extents {}
proc grow { layer x0 y0 x1 y1 } {
  upvar extents extents
  if {[dict exists $extents $layer]} {
    lassign [dict get $extents $layer] a0 b0 a1 b1
    set x0 [expr {min($x0, $a0)}]
    set y0 [expr {min($y0, $b0)}]
    set x1 [expr {max($x1, $a1)}]
    set y1 [expr {max($y1, $b1)}]
  }
  dict set extents $layer [list $x0 $y0 $x1 $y1]
}

# Signal wires, point by point, and each via on both of its layers at the
# point where it stands
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      grow [[$decoder getLayer] getName] $x $y $x $y
    } elseif {$op in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        grow [$layer getName] $x $y $x $y
      }
    }
  }
}

# Supply wires and their vias
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layers {}
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
      } else {
        lappend layers [[$box getTechLayer] getName]
      }
      foreach layer $layers {
        grow $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# Cells and macros, each layer of a master over the whole instance
set master_layers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $master_layers $name]} {
    set layers {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL"} {
            dict set layers [[$box getTechLayer] getName] 1
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL"} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
    dict set master_layers $name [dict keys $layers]
  }
  set bbox [$inst getBBox]
  foreach layer [dict get $master_layers $name] {
    grow $layer [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]
  }
}

set tech [ord::get_db_tech]
dict for {layer extent} $extents {
  puts $stream [join [list layer $layer [[$tech findLayer $layer] getType] {*}$extent] "\t"]
}
close $stream
