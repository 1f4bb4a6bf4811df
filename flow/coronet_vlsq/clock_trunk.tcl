# ==============================================================================
# clock_trunk.tcl : slices and SRAMs off the clock net before the tree
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/cts_pre.tcl

# The tree builder put the four slices and the SRAMs on one macro tree along
# the spine, 88 levels deep, with a leaf of 1.7 ns to the slices. The slice
# clock pins are therefore taken off the net like the SRAM pins, the tree is
# built over the top's own registers in the centre column alone, and
# clock_balance.tcl gives each slice a trunk of its own along the spine.
set ::slice_clock_pins {}
foreach iterm [[[ord::get_db_block] findNet clk] getITerms] {
  if { [[[$iterm getInst] getMaster] getName] eq "vlsq_slice" } {
    lappend ::slice_clock_pins $iterm
    $iterm disconnect
  }
}
if { [llength $::slice_clock_pins] != 4 } {
  utl::error FLW 521 "expected 4 slice clock pins on clk, found [llength $::slice_clock_pins]"
}
utl::info FLW 522 "4 slice clock pins taken off the clock net"
