# ==============================================================================
# clock_balance.tcl : slices and core brought to one clock arrival
# ==============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
# The trunks take LVT repeaters. With the tree's RVT buffer the trunk to an
# outer slice took 356 ps, and every other branch was padded to it.
set ::trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set ::pad_master [$db findMaster BUFx2_ASAP7_75t_R]
set clock_net [$block findNet clk]

proc centre_of { box } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# One trunk buffer at x, y (um), from net input to a new net named output
proc trunk_buffer { name x y input output } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $output]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# ------------------------------------------------------------------------------
# Root of the register tree
# ------------------------------------------------------------------------------

# The cells that the tree builder put on the port net, before any trunk
set core_roots {}
foreach iterm [$clock_net getITerms] {
  if { [$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]] } {
    lappend core_roots $iterm
  }
}
if { [llength $core_roots] == 0 } {
  utl::error FLW 530 "the clock port drives no tree"
}

# The pads go in front of one root. Where the tree builder left several
# roots on the port net, the others kept the core's gated branches about
# 300 ps early, so the roots are first joined behind one buffer at their
# centre.
if { [llength $core_roots] > 1 } {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $core_roots {
    lassign [centre_of [[$iterm getInst] getBBox]] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set count [llength $core_roots]
  set root_net [trunk_buffer clk_core_root [expr { $sum_x / $count }] [expr { $sum_y / $count }] \
    $clock_net clk_core_root_net]
  foreach iterm $core_roots {
    $iterm disconnect
    $iterm connect $root_net
  }
  utl::info FLW 529 "$count roots of the core's tree joined behind clk_core_root"
  set core_roots [list [[$block findInst clk_core_root] findITerm A]]
}

# ------------------------------------------------------------------------------
# Trunks of one length
# ------------------------------------------------------------------------------

# Every branch, the core's included, gets a trunk of the same repeaters and
# the same length along the middle of the spine. With trunks only to the
# slices and R pads in front of the core, the branches met at SS but the
# core's registers were 70 ps early at FF, since a wire-led trunk slows by
# a third from FF to SS and a small buffer by 2.4 times; the top's hold
# repair then padded every port path into the outer slices past their
# budgets. A branch shorter than the longest goes beyond its end along the
# spine and back, and the core's trunk goes east and back to its root.
set slice_top [expr { double([[[[lindex $::slice_clock_pins 0] getInst] getBBox] yMax]) / $dbu }]
set core_top [expr { double([[$block getCoreArea] yMax]) / $dbu }]
set spine_y [expr { ($slice_top + $core_top) / 2.0 }]
lassign [centre_of [[lindex [$clock_net getBTerms] 0] getBBox]] root_x root_y
set repeater_pitch 100.0

set branch_ends {}
foreach iterm $::slice_clock_pins {
  lassign [centre_of [$iterm getBBox]] pin_x pin_y
  lappend branch_ends [list [[$iterm getInst] getName] $iterm $pin_x [expr { $slice_top + 1.0 }]]
}
set core_root_iterm [lindex $core_roots 0]
lassign [centre_of [[$core_root_iterm getInst] getBBox]] core_x core_y
lappend branch_ends [list core $core_root_iterm $core_x $core_y]

set trunk_length 0.0
foreach end $branch_ends {
  set trunk_length [expr { max($trunk_length, abs([lindex $end 2] - $root_x)) }]
}
set trunk_count [expr { max(1, int(ceil($trunk_length / $repeater_pitch))) }]

# One buffer beside the clock pin drives the five trunks, so that the
# port's driver sees one load and not five wires
set trunk_root_net [trunk_buffer clk_trunk_root $root_x [expr { $core_top - 2.0 }] $clock_net clk_trunk_root_net]

# Point at distance s along a path from x0 on the spine that turns at xt
# and ends at x1
proc folded_x { x0 xt x1 s } {
  set out [expr { abs($xt - $x0) }]
  if { $s <= $out } {
    return [expr { $x0 + ($xt > $x0 ? $s : -$s) }]
  }
  set s [expr { $s - $out }]
  return [expr { $xt + ($x1 > $xt ? $s : -$s) }]
}

foreach end $branch_ends {
  lassign $end name iterm end_x end_y
  set direct [expr { abs($end_x - $root_x) }]
  set extra [expr { ($trunk_length - $direct) / 2.0 }]
  if { $name eq "core" } {
    set turn_x [expr { $root_x + $trunk_length / 2.0 }]
  } elseif { $end_x >= $root_x } {
    set turn_x [expr { $end_x + $extra }]
  } else {
    set turn_x [expr { $end_x - $extra }]
  }
  set net $trunk_root_net
  for { set step 1 } { $step <= $trunk_count } { incr step } {
    set x [folded_x $root_x $turn_x $end_x [expr { $trunk_length * $step / $trunk_count }]]
    set y [expr { $step == $trunk_count ? $end_y : $spine_y }]
    set net [trunk_buffer ${name}_clk_trunk_$step $x $y $net ${name}_clk_$step]
  }
  $iterm disconnect
  $iterm connect $net
  utl::info FLW 523 [format "%s clock trunk: %d repeaters over %.0f um, %.0f um direct" \
    $name $trunk_count $trunk_length $direct]
}

# ------------------------------------------------------------------------------
# Timing of the built clocks
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean arrival of the slice's own registers behind its clock pin, from the
# slice's slow view
set stream [open $::env(SLICE_ABSTRACT)/vlsq_slice_slow.latency]
set slice_latency [string trim [read $stream]]
close $stream

# Clock arrival at one pin at the slow corner, midway between early and late
proc clock_arrival_at { pin { scene slow } } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    utl::error FLW 531 "no clock arrival at $pin"
  }
  return [expr { ($early + $late) / 2.0 }]
}

# A chain of count small buffers put in front of one pin, beside it
proc pad_clock_pin { iterm count round } {
  set block [ord::get_db_block]
  set driver_net [$iterm getNet]
  set location [[$iterm getInst] getLocation]
  set base "[[$iterm getInst] getName]_clk_pad${round}"
  $iterm disconnect
  for { set step 1 } { $step <= $count } { incr step } {
    set inst [odb::dbInst_create $block $::pad_master ${base}_$step]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${base}_${step}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $driver_net
    [$inst findITerm Y] connect $net
    set driver_net $net
  }
  $iterm connect $driver_net
}

# ------------------------------------------------------------------------------
# Arrivals after the tree
# ------------------------------------------------------------------------------

# Core registers first, then the registers of each slice: its pin's
# arrival plus the slice's own latency. Each branch is padded at the input
# of its last trunk buffer, because the slice's clock pin is a heavy load.
proc branch_arrivals { slice_latency core_root { scene slow } } {
  set block [ord::get_db_block]
  set arrivals [list [list core $core_root [mean_clock_arrival clk $scene]]]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "vlsq_slice" } {
      continue
    }
    set last_buffer {}
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set last_buffer [[$iterm getInst] findITerm A]
      }
    }
    lappend arrivals [list [$inst getName] $last_buffer \
      [expr { [clock_arrival_at [$inst getName]/clk $scene] + $slice_latency }]]
  }
  return $arrivals
}

proc arrival_summary { arrivals } {
  return [join [lmap entry $arrivals { format "%s %.0f" [lindex $entry 0] [lindex $entry 2] }] ", "]
}

set arrivals [branch_arrivals $slice_latency [lindex $core_roots 0]]
utl::info FLW 532 "clock arrivals before balancing (ps): [arrival_summary $arrivals]"

# ------------------------------------------------------------------------------
# Padding
# ------------------------------------------------------------------------------

# Branches that arrive early are delayed to the latest, so that every port
# path between the top and a slice sees one clock at both ends. A pad is
# taken as 16 ps at first, and a later round pads what is left with the
# delay that the round before showed. A branch takes at most 16 pads a
# round, since a larger gap is a fault of the trunk and not of its length.
set ::pad_delay 16.0
proc balance_round { round slice_latency core_root } {
  set arrivals [branch_arrivals $slice_latency $core_root]
  set latest [tcl::mathfunc::max {*}[lmap entry $arrivals { lindex $entry 2 }]]
  set added 0
  foreach entry $arrivals {
    lassign $entry name pin arrival
    set count [expr { min(16, int(round(($latest - $arrival) / $::pad_delay))) }]
    if { $count > 0 } {
      pad_clock_pin $pin $count $round
      incr added $count
    }
  }
  if { $added == 0 } {
    return 0
  }
  detailed_placement
  estimate_parasitics -placement
  set gained 0.0
  foreach old $arrivals new [branch_arrivals $slice_latency $core_root] {
    set gained [expr { $gained + [lindex $new 2] - [lindex $old 2] }]
  }
  set ::pad_delay [expr { max(4.0, $gained / $added) }]
  utl::info FLW 533 [format "round %d: %d pads of %.1f ps, arrivals (ps): %s" $round $added $::pad_delay \
    [arrival_summary [branch_arrivals $slice_latency $core_root]]]
  return $added
}

for { set round 1 } { $round <= 2 } { incr round } {
  if { [balance_round $round $slice_latency [lindex $core_roots 0]] == 0 } {
    break
  }
}
set arrivals [branch_arrivals $slice_latency [lindex $core_roots 0]]

# ------------------------------------------------------------------------------
# Ring registers behind the test clock mux
# ------------------------------------------------------------------------------

# The tree builder stops at the test clock mux, which drove the ring node's
# registers with no tree (a clock slew of 503 ps at SS). The mux's output
# is split into leaf buffers, each placed at the middle of its registers.
set ring_net [$block findNet ring_clk]
set ring_mux {}
while { $ring_mux eq {} } {
  set loads [lmap iterm [$ring_net getITerms] { expr { [$iterm isInputSignal] ? [$iterm getInst] : [continue] } }]
  set loads [lsort -unique $loads]
  if { [llength $loads] != 1 } {
    utl::error FLW 550 "ring_clk reaches [llength $loads] cells, the test clock mux alone expected"
  }
  set cell [lindex $loads 0]
  if { ![string match BUF* [[$cell getMaster] getName]] } {
    set ring_mux $cell
    break
  }
  set ring_net [[$cell findITerm Y] getNet]
}

# The mux is mapped as an OA222 with ring_clk on B2 and C2 and clk on A2
# and C1. Any other mapping stops the flow, since the pins below are named.
if { [[$ring_mux findITerm B2] getNet] ne $ring_net || [[$ring_mux findITerm C2] getNet] ne $ring_net ||
     [[$ring_mux findITerm A2] getNet] ne [[$ring_mux findITerm C1] getNet] } {
  utl::error FLW 551 "[$ring_mux getName] is not the OA222 test clock mux that this step expects"
}
set ring_mux_net [[$ring_mux findITerm Y] getNet]
set ring_sinks [lmap iterm [$ring_mux_net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
set ring_sinks [lsort -command { apply { { a b } {
  expr { [lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0] } } } } $ring_sinks]
# The registers are grouped in x order into leaves of at most 24 and
# 30 um across. Split into two halves by x, most of them sat in a few um
# at the column's east edge while the other half spread over 127 um, and
# that leaf gave 96.5 ps of clock slew at TT.
set ring_groups {}
set group {}
set group_x0 0
set group_y0 0
set group_y1 0
set dbu_leaf [$block getDbUnitsPerMicron]
foreach iterm $ring_sinks {
  lassign [[$iterm getInst] getLocation] x y
  set y0 [expr { [llength $group] ? min($group_y0, $y) : $y }]
  set y1 [expr { [llength $group] ? max($group_y1, $y) : $y }]
  if { [llength $group] && ([llength $group] >= 24 || $x - $group_x0 > 30 * $dbu_leaf || $y1 - $y0 > 30 * $dbu_leaf) } {
    lappend ring_groups $group
    set group {}
    set y0 $y
    set y1 $y
  }
  if { ![llength $group] } {
    set group_x0 $x
  }
  lappend group $iterm
  set group_y0 $y0
  set group_y1 $y1
}
lappend ring_groups $group
set ring_leaf_master [$db findMaster BUFx12f_ASAP7_75t_L]
set ring_leaves {}
foreach part $ring_groups {
  set name ring_clk_leaf_[llength $ring_leaves]
  set xs [lmap iterm $part { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $part { lindex [[$iterm getInst] getLocation] 1 }]
  set inst [odb::dbInst_create $block $ring_leaf_master $name]
  $inst setLocation [expr { int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2) }] \
    [expr { int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2) }]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $part {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $ring_mux_net
  [$inst findITerm Y] connect $net
  lappend ring_leaves $inst
}
$ring_mux_net setSigType CLOCK

# The mux is an OA222x2, which took 148 ps at SS into the two leaves and
# their wire, so one buffer beside it drives the leaves
set ring_root [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_L] ring_clk_root]
$ring_root setLocation {*}[$ring_mux getLocation]
$ring_root setPlacementStatus PLACED
set ring_root_net [odb::dbNet_create $block ring_clk_root_net]
$ring_root_net setSigType CLOCK
foreach leaf $ring_leaves {
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $ring_root_net
}
[$ring_root findITerm A] connect $ring_mux_net
[$ring_root findITerm Y] connect $ring_root_net
detailed_placement
estimate_parasitics -placement
utl::info FLW 552 "[llength $ring_sinks] ring registers behind [$ring_mux getName] on [llength $ring_leaves] leaf buffers"

# In shift and capture the ring registers run on clk through the mux, and
# their paths from rst_n and the core registers are held against the core's
# mean arrival. The flow's constraints stop clk at the mux, so the delay
# through mux and leaves is taken from ring_clk, and the mux's clk pins are
# moved up the core tree and then padded until the ring registers arrive
# with the core's registers.
proc ring_arrival { mux leaves } {
  set through 0.0
  foreach leaf $leaves {
    set through [expr { $through + [clock_arrival_of ring_clk [$leaf getName]/Y] }]
  }
  set through [expr { $through / [llength $leaves] - [clock_arrival_of ring_clk [$mux getName]/B2] }]
  return [expr { [clock_arrival_of clk [$mux getName]/A2] + $through }]
}
proc clock_arrival_of { clock pin } {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    utl::error FLW 553 "no $clock arrival at $pin"
  }
  return [expr { ($early + $late) / 2.0 }]
}
proc move_ring_clock_pins { mux net } {
  foreach pin {A2 C1} {
    [$mux findITerm $pin] disconnect
    [$mux findITerm $pin] connect $net
  }
}

set core_arrival [mean_clock_arrival clk slow]
set ring_before [ring_arrival $ring_mux $ring_leaves]
while { [ring_arrival $ring_mux $ring_leaves] > $core_arrival + 10.0 } {
  set tap [[$ring_mux findITerm A2] getNet]
  set driver {}
  foreach iterm [$tap getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq {} || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]] } {
    break
  }
  move_ring_clock_pins $ring_mux [[$driver findITerm A] getNet]
  estimate_parasitics -placement
}
set ring_pads 0
while { [ring_arrival $ring_mux $ring_leaves] < $core_arrival - 12.0 && $ring_pads < 16 } {
  set tap [[$ring_mux findITerm A2] getNet]
  set ring_gap [expr { abs([ring_arrival $ring_mux $ring_leaves] - $core_arrival) }]
  incr ring_pads
  set inst [odb::dbInst_create $block $::pad_master ring_clk_pad_$ring_pads]
  $inst setLocation {*}[$ring_mux getLocation]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ring_clk_pad_${ring_pads}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $tap
  [$inst findITerm Y] connect $net
  move_ring_clock_pins $ring_mux $net
  detailed_placement
  estimate_parasitics -placement

  # A pad that takes the ring further from the core than before comes out
  if { abs([ring_arrival $ring_mux $ring_leaves] - $core_arrival) > $ring_gap } {
    move_ring_clock_pins $ring_mux $tap
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ring_pads -1
    estimate_parasitics -placement
    break
  }
}
utl::info FLW 554 [format "ring registers on clk at %.0f ps (%.0f before), core at %.0f ps, %d pads" \
  [ring_arrival $ring_mux $ring_leaves] $ring_before $core_arrival $ring_pads]

global_connect

set spread [expr { [tcl::mathfunc::max {*}[lmap entry $arrivals { lindex $entry 2 }]] - \
  [tcl::mathfunc::min {*}[lmap entry $arrivals { lindex $entry 2 }]] }]
if { $spread > 30.0 } {
  utl::warn FLW 534 [format "clock arrivals still spread over %.0f ps" $spread]
}

# ------------------------------------------------------------------------------
# rst_n delay for the test modes
# ------------------------------------------------------------------------------

# In shift and capture rst_n is timed against clk, and it reached the
# reset synchronizers of the core and of the ring 33 ps after the port,
# 59 ps too early for removal at FF (101 ps at SS). The flow's constraints
# leave the reset ports without hold checks, so repair never pads them.
# Three delay cells (about 105 ps at FF) go between the port and its
# buffer, and are held through the later repairs.
set reset_port_net [$block findNet rst_n]
set reset_loads [lmap iterm [$reset_port_net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
if { ![llength $reset_loads] } {
  utl::error FLW 556 "rst_n drives no cell"
}
set reset_delay_master [$db findMaster HB4xp67_ASAP7_75t_R]
set reset_delay_cells {}
set reset_tap $reset_port_net
set reset_location [[[lindex $reset_loads 0] getInst] getLocation]
for { set step 1 } { $step <= 3 } { incr step } {
  set inst [odb::dbInst_create $block $reset_delay_master rst_n_delay_$step]
  $inst setLocation {*}$reset_location
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block rst_n_delay_${step}_net]
  [$inst findITerm A] connect $reset_tap
  [$inst findITerm Y] connect $net
  set reset_tap $net
  lappend reset_delay_cells rst_n_delay_$step
}
foreach iterm $reset_loads {
  $iterm disconnect
  $iterm connect $reset_tap
}
global_connect
detailed_placement
estimate_parasitics -placement
set_dont_touch [get_cells $reset_delay_cells]
utl::info FLW 555 "[llength $reset_delay_cells] delay cells between rst_n and its [llength $reset_loads] loads"

# The repair after the tree may resize its buffers, which left the core's
# registers 100 ps behind the slices' after balancing. The tree, trunks
# and pads are held as built.
set clock_cells {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]] } {
      lappend clock_cells [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $clock_cells]
utl::info FLW 535 "[llength $clock_cells] clock buffers held as built"

# The TCM inputs run from a south-edge pin through the port buffer to the
# slice's pin above it. The repairs read the input delay against a
# reference register chosen for both corners at once, up to 28 ps before
# the mean arrival at FF, so they padded hold on paths that meet it at FF
# alone. The band under a slice had no room for the pads near its pins, so
# the legalizer put them up to 40 um away, and u_slice3's TCM data inputs
# then missed setup by up to 101 ps. These nets are held as they stand
# through every later repair, up to the first that has another load (the
# TCM credit inputs also reach the top's own registers). Sign-off's hold at
# FF, one corner at a time, judges them, and the ECO stage pads any that
# misses.
set held 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "vlsq_slice" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![string match tcm_* [[$iterm getMTerm] getName]] || ![$iterm isInputSignal] } {
      continue
    }
    set net [$iterm getNet]
    while { $net ne "NULL" && [llength [lmap other [$net getITerms] { expr { [$other isInputSignal] ? 1 : [continue] } }]] == 1 } {
      $net setDoNotTouch 1
      incr held
      set driver "NULL"
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] } {
          set driver [$other getInst]
        }
      }
      if { $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
}
utl::info FLW 540 "$held nets of the slices' TCM inputs held through the repairs"

source $::env(PROJECT_ROOT)/flow/scripts/cts_post.tcl

# The repair left the core's registers about 100 ps behind the slices'
# even with the tree held, so one more round is padded after it
estimate_parasitics -placement
utl::info FLW 536 "clock arrivals after repair (ps): [arrival_summary [branch_arrivals $slice_latency [lindex $core_roots 0]]]"
unset_dont_touch [get_cells $clock_cells]
balance_round 3 $slice_latency [lindex $core_roots 0]

# The branches at FF, with the slice's fast view's latency
set stream [open $::env(SLICE_ABSTRACT)/vlsq_slice_fast.latency]
set fast_latency [string trim [read $stream]]
close $stream
utl::info FLW 538 "clock arrivals at FF (ps): [arrival_summary [branch_arrivals $fast_latency [lindex $core_roots 0] fast]]"

# ------------------------------------------------------------------------------
# Repair buffers of the TCM ports
# ------------------------------------------------------------------------------

# Hold buffers between a TCM port and its slice's pin belong to no group,
# so the legalizer put them beside the band's mouths at the column's
# corners, and their nets crossed the mouth twice (97 nets under u_slice1
# alone, where global routing overflowed). Every buffer that touches the
# band's cells or a slice's TCM pin joins the band, until none is left.
set band_group [$block findGroup south_band]
set joined 0
set found 1
while { $found } {
  set found 0
  foreach inst [$block getInsts] {
    if { [$inst getGroup] ne "NULL" || ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set near_band 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        set group [[$other getInst] getGroup]
        if { ($group ne "NULL" && [$group getName] eq "south_band") ||
             ([[[$other getInst] getMaster] isBlock] && [string match tcm_* [[$other getMTerm] getName]]) } {
          set near_band 1
          break
        }
      }
    }
    if { $near_band } {
      $band_group addInst $inst
      incr joined
      set found 1
    }
  }
}
detailed_placement
global_connect
utl::info FLW 537 "$joined buffers of the TCM ports joined the band"
