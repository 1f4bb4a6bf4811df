# ==============================================================================
# eco.tcl : setup ECO on the routed top
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/kit_libs.tcl
set platform $::env(FLOW_HOME)/platforms/asap7

# Slack aimed for at SS, and the least hold slack left at either corner (ps).
# Sign-off's parasitics read hold at FF on the inputs of u_slice0 15 ps
# lower than this extraction, so the floor is twice the flow's hold margin.
set setup_target 10.0
set hold_floor   20.0

# Paths from the inputs aim higher. Flat timing across both levels counts
# the input delays from the mean clock arrival of every register, the
# slices' included, which lies later than the top core's alone, and read
# -7.4 ps on a path from vrf_ld_ready that has +16.8 ps here at sign-off
# (first build of the kit-cell collars).
set input_setup_target 35.0

# ------------------------------------------------------------------------------
# Design and timing
# ------------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} {
  foreach lib [kit_libs [dict get {slow SS fast FF} $corner]] {
    read_liberty -corner $corner $lib
  }
  foreach lib $::env(EXTRA_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The kit has one set of extraction rules, so both corners take the same
# parasitics
proc annotate_parasitics { platform spef } {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

source $platform/setRC.tcl
set spef [file rootname $::env(OUT_DB)].spef
annotate_parasitics $platform $spef

# With both corners loaded the port delays count from one reference register
# for both, which reads setup at SS up to 1 ps below the figure of a session
# with the slow corner alone
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Worst slack, negative sum and failing endpoints of setup at SS and hold at
# FF, in ps
proc report_figures { stage } {
  foreach {corner check label} {slow max setup fast min hold} {
    set worst [lindex [find_timing_paths -path_delay $check -scenes $corner -sort_by_slack] 0]
    set total 0.0
    set count 0
    foreach end [find_timing_paths -path_delay $check -scenes $corner -slack_max 0 \
                   -group_path_count 100000 -endpoint_path_count 1] {
      set total [expr { $total + [get_property $end slack] }]
      incr count
    }
    utl::info FLW 601 [format "%-6s %-5s at %-4s WNS %7.1f ps, TNS %9.1f ps, %4d endpoints failing" \
      $stage $label $corner [get_property $worst slack] $total $count]
  }
}

report_figures before

# ------------------------------------------------------------------------------
# Faster buffers on the late paths
# ------------------------------------------------------------------------------

# The late ends were store-data and TCM response inputs of u_slice0, each
# behind up to six hold buffers, and later the output scheduler's paths from
# vrf_ld_ready, through logic alone. A cell on such a path takes the next
# faster threshold (R, L, SL) of the same footprint, so every pin stays
# where it was and the routing still fits. The largest delay on the path
# goes first, and a swap that leaves less than the hold floor on any path
# through the cell is taken back.
proc faster_twin { master } {
  if { [regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base vt] } {
    return $base[dict get {R L L SL} $vt]
  }
  return ""
}

# Fillers come out before the edits and go back after routing, from the
# same masters
set filler_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE_SPACER" } {
    dict set filler_masters [$master getName] 1
  }
}
remove_fillers

proc path_target { path } {
  if { [[get_property $path startpoint] is_top_level_port] } {
    return $::input_setup_target
  }
  return $::setup_target
}

set late_ends {}
foreach end [find_timing_paths -path_delay max -scenes slow -slack_max $input_setup_target \
               -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  if { [get_property $end slack] < [path_target $end] } {
    lappend late_ends [get_full_name [get_property $end endpoint]]
  }
}
utl::info FLW 602 "[llength $late_ends] endpoints under $setup_target ps of setup slack at SS,\
  $input_setup_target ps from an input"

set swapped {}
set refused {}
foreach endpoint $late_ends {
  while { 1 } {
    set end [lindex [find_timing_paths -to $endpoint -path_delay max -scenes slow] 0]
    if { [get_property $end slack] >= [path_target $end] } {
      break
    }

    # Slowest cell on the path that has a faster twin
    set choice ""
    set longest 0.0
    set previous 0.0
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set delay [expr { $arrival - $previous }]
      set previous $arrival
      if { [$pin is_top_level_port] || [get_property $pin direction] ne "output" } {
        continue
      }
      set inst [$pin instance]
      set name [get_full_name $inst]
      set cell [$inst liberty_cell]
      if { [dict exists $refused $name] } {
        continue
      }
      set twin [faster_twin [get_name $cell]]
      if { $twin eq "" || [get_lib_cells -quiet */$twin] eq "" } {
        continue
      }
      if { $delay > $longest } {
        set longest $delay
        set choice [list $name [get_name $cell] $twin [get_name [$pin port]]]
      }
    }
    if { $choice eq "" } {
      break
    }

    lassign $choice name master twin output
    replace_cell $name $twin
    if { [get_property [get_pins $name/$output] slack_min] < $hold_floor } {
      replace_cell $name $master
      dict set refused $name 1
      continue
    }
    if { ![dict exists $swapped $name] } {
      dict set swapped $name $master
    }
  }
}

set short 0
foreach end [find_timing_paths -path_delay max -scenes slow -slack_max $input_setup_target \
               -group_path_count 100000 -endpoint_path_count 1] {
  if { [get_property $end slack] < [path_target $end] } {
    incr short
  }
}
utl::info FLW 603 "[dict size $swapped] cells on faster thresholds,\
  [dict size $refused] refused for hold, $short endpoints still under their target"

# Changed cells, one a line, and a count of each change in the log
set kinds {}
set stream [open [file rootname $::env(OUT_DB)]_cells.txt w]
dict for {name master} $swapped {
  set twin [get_property [get_cells $name] ref_name]
  puts $stream "$name $master $twin"
  dict incr kinds "$master to $twin"
}
close $stream
dict for {kind count} $kinds {
  utl::info FLW 604 "$kind: $count"
}

# ------------------------------------------------------------------------------
# Legalizing and routing the changed cells
# ------------------------------------------------------------------------------

# The incremental session opens after the swaps, which keep every pin in
# place. Opened before them, it took the wires off all 743 nets of the
# swapped buffers, and detailed routing laid them again.
global_route -start_incremental

# ------------------------------------------------------------------------------
# Hold misses
# ------------------------------------------------------------------------------

# tcm1_req_credit reached credit_seen[1] 1.5 ps short of hold at FF in
# sign-off, because that register sits on a leaf about 50 ps after the mean
# arrival that the port delay counts from. Each end that misses hold in this
# session gets hold cells, and every cell that the repair adds or resizes is
# placed and routed again with its nets.
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# The slices' TCM input nets were held through the flow's repairs, and
# sign-off then read hold at FF up to 3.9 ps short on some of them. Each
# such input whose hold here is under the target gets small buffers in
# front of its pin, in the band under the slice, one for every 12 ps short.
# Sign-off's extraction reads these inputs up to 15 ps below this session.
set tcm_hold_target 15.0
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    $net setDoNotTouch 0
  }
}
set band_group [$block findGroup south_band]
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set tcm_pads 0

# A buffer in front of a pin, placed at x y
proc pad_pin { name iterm x y } {
  set pad [odb::dbInst_create $::block $::pad_master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  set driver_net [$iterm getNet]
  $iterm disconnect
  [$pad findITerm A] connect $driver_net
  [$pad findITerm Y] connect $net
  $iterm connect $net
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  return $pad
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "vlsq_slice" } {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    set port [get_property $pin lib_pin_name]
    set slack [get_property $pin slack_min]
    if { ![string match tcm_* $port] || ![string is double -strict $slack] || $slack >= $tcm_hold_target } {
      continue
    }
    set iterm [$inst findITerm $port]
    set box [$iterm getBBox]
    set count [expr { int(ceil(($tcm_hold_target - $slack) / 12.0)) }]
    for { set step 0 } { $step < $count } { incr step } {
      set pad [pad_pin tcm_hold_[incr tcm_pads] $iterm [$box xMin] [expr { [$box yMin] - 2 * $dbu }]]
      $band_group addInst $pad
    }
  }
}
global_connect
utl::info FLW 610 "$tcm_pads buffers before TCM inputs under $tcm_hold_target ps of hold"

# The hold repair after global routing read the port delays against one
# reference for both corners and padded the slices' output paths to the
# ports far past need: tcm2_req_tag[5] kept 82 ps of hold at FF behind
# seven buffers in sign-off, and its budget at SS was 114 ps over. Hold
# buffers next to the port come out while the path keeps the target,
# counting 13 ps a buffer at FF.
set unpadded_nets {}
set unpads 0
set chains {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "vlsq_slice" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set chain {}
    set net [$iterm getNet]
    while { [$net getBTermCount] == 0 } {
      set loads [lmap other [$net getITerms] { expr { [$other isInputSignal] ? $other : [continue] } }]
      if { [llength $loads] != 1 } {
        break
      }
      set buffer [[lindex $loads 0] getInst]
      if { ![string match BUF* [[$buffer getMaster] getName]] } {
        break
      }
      lappend chain $buffer
      set net [[$buffer findITerm Y] getNet]
    }
    set holds [lmap buffer $chain { expr { [string match hold* [$buffer getName]] ? $buffer : [continue] } }]
    if { [$net getBTermCount] == 0 || ![llength $holds] } {
      continue
    }
    lappend chains [list $holds [get_property [get_pins [[lindex $chain end] getName]/Y] slack_min]]
  }
}

# Slacks are read for every path first, since each edit makes the timer
# start again
foreach entry $chains {
  lassign $entry holds slack
  if { ![string is double -strict $slack] } {
    continue
  }
  set count [expr { min([llength $holds], int(floor(($slack - $tcm_hold_target) / 13.0))) }]
  foreach buffer [lrange [lreverse $holds] 0 [expr { $count - 1 }]] {
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    foreach other [$input_net getITerms] {
      if { [$other getInst] ne $buffer } {
        $other disconnect
        $other connect $output_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $input_net
    dict set unpadded_nets [$output_net getName] $output_net
    incr unpads
  }
}
utl::info FLW 611 "$unpads hold buffers taken out of slice output paths to the ports"

repair_timing -hold -hold_margin 2.0 -hold_missed_only -skip_cell_moves -max_buffer_percent 1

# Paths from the inputs aim higher at FF too. Flat timing read -0.3 ps of
# hold from disp_base[39] to u_dispatch.p_base[39], which had +5.6 ps alone
# at sign-off (first layout with the held register of the order tracker).
# Each top register fed from an input under the target gets buffers in front
# of its data pin, one for every 12 ps short, where its setup allows them.
set input_hold_target 12.0
set input_pads 0
set input_ends {}
foreach end [find_timing_paths -from [all_inputs] -path_delay min -scenes fast -slack_max $input_hold_target \
               -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  if { [get_property $pin is_port] || [get_property $pin lib_pin_name] ne "D" } {
    continue
  }
  set name [get_full_name $pin]
  set setup [get_property [lindex [find_timing_paths -to $name -path_delay max -scenes slow] 0] slack]
  lappend input_ends [list $name [get_property $end slack] $setup]
}
foreach entry $input_ends {
  lassign $entry name slack setup
  set count [expr { int(ceil(($input_hold_target - $slack) / 12.0)) }]
  if { $setup < $input_setup_target + 20.0 * $count } {
    utl::warn FLW 612 "$name keeps [format %.1f $slack] ps of hold, its setup allows no buffer"
    continue
  }
  regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$inst getLocation] x y
  for { set step 0 } { $step < $count } { incr step } {
    pad_pin input_hold_[incr input_pads] $iterm $x $y
  }
}
global_connect
utl::info FLW 613 "$input_pads buffers before [llength $input_ends] registers fed from inputs under\
  $input_hold_target ps of hold"

set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName] } {
    dict set repaired $name [$inst getLocation]
  }
}
utl::info FLW 609 "[dict size $repaired] cells added or resized for hold"

# Every other cell is locked, so that only the changed cells can move
set locked {}
set positions {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $repaired $name] } {
    continue
  }
  if { [dict exists $swapped $name] } {
    dict set positions $name [$inst getLocation]
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Wires of the nets on a cell that moved
set touched {}
dict for {name location} $positions {
  set inst [$block findInst $name]
  if { [$inst getLocation] eq $location } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $unpadded_nets {
  dict set touched $name $net
}
dict for {name location} $repaired {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 605 "[dict size $touched] nets routed again"

global_route -end_incremental
set drc_report [file rootname $::env(OUT_DB)]_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
if { [file size $drc_report] > 0 } {
  utl::error FLW 608 "detailed routing left violations, listed in $drc_report"
}

filler_placement [dict keys $filler_masters]
global_connect

# Every signal net with two pins or more must have its wire
set open_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2 } {
    continue
  }
  if { [$net getWire] eq "NULL" } {
    incr open_nets
  }
}
if { $open_nets > 0 } {
  utl::error FLW 606 "$open_nets nets have no wire after routing"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

annotate_parasitics $platform $spef
report_figures after

# Hold left on the paths through the changed cells
set least_hold ""
dict for {name master} $swapped {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if { $least_hold eq "" || $slack < $least_hold } {
      set least_hold $slack
    }
  }
}
if { $least_hold ne "" } {
  utl::info FLW 607 [format "least hold slack through a changed cell %.1f ps" $least_hold]
}

write_db $::env(OUT_DB)
