# ==============================================================================
# cts_pre.tcl : clock wire estimate and SRAM clock pins before the tree
# ==============================================================================

# The platform prices clock wires at 51 ohm/um, but the tree routes on M5
# with 19, which overstated insertion delay by more than half
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# SRAM clock pins off the clock net
# ------------------------------------------------------------------------------

# The tree builder gives SRAMs a macro tree of their own, which clocks them
# well before the registers that read them and costs hold buffers on every
# input. Their clock pins are taken off the net here, and cts_post.tcl
# hangs each on a leaf of the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match fake* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [[$iterm getMTerm] getName] in {clk rclk wclk} && $net ne "NULL" } {
      lappend ::sram_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 501 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net"
