# ==============================================================================
# export_def.tcl : database of one stage written as DEF and netlist
# ==============================================================================

read_db $::env(IN_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
