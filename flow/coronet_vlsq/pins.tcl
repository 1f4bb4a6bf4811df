# ==============================================================================
# pins.tcl : block pins lined up with the slices' own pins
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/pin_rows.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr { double([$die yMax]) / $dbu }]
set layer $::env(PIN_LAYER_NS)

set slice [[ord::get_db] findMaster vlsq_slice]
if { $slice eq "NULL" } {
  utl::error FLW 111 "no vlsq_slice abstract is loaded"
}
set slice_width [expr { double([$slice getWidth]) / $dbu }]

# Where a slice pin lands on the block, for a slice at origin x turned by orient
proc slice_pin_x { master pin origin orient } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set mterm [$master findMTerm $pin]
  if { $mterm eq "NULL" } {
    utl::error FLW 112 "the slice abstract has no pin $pin"
  }
  set box [$mterm getBBox]
  set local [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  if { $orient eq "MY" } {
    return [expr { $origin + double([$master getWidth]) / $dbu - $local }]
  }
  return [expr { $origin + $local }]
}

# ------------------------------------------------------------------------------
# Register file and TCM pins above and below their slice
# ------------------------------------------------------------------------------

foreach index {0 1 2 3} origin $::env(SLICE_ORIGINS) orient $::env(SLICE_ORIENTS) {
  set north {}
  for { set bit 0 } { $bit < 128 } { incr bit } {
    set top_bit [expr { 128 * $index + $bit }]
    lappend north [list "vrf_st_data\[$top_bit\]" [slice_pin_x $slice "vrf_st_data\[$bit\]" $origin $orient]]
    lappend north [list "vrf_ld_data\[$top_bit\]" [slice_pin_x $slice "vrf_ld_data\[$bit\]" $origin $orient]]
  }
  for { set bit 0 } { $bit < 16 } { incr bit } {
    set top_bit [expr { 16 * $index + $bit }]
    lappend north [list "vrf_ld_be\[$top_bit\]" [slice_pin_x $slice "vrf_ld_be\[$bit\]" $origin $orient]]
  }
  set span_end [expr { $origin + $slice_width }]
  place_row_at $north north $layer $origin $span_end

  set south {}
  foreach name [ports_of tcm${index}_*] {
    regsub "^tcm${index}_" $name tcm_ pin
    lappend south [list $name [slice_pin_x $slice $pin $origin $orient]]
  }
  place_row_at $south south $layer $origin $span_end
}

# ------------------------------------------------------------------------------
# Dispatch, handshakes, clock and reset at the north centre
# ------------------------------------------------------------------------------

set origins $::env(SLICE_ORIGINS)
set centre_start [expr { [lindex $origins 1] + $slice_width + 1.0 }]
set centre_end [expr { [lindex $origins 2] - 1.0 }]

# The clock and the load handshake, which reach all four slices, take the
# middle of the row, halfway between the outer slices' pins
set others [ports_of disp_valid disp_ready disp_kind disp_width disp_base disp_stride \
  disp_group disp_vstart disp_vend disp_vreg vrf_st_valid vrf_st_ready]
lappend others rst_n
lappend others {*}[ports_of vrf_ld_valid vrf_ld_vreg]
set half [expr { ([llength $others] - 1) / 2 }]
set centre [concat [lrange $others 0 $half] vrf_ld_ready clk vrf_ld_err [lrange $others [expr { $half + 1 }] end]]
place_row $centre north $layer $centre_start $centre_end

# ------------------------------------------------------------------------------
# Ring and test on the west edge, ring out on the east edge
# ------------------------------------------------------------------------------

# The column fills from the south, so the ring clock and reset end up at
# its north end beside the spine, the only way east. At the south end the
# reset was strung through the rows under u_slice0 and missed its bound.
# The scan pins stay in the north half: at the south end their straight
# way to the centre ran along the band, which global routing could not fit.
set west [ports_of ring_in_valid ring_in_data scan_en test_mode scan_in scan_out ring_rst_n ring_clk]
place_column $west west $::env(PIN_LAYER_EW) 2.0 [expr { $height - 2.0 }]

place_column [ports_of ring_out_valid ring_out_data] east $::env(PIN_LAYER_EW) \
  [expr { $height / 2 - 5.0 }] [expr { $height / 2 + 5.0 }]

# ------------------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    utl::error FLW 113 "port [$bterm getName] has no place in the pin plan"
  }
}
