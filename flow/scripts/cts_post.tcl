# ==============================================================================
# cts_post.tcl : port budgets against the built tree, then repair
# ==============================================================================

# The port delays count from the mean clock arrival at the registers, which
# the constraints can only compute once the tree exists, so they are read
# again here and the repair that the flow skipped runs after them
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
