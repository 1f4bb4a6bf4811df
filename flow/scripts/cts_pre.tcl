# ==============================================================================
# cts_pre.tcl : clock wire estimate before the tree
# ==============================================================================

# The platform prices clock wires at 51 ohm/um, but the tree routes on M5
# with 19, which overstated insertion delay by more than half
set_wire_rc -clock -layer M5
