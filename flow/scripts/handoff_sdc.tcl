# ==============================================================================
# handoff_sdc.tcl : one mode's constraints as they resolve on the layout
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/kit_libs.tcl

# The port delays count from the register nearest the mean clock arrival,
# which is found at SS, the corner of the port budgets
foreach lib [kit_libs SS] {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

read_db $::env(IN_DB)
read_spef $::env(IN_SPEF)

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(VIEW_LEVEL)/$::env(VIEW_MODE).sdc
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(OUT_SDC)
