# ==============================================================================
# tapcell.tcl : row cutting, end caps and well taps
# ==============================================================================

# Row pieces shorter than 14 um beside a macro get no tap, so they are
# dropped here and nothing can be placed in them
set tap_master $::env(TAP_CELL_NAME)

tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14

set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq $tap_master } {
    incr taps
  }
}
puts "tap and end cap cells: $taps"
