# ==============================================================================
# final_report.tcl : resistance of the top supply layers
# ==============================================================================

# Values of the platform's extraction rules, in ohm a square
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
