# ==============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ==============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# ------------------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------------------

# The chains are ordered by where the flops land, so the cells get a quick
# placement first; the flow's own placement follows with the chains in place
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# ------------------------------------------------------------------------------
# Scan flops and their places
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    set clock_net [[$inst findITerm CLK] getNet]
    lappend flops [list $inst \
      [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
      [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }] \
      [expr { $clock_net eq "NULL" ? "" : [$clock_net getName] }]]
  }
}
set count [llength $flops]
if { $count < $chains } {
  utl::error FLW 401 "$count scan flops cannot fill $chains chains"
}

# ------------------------------------------------------------------------------
# First stages of synchronizers
# ------------------------------------------------------------------------------

# A flop whose D comes straight from a flop on another clock net, or whose
# name marks it, may be a synchronizer's first stage and must not end a chain
proc first_stage { inst } {
  foreach pattern $::env(SCAN_FIRST_STAGE_PATTERNS) {
    if { [string match $pattern [$inst getName]] } {
      return 1
    }
  }
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  if { $data eq "NULL" } {
    return 1
  }
  foreach iterm [$data getITerms] {
    set driver [$iterm getInst]
    if { [$iterm isOutputSignal] && [regexp {^(DFF|SDF)} [[$driver getMaster] getName]] } {
      if { [[$driver findITerm CLK] getNet] ne $clock } {
        return 1
      }
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# Equal stripes by x, one a chain; each runs down the stripe's west half and
# back up its east half, so that it starts and ends near the north edge.
# With SCAN_GROUP_BY_CLOCK set, each half keeps the flops of one clock net
# (a clock gate's or the free clock's) together. The tree is balanced at
# the slow corner alone, and gated branches came out about 58 ps later than
# free ones at the fast corner, so a chain that hopped between them by
# location needed hold buffers on nearly every hop.
set group_by_clock [expr { [info exists ::env(SCAN_GROUP_BY_CLOCK)] && $::env(SCAN_GROUP_BY_CLOCK) }]
set by_x [lsort -real -index 1 $flops]
set order {}
for { set c 0 } { $c < $chains } { incr c } {
  set first [expr { $c * $count / $chains }]
  set last [expr { ($c + 1) * $count / $chains - 1 }]
  set stripe [lrange $by_x $first $last]
  set half [expr { [llength $stripe] / 2 }]
  set down [lsort -real -decreasing -index 2 [lrange $stripe 0 [expr { $half - 1 }]]]
  set up [lsort -real -index 2 [lrange $stripe $half end]]
  if { $group_by_clock } {
    set down [lsort -index 3 $down]
    set up [lsort -index 3 $up]
  }
  set chain {}
  foreach flop [concat $down $up] {
    lappend chain [lindex $flop 0]
  }
  for { set back 1 } { [first_stage [lindex $chain end]] } { incr back } {
    if { $back >= [llength $chain] } {
      utl::error FLW 402 "chain $c has no flop that may end it"
    }
    set swap_index [expr { [llength $chain] - 1 - $back }]
    set end_flop [lindex $chain end]
    lset chain end [lindex $chain $swap_index]
    lset chain $swap_index $end_flop
  }
  lappend order $chain
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Removes the tie and buffers that drove a scan output before stitching
proc drop_dead_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    if { [regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]] } {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        drop_dead_driver $input
      }
    }
  }
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# Scan chains of $::env(DESIGN_NAME), written by flow/scripts/scan_stitch.tcl"
puts $report "# chain position instance"

for { set c 0 } { $c < $chains } { incr c } {
  set scan_in [$block findBTerm "scan_in\[$c\]"]
  set scan_out [$block findBTerm "scan_out\[$c\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
    utl::error FLW 403 "no scan_in or scan_out port for chain $c"
  }

  set net [$scan_in getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_in_$c"]
    $scan_in connect $net
  }

  set position 0
  foreach inst [lindex $order $c] {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    puts $report "$c $position [$inst getName]"
    incr position
  }

  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if { $old ne "NULL" } {
    drop_dead_driver $old
  }
}
close $report

set lengths {}
foreach chain $order {
  lappend lengths [llength $chain]
}
utl::info FLW 404 "$chains scan chains over $count flops, lengths [lindex [lsort -integer $lengths] 0] to [lindex [lsort -integer $lengths] end]"
