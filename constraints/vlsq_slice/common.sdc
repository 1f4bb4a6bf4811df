# =============================================================================
# common.sdc : vlsq_slice constraints shared by every mode
# =============================================================================

# The mode file sets sdc_mode to func, mbist, shift, capture or flow.
set test_clocked [expr {$sdc_mode in {shift capture}}]

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

if {$test_clocked} {
  set clk_period 5000.0
} else {
  set clk_period 841.75
}

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 25.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

# -----------------------------------------------------------------------------
# Case analysis
# -----------------------------------------------------------------------------

switch $sdc_mode {
  func - mbist {
    # Mission modes: scan off, clock gates and resets functional
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Scan shift: chains shifting
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    # Scan capture: functional paths capture
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  flow {
    # Synthesis and layout: scan_en stays free so that shift paths get hold repair
    set_case_analysis 0 [get_ports test_mode]
  }
}

# Collar select registers of the SDB, LRB and IDX, held at their QN output
switch $sdc_mode {
  func {
    # Functional: select_q low, collars pass the functional ports to the macros
    set_case_analysis 1 [get_pins {u_sdb.*.select_q*/QN u_lrb.*.select_q*/QN u_idx.*.select_q*/QN}]
  }
  mbist {
    # MBIST: select_q high, collars drive the macros from the BIST registers
    set_case_analysis 0 [get_pins {u_sdb.*.select_q*/QN u_lrb.*.select_q*/QN u_idx.*.select_q*/QN}]
  }
}

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SDB, LRB and IDX macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

# -----------------------------------------------------------------------------
# Boundary
# -----------------------------------------------------------------------------

# Views of the slice are written with ::sdc_without_drivers set, since a
# driving cell on the clock port would count into every arc of the view.
if {![info exists ::sdc_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load -pin_load 10.0 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# The delays are the part of each cycle spent outside the slice, for the
# farthest of the four placed positions. Their derivation is in the budgets
# document of the block.

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set reset_port       [get_ports rst_n]
set ctl_ports        [get_ports ctl_*]
set sts_ports        [get_ports sts_*]
set vrf_in_ports     [get_ports vrf_st_data*]
set vrf_out_ports    [get_ports {vrf_ld_data* vrf_ld_be*}]
set vrf_err_port     [get_ports vrf_ld_err]
set vrf_ready_port   [get_ports vrf_ld_ready]
set tcm_in_ports     [get_ports {tcm_req_credit tcm_rsp_valid tcm_rsp_tag* tcm_rsp_err tcm_rsp_data*}]
set tcm_out_ports    [get_ports {tcm_req_valid tcm_req_write tcm_req_tag* tcm_req_addr* tcm_req_be* tcm_req_data* tcm_rsp_credit}]
set test_in_ports    [get_ports {scan_en test_mode scan_in*}]
set test_out_ports   [get_ports scan_out*]

if {$test_clocked} {
  # Shift and capture: the top's 40% of 5 ns plus the spine from the west edge
  set data_inputs [all_inputs -no_clocks]
  set_input_delay  {*}$core_clock -min 0.0    $data_inputs
  set_input_delay  {*}$core_clock -max 3700.0 $data_inputs
  set_output_delay {*}$core_clock -min 0.0    [all_outputs]
  set_output_delay {*}$core_clock -max 3650.0 [all_outputs]
} else {
  # Control from the top, and the test ports while they are held
  set_input_delay  {*}$core_clock -min 0.0   [concat $ctl_ports $test_in_ports]
  set_input_delay  {*}$core_clock -max 580.0 [concat $ctl_ports $test_in_ports]

  # Reset from the top's own reset register for this slice
  set_input_delay  {*}$core_clock -min 0.0   $reset_port
  set_input_delay  {*}$core_clock -max 450.0 $reset_port

  # Status to the top, and the scan outputs while they are unused
  set_output_delay {*}$core_clock -min 0.0   [concat $sts_ports $test_out_ports]
  set_output_delay {*}$core_clock -max 470.0 [concat $sts_ports $test_out_ports]

  # Register file data
  set_input_delay  {*}$core_clock -min 0.0   $vrf_in_ports
  set_input_delay  {*}$core_clock -max 580.0 $vrf_in_ports
  set_output_delay {*}$core_clock -min 0.0   $vrf_out_ports
  set_output_delay {*}$core_clock -max 430.0 $vrf_out_ports

  # vrf_ld_err is joined with the other slices' flags at the centre
  set_output_delay {*}$core_clock -min 0.0   $vrf_err_port
  set_output_delay {*}$core_clock -max 610.0 $vrf_err_port

  # vrf_ld_ready runs from the centre pin along the spine
  set_input_delay  {*}$core_clock -min 0.0   $vrf_ready_port
  set_input_delay  {*}$core_clock -max 600.0 $vrf_ready_port

  # TCM crossbar port
  set_input_delay  {*}$core_clock -min 0.0   $tcm_in_ports
  set_input_delay  {*}$core_clock -max 590.0 $tcm_in_ports
  set_output_delay {*}$core_clock -min 0.0   $tcm_out_ports
  set_output_delay {*}$core_clock -max 530.0 $tcm_out_ports
}

# -----------------------------------------------------------------------------
# Scan ports outside shift
# -----------------------------------------------------------------------------

if {$sdc_mode in {func mbist}} {
  # scan_en is held at 0 in func and mbist, so a scan input is never
  # selected and a scan output only repeats a chain flop. As at the top,
  # their setup is bounded at the shift period with the shift budgets, and
  # their hold check stays. A gate-level bench run toggles scan_in in every
  # cycle with scan_en at 0 and still passes.
  set shift_period 5000.0
  set scan_data_in [get_ports scan_in*]
  set_input_delay  {*}$core_clock -max 3700.0 $scan_data_in
  set_output_delay {*}$core_clock -max 3650.0 $test_out_ports
  set_max_delay $shift_period -from $scan_data_in
  set_max_delay $shift_period -to   $test_out_ports
}

# -----------------------------------------------------------------------------
# Scan enable in the flow
# -----------------------------------------------------------------------------

if {$sdc_mode eq "flow"} {
  # scan_en switches only in shift, at 5 ns, and is held in every mission
  # mode. Its setup is bounded with the shift budget so that repair does not
  # buffer the scan_en tree for the core clock, and its hold check stays so
  # that shift paths get hold repair. The scan data ports keep the mission
  # budgets above, which are tighter than the shift bound that sign-off
  # times them to in every mode.
  set shift_period 5000.0
  set scan_enable_port [get_ports scan_en]
  set_input_delay {*}$core_clock -max 3700.0 $scan_enable_port
  set_max_delay $shift_period -from $scan_enable_port
}
