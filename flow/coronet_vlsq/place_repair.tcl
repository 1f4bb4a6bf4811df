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

# ------------------------------------------------------------------------------
# Output port buffers
# ------------------------------------------------------------------------------

# Setup repair also takes out port buffers, and 16 scan_out ports were left
# on the AND gates of their test_mode mask, which sign-off refuses. Each
# output port driven by a cell other than a buffer gets a buffer again, at
# its pin, and the cells on its net move behind that buffer.
set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "OUTPUT" } {
    continue
  }
  set net [$bterm getNet]
  set driver {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq {} || [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set name port_buffer_$port_buffers
  set inst [odb::dbInst_create $block $port_buffer_master $name]
  set inner [odb::dbNet_create $block ${name}_net]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$inst findITerm A] connect $inner
  [$inst findITerm Y] connect $net
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  incr port_buffers
}
utl::info FLW 562 "$port_buffers output ports given a buffer again"

# The repair also rebuilt disp_valid's input buffer into the logic behind
# it, so every input port whose net reaches a cell other than a buffer gets
# one again, at its pin, in front of all its loads. The clock ports are
# left to the tree.
set input_buffers 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk ring_clk} } {
    continue
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  if { ![llength $loads] || ![llength [lmap iterm $loads {
         expr { [string match BUF* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm } }]] } {
    continue
  }
  set name input_buffer_$input_buffers
  set inst [odb::dbInst_create $block $port_buffer_master $name]
  set inner [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $inner
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  incr input_buffers
}
global_connect
utl::info FLW 563 "$input_buffers input ports given a buffer again"

detailed_placement
utl::info FLW 561 "placement violations after setup repair: [check_placement -verbose]"
estimate_parasitics -placement
