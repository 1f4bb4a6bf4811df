# ==============================================================================
# supply_pins.tcl : slice supply pins cut along each M6 strap
# ==============================================================================

# The top's drop analysis draws a hardened block's current from the middle
# of each of its pin shapes. One shape a strap put each slice's whole
# current on its centre line, and the top read 5.12% of drop there. The
# pins are therefore cut into equal shapes along every strap, over which
# the top places an M7 pair each. The straps themselves stay whole.
set block [ord::get_db_block]
set segments $::env(SUPPLY_PIN_SEGMENTS)
set shapes 0

foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set straps {}
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] ne "M6" || [$box getDX] <= [$box getDY] } {
          utl::error FLW 115 "$net_name pin shape on [[$box getTechLayer] getName] is not a horizontal M6 strap"
        }
        lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin

      foreach strap $straps {
        lassign $strap layer x0 y0 x1 y1
        for { set index 0 } { $index < $segments } { incr index } {
          set pin [odb::dbBPin_create $bterm]
          odb::dbBox_create $pin $layer [expr { $x0 + ($x1 - $x0) * $index / $segments }] $y0 \
            [expr { $x0 + ($x1 - $x0) * ($index + 1) / $segments }] $y1
          $pin setPlacementStatus FIRM
          incr shapes
        }
      }
    }
  }
}
utl::info FLW 114 "$shapes supply pin shapes, $segments along each M6 strap"
