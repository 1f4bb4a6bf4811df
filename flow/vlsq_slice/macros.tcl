# ==============================================================================
# macros.tcl : slice SRAM columns, pin edges toward the logic
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/macro_access.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]

proc macros_of { master pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $found]
}

proc expect_count { insts count what } {
  if { [llength $insts] != $count } {
    utl::error FLW 201 "expected $count $what macros, found [llength $insts]"
  }
}

# The columns start on an M4 track at 4.8 um, 4.26 um above the core, so
# that the band below them carries the TCM wires from the south pins.
set column_y 4.8

# ------------------------------------------------------------------------------
# Index buffer on the outer (west) edge, pins east
# ------------------------------------------------------------------------------

set idx [macros_of fakeram_256x128 *]
expect_count $idx 1 "index buffer"
set idx_x [pin_edge_x $core_x0 16.72 MY up]
place_macro -macro_name [[lindex $idx 0] getName] -location [list $idx_x $column_y] \
  -orientation MY -exact

# ------------------------------------------------------------------------------
# Store data buffer on the inner (east) edge, pins west
# ------------------------------------------------------------------------------

set regfile_width 8.36
set regfile_height 33.6

set sdb [macros_of fakeregfile_128x64 *sdb*]
expect_count $sdb 2 "store data buffer"
set sdb_x [pin_edge_x [expr { $core_x1 - $regfile_width }] $regfile_width R0 down]
set y $column_y
foreach inst $sdb {
  place_macro -macro_name [$inst getName] -location [list $sdb_x $y] -orientation R0 -exact
  set y [expr { $y + $regfile_height }]
}

# ------------------------------------------------------------------------------
# Load return buffer, 35 um west of the SDB, pins east toward it
# ------------------------------------------------------------------------------

set lrb [macros_of fakeregfile_128x64 *lrb*]
expect_count $lrb 2 "load return buffer"
set lrb_x [pin_edge_x [expr { $sdb_x - 35.0 - $regfile_width }] $regfile_width MY down]
set y $column_y
foreach inst $lrb {
  place_macro -macro_name [$inst getName] -location [list $lrb_x $y] -orientation MY -exact
  set y [expr { $y + $regfile_height }]
}

# ------------------------------------------------------------------------------
# Pin columns of the register files
# ------------------------------------------------------------------------------

foreach inst [concat $sdb $lrb] {
  block_pin_column $inst
}

# ------------------------------------------------------------------------------
# Fixed for the macro placer
# ------------------------------------------------------------------------------

foreach inst [concat $idx $sdb $lrb] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-40s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }]]
}

