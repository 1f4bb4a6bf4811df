# ==============================================================================
# global_route.tcl : band under the slices closed to through wires
# ==============================================================================

# The band under the slices is the straightest way from the ring, scan and
# test pins on the west edge to the centre, and their nets crowded its
# 3.8 um mouth at the inner end of u_slice1, where detailed routing left
# 235 violations. The band's horizontal layers keep a tenth of their tracks
# for the TCM port buffers' own wires, so that through wires take the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr { double([[$block getCoreArea] yMin]) / $dbu }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "vlsq_slice" } {
    continue
  }
  set box [$inst getBBox]
  set band [list [expr { double([$box xMin]) / $dbu }] $core_bottom \
    [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMin]) / $dbu }]]
  foreach layer {M2 M4 M6} {
    set_global_routing_region_adjustment $band -layer $layer -adjustment 0.9
  }
}

# The router's own settings, from the tool include
source $::env(GLOBAL_ROUTE_HOOK)
