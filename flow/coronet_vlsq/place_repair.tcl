# ==============================================================================
# place_repair.tcl : setup repair of the placed top
# ==============================================================================

# Placement buffers only for slew and load, so the placed layout still
# carried the dispatch inputs and the TCM credit loop on small buffers,
# 150 to 630 ps short. Setup is repaired here against the ideal clock,
# which the balanced tree reproduces, so that the placed figures show what
# the tree stage will start from.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -verbose

detailed_placement
utl::info FLW 561 "placement violations after setup repair: [check_placement -verbose]"
estimate_parasitics -placement
