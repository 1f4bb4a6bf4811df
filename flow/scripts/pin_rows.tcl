# ==============================================================================
# pin_rows.tcl : pin rows on die edges, clear of supply straps
# ==============================================================================

# ------------------------------------------------------------------------------
# Port lists
# ------------------------------------------------------------------------------

# Bits of each bus in ascending order, groups in the order given; a pattern
# matches bus names and takes its buses in name order
proc ports_of { args } {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $args {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set index -1
      set bus $name
      regexp {^(.*)\[([0-9]+)\]$} $name -> bus index
      if { [string match $pattern $bus] } {
        lappend bits [list $bus $index $name]
      }
    }
    if { $bits eq {} } {
      utl::error FLW 101 "no port matches $pattern"
    }
    foreach bit [lsort -dictionary -index 0 [lsort -integer -index 1 $bits]] {
      lappend names [lindex $bit 2]
    }
  }
  return $names
}

# ------------------------------------------------------------------------------
# Free tracks
# ------------------------------------------------------------------------------

# Track positions of a vertical layer between x0 and x1 (um) that keep clear
# of the M5 supply pairs, which repeat at STRAP_PITCH from STRAP_M5_OFFSET
# past the core's west edge
proc free_tracks { layer_name x0 x1 } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_x [expr { double([[$block getCoreArea] xMin]) / $dbu }]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set pitch $::env(STRAP_PITCH)
  set offset $::env(STRAP_M5_OFFSET)
  set pair_width 0.312
  set clearance 0.1
  set tracks {}
  foreach x [$grid getGridX] {
    set um [expr { double($x) / $dbu }]
    if { $um < $x0 || $um > $x1 } {
      continue
    }
    set phase [expr { fmod($um - $core_x - $offset + 10 * $pitch, $pitch) }]
    if { $phase > $pitch - $clearance || $phase < $pair_width + $clearance } {
      continue
    }
    lappend tracks $um
  }
  return $tracks
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

# Spreads the pins evenly over the free tracks of one edge
proc place_row { names edge layer_name x0 x1 } {
  set tracks [free_tracks $layer_name $x0 $x1]
  set count [llength $names]
  set room [llength $tracks]
  if { $count == 0 } {
    return
  }
  if { $room < 2 * $count } {
    utl::error FLW 102 "$count pins need at least [expr {2 * $count}] tracks on $edge between $x0 and $x1, found $room"
  }
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set y [expr { $edge eq "north" ? double([$die yMax]) / $dbu : 0.0 }]
  set step [expr { double($room) / $count }]
  for { set i 0 } { $i < $count } { incr i } {
    set x [lindex $tracks [expr { int(($i + 0.5) * $step) }]]
    place_pin -pin_name [lindex $names $i] -layer $layer_name -location [list $x $y] \
      -pin_size {0.024 0.192} -force_to_die_boundary
  }
}

# Puts each pin on the free track nearest its wanted x, in order along the
# edge, so that a pin follows the block pin that it feeds
proc place_row_at { wanted edge layer_name x0 x1 } {
  set tracks [free_tracks $layer_name $x0 $x1]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set y [expr { $edge eq "north" ? double([$die yMax]) / $dbu : 0.0 }]
  set pitch [expr { [lindex $tracks 1] - [lindex $tracks 0] }]
  foreach a [lrange $tracks 0 end-1] b [lrange $tracks 1 end] {
    set pitch [expr { min($pitch, $b - $a) }]
  }
  set next 0
  foreach item [lsort -real -index 1 $wanted] {
    lassign $item name x
    while { $next < [llength $tracks] && [lindex $tracks $next] < $x - $pitch / 2 } {
      incr next
    }
    if { $next >= [llength $tracks] } {
      utl::error FLW 103 "no free track on $edge for $name at x $x"
    }
    place_pin -pin_name $name -layer $layer_name -location [list [lindex $tracks $next] $y] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    incr next 2
  }
}

# Spreads the pins evenly over the tracks of a horizontal layer on the west
# or east edge
proc place_column { names edge layer_name y0 y1 } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set tracks {}
  foreach y [$grid getGridY] {
    set um [expr { double($y) / $dbu }]
    if { $um >= $y0 && $um <= $y1 } {
      lappend tracks $um
    }
  }
  set count [llength $names]
  if { [llength $tracks] < 2 * $count } {
    utl::error FLW 105 "$count pins need at least [expr {2 * $count}] tracks on $edge between $y0 and $y1"
  }
  set x [expr { $edge eq "east" ? double([[$block getDieArea] xMax]) / $dbu : 0.0 }]
  set step [expr { double([llength $tracks]) / $count }]
  for { set i 0 } { $i < $count } { incr i } {
    set y [lindex $tracks [expr { int(($i + 0.5) * $step) }]]
    place_pin -pin_name [lindex $names $i] -layer $layer_name -location [list $x $y] \
      -pin_size {0.192 0.024} -force_to_die_boundary
  }
}
