# ==============================================================================
# eco_function.tcl : functional patch on the routed top
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/kit_libs.tcl
set platform $::env(FLOW_HOME)/platforms/asap7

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

# The released top's parasitics serve the timing before the patch. An
# extraction here would drop the router's patch shapes from the database
# that is written at the end.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(IN_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Worst slack of setup at SS and hold at SS and FF, over the design and
# over the pins of the patch, its new cells and the pins moved to them (ps)
proc report_slack { stage pins } {
  set least {}
  foreach {corner check label} {slow max setup slow min hold fast min hold} {
    set worst [get_property [lindex [find_timing_paths -path_delay $check -scenes $corner -sort_by_slack] 0] slack]
    set local ""
    foreach pin $pins {
      set path [lindex [find_timing_paths -path_delay $check -scenes $corner -through $pin] 0]
      if { $path eq "" } {
        continue
      }
      set slack [get_property $path slack]
      if { [string is double -strict $slack] && ($local eq "" || $slack < $local) } {
        set local $slack
      }
    }
    utl::info FLW 621 [format "%-6s %-5s at %-4s design %7.1f ps, patch %s" $stage $label $corner $worst \
      [expr { $local eq "" ? "untimed" : [format "%7.1f ps" $local] }]]
    lappend least $local
  }
  return $least
}

# ------------------------------------------------------------------------------
# Wires before the patch
# ------------------------------------------------------------------------------

# Length, shape count and box of every routed net, to find the neighbours
# that the router moves
proc wire_prints { block } {
  set prints {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    set box [$wire getBBox]
    dict set prints [$net getName] [list [$wire getLength] [$wire count] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $prints
}
set prints_before [wire_prints $block]
report_slack before {}

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

set stream [open $::env(ECO_PATCH)]
set lines [split [string trim [read $stream]] "\n"]
close $stream

# Fillers come out, and those that the new cells don't cover go back
set fillers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
}
remove_fillers
global_route -start_incremental

proc find_net { block name } {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 622 "net $name of the patch is not in the database"
  }
  return $net
}

set touched {}
set added {}
set removed {}
set moved_pins {}
foreach line $lines {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    endpoint {
      utl::info FLW 623 "changed endpoint [lindex $fields 1]/[lindex $fields 2]"
    }
    add {
      lassign $fields kind name master_name
      set master [[ord::get_db] findMaster $master_name]
      if { $master eq "NULL" } {
        utl::error FLW 624 "cell $master_name is not in the libraries"
      }
      odb::dbInst_create $block $master $name
      lappend added $name
    }
    connect {
      lassign $fields kind name pin net_name
      set net [$block findNet $net_name]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block $net_name]
      }
      [[$block findInst $name] findITerm $pin] connect $net
      dict set touched $net_name 1
    }
    reconnect {
      lassign $fields kind name pin old_net new_net
      set iterm [[$block findInst $name] findITerm $pin]
      if { [[$iterm getNet] getName] ne $old_net } {
        utl::error FLW 625 "$name/$pin is on [[$iterm getNet] getName], the patch expects $old_net"
      }
      $iterm disconnect
      $iterm connect [find_net $block $new_net]
      dict set touched $old_net 1
      dict set touched $new_net 1
      lappend moved_pins "$name/$pin"
    }
    remove {
      lassign $fields kind name master_name
      set inst [$block findInst $name]
      if { $inst eq "NULL" || [[$inst getMaster] getName] ne $master_name } {
        utl::error FLW 626 "cell $name ($master_name) of the patch is not in the database"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] } {
          dict set touched [$net getName] 1
        }
      }
      odb::dbInst_destroy $inst
      lappend removed $name
    }
    default {
      utl::error FLW 627 "unread line of the patch: $line"
    }
  }
}

# Nets that lost every pin go
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getITermCount] + [$net getBTermCount] == 0 } {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
utl::info FLW 628 "[llength $added] cells added, [llength $removed] removed, [dict size $touched] nets touched"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each new cell starts at the mean position of the placed pins it connects
# to, and is then legalized with every other cell locked
set unplaced $added
while { [llength $unplaced] > 0 } {
  set waiting {}
  foreach name $unplaced {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour ne $inst && [$neighbour isPlaced] } {
          lassign [$other getAvgXY] found x y
          if { $found } {
            lappend xs $x
            lappend ys $y
          }
        }
      }
    }
    if { [llength $xs] == 0 } {
      lappend waiting $name
      continue
    }
    $inst setLocation [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
      [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
    $inst setPlacementStatus PLACED
  }
  if { [llength $waiting] == [llength $unplaced] } {
    utl::error FLW 629 "[llength $waiting] new cells connect to no placed cell"
  }
  set unplaced $waiting
}

set locked {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $added [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Fillers that no new cell covers go back under their own names
set boxes {}
foreach name $added {
  set box [[$block findInst $name] getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
set covered_fillers {}
foreach filler $fillers {
  lassign $filler name master_name x y orient status
  set master [[ord::get_db] findMaster $master_name]
  set x_max [expr { $x + [$master getWidth] }]
  set y_max [expr { $y + [$master getHeight] }]
  set covered 0
  foreach box $boxes {
    lassign $box left bottom right top
    if { $x < $right && $x_max > $left && $y < $top && $y_max > $bottom } {
      set covered 1
      break
    }
  }
  if { $covered } {
    lappend covered_fillers $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
utl::info FLW 630 "[llength $covered_fillers] of [llength $fillers] fillers gave their sites to new cells"
set stream [open [file rootname $::env(OUT_DB)]_covered.txt w]
puts $stream [join $covered_fillers \n]
close $stream

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 631 "[dict size $touched] nets routed again"

global_route -end_incremental
set drc_report [file rootname $::env(OUT_DB)]_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
if { [file size $drc_report] > 0 } {
  utl::error FLW 632 "detailed routing left violations, listed in $drc_report"
}

# Gaps left by removed cells take fillers of the same masters. The placement
# check first makes the filler step read the restored fillers, which it
# would otherwise fill over.
check_placement
filler_placement [lsort -unique [lmap filler $fillers { lindex $filler 1 }]]
global_connect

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
  utl::error FLW 633 "$open_nets nets have no wire after routing"
}

# Nets whose wires changed without a changed pin
set prints_after [wire_prints $block]
set stream [open [file rootname $::env(OUT_DB)]_moved.tsv w]
set moved 0
dict for {name print} $prints_before {
  if { [dict exists $touched $name] || ![dict exists $prints_after $name] } {
    continue
  }
  if { [dict get $prints_after $name] ne $print } {
    puts $stream "$name\t[join $print \t]\t[join [dict get $prints_after $name] \t]"
    incr moved
  }
}
close $stream
utl::info FLW 634 "$moved other nets were routed again by the router"

check_placement
write_db $::env(OUT_DB)

# ------------------------------------------------------------------------------
# Timing of the patch
# ------------------------------------------------------------------------------

# Extraction comes after the database is written, for the same reason as at
# the start
source $platform/setRC.tcl
set spef [file rootname $::env(OUT_DB)].spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set patch_pins $moved_pins
foreach name $added {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    lappend patch_pins [get_full_name $pin]
  }
}
set least [report_slack after $patch_pins]
foreach slack $least label {"setup at SS" "hold at SS" "hold at FF"} {
  if { $slack ne "" && $slack < 0 } {
    utl::error FLW 635 [format "%s through the patch is %.1f ps" $label $slack]
  }
}
