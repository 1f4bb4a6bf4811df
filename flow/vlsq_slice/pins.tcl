# ==============================================================================
# pins.tcl : slice pin rows on the north and south edges
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/pin_rows.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr { double([[$block getDieArea] xMax]) / $dbu }]
set layer $::env(PIN_LAYER_NS)

# ------------------------------------------------------------------------------
# North edge: register file data, then control at the inner (east) end
# ------------------------------------------------------------------------------

# The control row is spread over the inner 90 um, so that the top's wires
# from the spine drop into it at about 0.3 um a pin
set control_start [expr { $width - 90.0 }]
set load_start [expr { $width - 130.0 }]

place_row [ports_of vrf_st_data] north $layer 1.0 $load_start

place_row [ports_of vrf_ld_data vrf_ld_be vrf_ld_err vrf_ld_ready] north $layer \
  $load_start $control_start

# The clock enters in the middle of the control row
set control [ports_of scan_in scan_out scan_en test_mode rst_n \
  sts_iss_credit sts_store_done sts_store_err sts_load_done sts_load_entry sts_idle sts_idx_count \
  sts_bist_fail]
lappend control clk
lappend control {*}[ports_of ctl_slice_id ctl_salloc_* ctl_sret_* ctl_wr_* ctl_iss_* ctl_out_* ctl_bist_*]
place_row $control north $layer $control_start [expr { $width - 1.0 }]

# ------------------------------------------------------------------------------
# South edge: TCM port, clear of the index buffer in the west corner
# ------------------------------------------------------------------------------

set tcm [ports_of tcm_req_addr tcm_req_be tcm_req_tag tcm_req_valid tcm_req_write \
  tcm_req_credit tcm_rsp_valid tcm_rsp_tag tcm_rsp_err tcm_rsp_credit \
  tcm_req_data tcm_rsp_data]
place_row $tcm south $layer 19.3 [expr { $width - 1.0 }]

# ------------------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    utl::error FLW 104 "port [$bterm getName] has no place in the pin plan"
  }
}
