# ==============================================================================
# macro_access.tcl : SRAM pin edges on the track grid
# ==============================================================================

# A macro's M4 pins are reached from the M5 tracks (48 nm pitch, 12 nm
# offset), which cross the 24 nm pin edge only if that edge is on the same
# grid: the west edge for R0, the east edge for MY. Returns the origin x
# nearest the one given, rounded up or down.
proc pin_edge_x { x width orient direction } {
  set pitch 0.048
  set edge [expr { $orient eq "MY" ? $x + $width - 0.024 : $x }]
  set steps [expr { $direction eq "up" ? ceil($edge / $pitch - 1e-6) : floor($edge / $pitch + 1e-6) }]
  set edge [expr { $steps * $pitch }]
  set x [expr { $orient eq "MY" ? $edge + 0.024 - $width : $edge }]
  return [expr { round($x * 1000) / 1000.0 }]
}

# A register file's M4 pins lie 144 nm apart, 24 nm from its own M4 supply
# rects, and a via dropped onto a pin breaks the spacing to them. An M5
# obstruction over the pin column keeps the router to planar M4 access.
proc block_pin_column { inst } {
  set block [ord::get_db_block]
  set nm [expr { [$block getDbUnitsPerMicron] / 1000 }]
  set box [$inst getBBox]
  set centre [expr { [$inst getOrient] eq "MY" ? [$box xMax] - 12 * $nm : [$box xMin] + 12 * $nm }]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
    [expr { $centre - 36 * $nm }] [$box yMin] [expr { $centre + 36 * $nm }] [$box yMax]
}
