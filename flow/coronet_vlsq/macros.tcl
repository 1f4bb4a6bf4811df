# ==============================================================================
# macros.tcl : slices in a row, descriptor table at the centre
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/macro_access.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc macros_of { master } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend found $inst
    }
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $found]
}

# ------------------------------------------------------------------------------
# Slices, inner ends toward the centre
# ------------------------------------------------------------------------------

set slices [macros_of vlsq_slice]
if { [llength $slices] != 4 } {
  utl::error FLW 211 "expected 4 slices, found [llength $slices]"
}
foreach inst $slices origin $::env(SLICE_ORIGINS) orient $::env(SLICE_ORIENTS) {
  place_macro -macro_name [$inst getName] -location [list $origin $::env(SLICE_Y)] \
    -orientation $orient -exact
}

# ------------------------------------------------------------------------------
# Descriptor table on the centre's south edge, pins facing the centre
# ------------------------------------------------------------------------------

# Each table stands against the inner end of a slice with its pins toward
# the top logic. Turned the other way, its pins faced the slice, and its tie
# cells and buffers spilled into the band under the slice, whose mouth then
# carried more wires than it has tracks.
set tables [macros_of fakeregfile_64x64]
if { [llength $tables] != 2 } {
  utl::error FLW 212 "expected 2 descriptor table macros, found [llength $tables]"
}
set slice1_box [[lindex $slices 1] getBBox]
set slice2_box [[lindex $slices 2] getBBox]
set table_width 8.36
set table_gap [lindex $::env(MACRO_PLACE_HALO) 0]

# The table's M4 pins meet the 48 nm tracks only on a 48 nm origin, so the
# macros stand 36 nm above the core's edge
set table_y 0.576
set west_x [pin_edge_x [expr { double([$slice1_box xMax]) / $dbu + $table_gap }] $table_width MY up]
set east_x [pin_edge_x [expr { double([$slice2_box xMin]) / $dbu - $table_gap - $table_width }] \
  $table_width R0 down]
place_macro -macro_name [[lindex $tables 1] getName] -location [list $west_x $table_y] \
  -orientation MY -exact
place_macro -macro_name [[lindex $tables 0] getName] -location [list $east_x $table_y] \
  -orientation R0 -exact
foreach inst $tables {
  block_pin_column $inst
}

# ------------------------------------------------------------------------------
# Fixed for the macro placer
# ------------------------------------------------------------------------------

foreach inst [concat $slices $tables] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-40s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }]]
}

# ------------------------------------------------------------------------------
# Channels between neighbouring slices
# ------------------------------------------------------------------------------

# The channels carry only wires: their rows are too short for taps
foreach { west east } [list [lindex $slices 0] [lindex $slices 1] [lindex $slices 2] [lindex $slices 3]] {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  create_blockage -region [list \
    [expr { double([$west_box xMax]) / $dbu }] [expr { double([$west_box yMin]) / $dbu }] \
    [expr { double([$east_box xMin]) / $dbu }] [expr { double([$east_box yMax]) / $dbu }]]
}

# ------------------------------------------------------------------------------
# Top logic in the centre
# ------------------------------------------------------------------------------

# Left free, the top logic spread along the spine, and its nets to the
# centre crossed the spine beside u_slice2 on more wires than it has tracks.
# The logic of synthesis is held to the centre column in global placement,
# and south_band.tcl drops the region before legalizing.
set region [odb::dbRegion_create $block top_logic]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$slice1_box xMax] [$core yMin] [$slice2_box xMin] [$core yMax]
set group [odb::dbGroup_create $region top_logic]

set members 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    continue
  }
  $group addInst $inst
  incr members
}
utl::info FLW 213 "$members cells held to the centre column"
