# ==============================================================================
# south_band.tcl : band under the slices kept for the TCM port buffers
# ==============================================================================

# The rows under each slice are the nearest free rows to the descriptor
# tables and to the west edge's scan and ring pins, so the legalizer put
# tie cells, hold buffers and the scan enable's buffers there, and their
# wires to the centre crowded the gap between a table and its slice. The
# band becomes an exclusive region that holds only the TCM port buffers.
set block [ord::get_db_block]
set core_bottom [[$block getCoreArea] yMin]

set region [odb::dbRegion_create $block south_band]
$region setRegionType EXCLUSIVE
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "vlsq_slice" } {
    set box [$inst getBBox]
    odb::dbBox_create $region [$box xMin] $core_bottom [$box xMax] [$box yMin]
  }
}

set group [odb::dbGroup_create $region south_band]
set members 0
foreach bterm [$block getBTerms] {
  if { ![string match tcm* [$bterm getName]] || [$bterm getNet] eq "NULL" } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { ![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL" } {
      $group addInst $inst
      incr members
    }
  }
}
utl::info FLW 214 "$members TCM port buffers held to the band under the slices"

# ------------------------------------------------------------------------------
# Spine repeaters
# ------------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/coronet_vlsq/spine_repeaters.tcl

# ------------------------------------------------------------------------------
# Centre column released
# ------------------------------------------------------------------------------

# The column's region holds the top logic together in global placement.
# The legalizer keeps every cell of no group out of a group's region, so
# port buffers, repeaters and every later repair buffer that wanted to
# stand in the column were pushed to its edges, and their nets crossed the
# edge twice (1,352 nets against 1,265 tracks at the east edge, where
# global routing gave up). From here on the cells keep the places that
# global placement gave them, and the region is dropped.
set top_group [$block findGroup top_logic]
set column [$top_group getRegion]
odb::dbGroup_destroy $top_group
odb::dbRegion_destroy $column
utl::info FLW 217 "centre column region released after global placement"
