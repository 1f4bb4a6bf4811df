# ==============================================================================
# eco_picture.tcl : close-up of an ECO's cells and wires
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
foreach lef $::env(EXTRA_LEF) {
  read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Box of the new cells, with a margin
set boxes {}
foreach inst [$block getInsts] {
  if { [string match $::env(ECO_PATTERN) [$inst getName]] } {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if { [llength $boxes] == 0 } {
  utl::error FLW 640 "no cell matches $::env(ECO_PATTERN)"
}
set margin [expr { 3.0 * $dbu }]
set left   [expr { ([tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] - $margin) / $dbu }]
set bottom [expr { ([tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] - $margin) / $dbu }]
set right  [expr { ([tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] + $margin) / $dbu }]
set top    [expr { ([tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] + $margin) / $dbu }]
utl::info FLW 641 [format "close-up of %d cells: %.2f %.2f to %.2f %.2f um" [llength $boxes] $left $bottom $right $top]

# Only the nets of the patch keep their wires, so that its routes stand out
# among the neighbouring cells
set stream [open $::env(ECO_PATCH)]
set patch_nets {}
foreach line [split [string trim [read $stream]] "\n"] {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    connect   { dict set patch_nets [lindex $fields 3] 1 }
    reconnect { dict set patch_nets [lindex $fields 3] 1; dict set patch_nets [lindex $fields 4] 1 }
  }
}
close $stream
foreach net [$block getNets] {
  if { ![$net isSpecial] && ![dict exists $patch_nets [$net getName]] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

save_image -area [list $left $bottom $right $top] -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(OUT_PNG)
