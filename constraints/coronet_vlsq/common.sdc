# =============================================================================
# common.sdc : coronet_vlsq constraints shared by every mode
# =============================================================================

# The mode file sets sdc_mode to func, mbist, shift, capture or flow.
set test_clocked [expr {$sdc_mode in {shift capture}}]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

if {$test_clocked} {
  set clk_period 5000.0
} else {
  set clk_period 841.75
}
set ring_period 10000.0

create_clock -name clk -period $clk_period [get_ports clk]

# In shift and capture the test clock mux puts the ring domain on clk.
if {!$test_clocked} {
  create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
}

set_clock_uncertainty -setup 25.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

# Synthesis builds the test clock mux as an AND-OR with a consensus term
# (clk or ring_clk), so clk still reaches the ring registers through it
# while test_mode holds the mux on ring_clk. Timed that way, the ring ports
# met the core clock's bound on their crossings and missed by 5.25 ns. clk
# is stopped at the mux output, so that the ring registers run on ring_clk
# alone. Without -type clock the sign-off timer still let clk through. The
# mux is the first cell after the ring_clk port that is not a buffer of its
# tree, and there must be exactly one.
if {!$test_clocked} {
  set ring_clock_net [get_nets ring_clk]
  while {1} {
    set ring_clock_loads [get_pins -of_objects $ring_clock_net -filter "direction == input"]
    set ring_clock_mux [lsort -unique [get_cells -of_objects $ring_clock_loads]]
    if {[llength $ring_clock_mux] != 1} {
      error "ring_clk reaches [llength $ring_clock_mux] cells, the test clock mux alone expected"
    }
    if {![string match BUF* [get_property $ring_clock_mux ref_name]]} {
      break
    }
    set ring_clock_net [get_nets -of_objects \
      [get_pins -of_objects $ring_clock_mux -filter "direction == output"]]
  }
  set_sense -type clock -stop_propagation -clocks [get_clocks clk] \
    [get_pins -of_objects $ring_clock_mux -filter "direction == output"]
}

# -----------------------------------------------------------------------------
# Case analysis
# -----------------------------------------------------------------------------

switch $sdc_mode {
  func - mbist {
    # Mission modes: scan off, test clock mux and reset bypass functional
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Scan shift: ring domain on clk, chains shifting, ring_clk held low
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 0 [get_ports ring_clk]
  }
  capture {
    # Scan capture: ring domain on clk, functional paths capture, ring_clk
    # held low
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports ring_clk]
  }
  flow {
    # Synthesis and layout: scan_en stays free so that shift paths get hold repair
    set_case_analysis 0 [get_ports test_mode]
  }
}

# Collar select registers of the descriptor table, held at their QN output
switch $sdc_mode {
  func {
    # Functional: select_q low, collars pass the functional ports to the macros
    set_case_analysis 1 [get_pins u_desc_table.*.select_q*/QN]
  }
  mbist {
    # MBIST: select_q high, collars drive the macros from the BIST registers
    set_case_analysis 0 [get_pins u_desc_table.*.select_q*/QN]
  }
}

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The descriptor table macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# -----------------------------------------------------------------------------
# Boundary
# -----------------------------------------------------------------------------

# Views of the block are written with ::sdc_without_drivers set, since a
# driving cell on the clock port would count into every arc of the view.
if {![info exists ::sdc_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load -pin_load 10.0 [all_outputs]

# -----------------------------------------------------------------------------
# Interfaces
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set reset_ports     [get_ports {rst_n ring_rst_n}]
set ring_in_ports   [get_ports {ring_in_valid ring_in_data*}]
set ring_out_ports  [get_ports {ring_out_valid ring_out_data*}]
set disp_in_ports   [get_ports {disp_valid disp_kind* disp_width* disp_base* disp_stride* disp_group* disp_vstart* disp_vend* disp_vreg*}]
set vrf_in_ports    [get_ports {vrf_st_valid vrf_st_data* vrf_ld_ready}]
set vrf_out_ports   [get_ports {disp_ready vrf_st_ready vrf_ld_valid vrf_ld_data* vrf_ld_be* vrf_ld_vreg* vrf_ld_err}]
set tcm_in_ports    [get_ports {tcm*_req_credit tcm*_rsp_valid tcm*_rsp_tag* tcm*_rsp_err tcm*_rsp_data*}]
set tcm_out_ports   [get_ports {tcm*_req_valid tcm*_req_write tcm*_req_tag* tcm*_req_addr* tcm*_req_be* tcm*_req_data* tcm*_rsp_credit}]
set test_in_ports   [get_ports {scan_en test_mode scan_in*}]
set test_out_ports  [get_ports {scan_out*}]

if {$test_clocked} {
  # Shift and capture: every port at 40% of the 5 ns clock
  set test_delay [expr {0.4 * $clk_period}]
  set data_inputs [all_inputs -no_clocks]
  set_input_delay  {*}$core_clock -min 0.0         $data_inputs
  set_input_delay  {*}$core_clock -max $test_delay $data_inputs
  set_output_delay {*}$core_clock -min 0.0         [all_outputs]
  set_output_delay {*}$core_clock -max $test_delay [all_outputs]
} else {
  # Dispatch and register file
  set_input_delay  {*}$core_clock -min 0.0   [concat $disp_in_ports $vrf_in_ports]
  set_input_delay  {*}$core_clock -max 340.0 [concat $disp_in_ports $vrf_in_ports]
  set_output_delay {*}$core_clock -min 0.0   $vrf_out_ports
  set_output_delay {*}$core_clock -max 340.0 $vrf_out_ports

  # TCM crossbar ports
  set_input_delay  {*}$core_clock -min 0.0   $tcm_in_ports
  set_input_delay  {*}$core_clock -max 380.0 $tcm_in_ports
  set_output_delay {*}$core_clock -min 0.0   $tcm_out_ports
  set_output_delay {*}$core_clock -max 380.0 $tcm_out_ports

  # Register ring, against the ring registers' own mean arrival
  set ring_clock [at_mean_arrival ring_clk]
  set_input_delay  {*}$ring_clock -min 0.0    $ring_in_ports
  set_input_delay  {*}$ring_clock -max 5000.0 $ring_in_ports
  set_output_delay {*}$ring_clock -min 0.0    $ring_out_ports
  set_output_delay {*}$ring_clock -max 5000.0 $ring_out_ports

  # Test ports, 40% of the clock
  set test_delay [expr {0.4 * $clk_period}]
  set_input_delay  {*}$core_clock -min 0.0         $test_in_ports
  set_input_delay  {*}$core_clock -max $test_delay $test_in_ports
  set_output_delay {*}$core_clock -min 0.0         $test_out_ports
  set_output_delay {*}$core_clock -max $test_delay $test_out_ports
}

# -----------------------------------------------------------------------------
# Scan paths outside shift
# -----------------------------------------------------------------------------

if {$sdc_mode in {flow func mbist}} {
  # The scan ports switch only in shift, at 5 ns. In func and mbist scan_en
  # is held at 0, so a scan input is never selected and a scan output only
  # repeats a chain flop. Their setup is bounded as in shift (2 ns outside,
  # 5 ns in all) and their hold check stays. A gate-level bench run toggles
  # scan_in in every cycle with scan_en at 0 and still passes. In the flow,
  # scan_en is free and gets the same bound, so that repair does not buffer
  # its tree for the core clock while shift paths get hold repair.
  set shift_period 5000.0
  set shift_delay  [expr {0.4 * $shift_period}]
  if {$sdc_mode eq "flow"} {
    set scan_in_ports [get_ports {scan_en scan_in*}]
  } else {
    set scan_in_ports [get_ports {scan_in*}]
  }
  set_input_delay  {*}$core_clock -max $shift_delay $scan_in_ports
  set_output_delay {*}$core_clock -max $shift_delay $test_out_ports
  set_max_delay $shift_period -from $scan_in_ports
  set_max_delay $shift_period -to   $test_out_ports
}

# -----------------------------------------------------------------------------
# Asynchronous resets and the ring crossing
# -----------------------------------------------------------------------------

if {!$test_clocked} {
  # rst_n and ring_rst_n are asynchronous and meet only the reset synchronizers.
  # Bound them to one core cycle and leave hold to the synchronizers. The
  # bound ignores the capture clock's latency, which would otherwise add the
  # built tree's 600 ps to it after placement.
  set_max_delay $clk_period -ignore_clock_latency -from $reset_ports
  set_false_path -hold -from $reset_ports

  # ring_clk is asynchronous to clk. Register writes and status cross by a
  # request and acknowledge handshake with the data held stable, so every
  # crossing path is bounded to one core cycle and has no hold check in the
  # mission modes.
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  if {$sdc_mode eq "flow"} {
    # In shift and capture both halves run on clk, and the crossing paths
    # missed hold there by up to 16 ps at FF, since the ring registers'
    # clock passes the test clock mux. Layout pads each crossing path to
    # 80 ps at least, which covers that skew and the hold time.
    set_min_delay 80.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    set_min_delay 80.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  } else {
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  }
}
