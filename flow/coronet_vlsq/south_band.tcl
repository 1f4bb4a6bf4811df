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
