# ==============================================================================
# handoff_views.tcl : hand-off views of one level at one corner
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/kit_libs.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set level    $::env(VIEW_LEVEL)
set corner   $::env(VIEW_CORNER)
set out      $::env(OUT_DIR)

# One corner a session, so that each view keeps its own clock-to-output
foreach lib [kit_libs [dict get {slow SS typical TT fast FF} $corner]] {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

read_db $::env(IN_DB)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner's file holds the
# same values. The timing view is written from the file as delivered.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${level}_$corner.spef
read_spef $out/${level}_$corner.spef

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------

# The functional constraints without their driving cells, which would count
# into every arc of the view, read after the wires as sign-off reads them
set ::sdc_without_drivers 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level/func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
