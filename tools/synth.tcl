# =============================================================================
# synth.tcl : gatesyn synthesis of one level
# =============================================================================

# Called as: gatesyn tools/synth.tcl top T out DIR sdc FILE files LIST
#            [resets LIST] [macro_libs LIST] [lefs LIST] [boxes LIST]
#            [threads N] [effort WORD] [aim SHARE]
set options [dict merge {resets {} macro_libs {} lefs {} boxes {} threads 4 effort medium} $argv]
set top     [dict get $options top]
set out     [dict get $options out]

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

set_thread_count [dict get $options threads]

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Slow corner in three thresholds. The first file sets the time unit (ps), so
# the macros' Liberty, which is in ns, is read last.
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty {*}$cell_libs
foreach lib [dict get $options macro_libs] {
  read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef [dict get $options lefs] {
  read_lef $lef
}

# Cells the layout can't use. Plain flops are swapped for scan flops after the
# floorplan, so flops without a scan twin (DFFHQx4, DFFLQx4) are kept out.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# SLVT is capped at 28% of the cells. The leakage price on the fastest twin
# is raised from 0.04 so that it is taken only where a path needs it.
set estimate_figures {leak_price 0.08}

# An aim below 1 keeps that share of the period as margin. Left at the whole
# period, synthesis spends every spare picosecond on area, and the top then
# came out of placement 150 ps short on paths its estimate showed as met.
if {[dict exists $options aim]} {
  lappend estimate_figures aim [dict get $options aim]
}
set_layout_estimate -figures $estimate_figures

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

# Registers keep their names and polarity, and equal or constant ones stay, so
# that sign-off can pair them with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[llength [dict get $options resets]]} {
  set_reset_inputs [dict get $options resets]
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set file_list [dict get $options files]
set sources {}
set stream [open $file_list]
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $stream

set box_options {}
foreach box [dict get $options boxes] {
  lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$sources

read_sdc -read_dir /opt/signoff [dict get $options sdc]

# gatesyn passes clk through the test clock mux whatever test_mode holds, so
# the ring registers would also launch and capture on clk. Their paths to and
# from the ring ports are timed on ring_clk alone, as in the layout.
if {[llength [get_clocks -quiet ring_clk]]} {
  set_false_path -from [get_clocks clk] -to [get_ports {ring_out_valid ring_out_data*}]
  set_false_path -from [get_ports {ring_in_valid ring_in_data*}] -to [get_clocks clk]
}

# Port delays count from the registers' mean clock arrival (at_mean_arrival),
# which gatesyn can't see before the tree. With the clocks ideal the estimated
# tree depth is not taken off every output budget and added to every input.
set_clock_latency 0.0 [all_clocks]

# Instantiated clock gates stay, also one that is always enabled
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# The reset synchronizers' test bypass stays gate for gate, so that
# test_mode blocks the bypassed input at one AND gate
set bypass_gates [get_cells -hierarchical -filter "ref_name =~ AND2x2_ASAP7* || ref_name =~ OR2x2_ASAP7* || ref_name =~ INVx1_ASAP7*"]
if {[llength $bypass_gates]} {
  set_dont_touch $bypass_gates
}

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

file mkdir $out
synthesize -effort [dict get $options effort] -stages $out/stages

write_netlist $out/synth.v

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_results                  > $out/results.rpt
report_cell_usage               > $out/cells.rpt
report_checks -path_count 20    > $out/timing.rpt
report_estimate -path_count 4   > $out/estimate.rpt

# Threshold mix of the standard cells; SLVT is capped at 28% of them
array set vt_count {R 0 L 0 SL 0}
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
    incr vt_count($vt)
  }
}
set standard_cells [expr {$vt_count(R) + $vt_count(L) + $vt_count(SL)}]
set stream [open $out/vt.rpt w]
puts $stream [format "%-6s %8s %7s" vt cells share]
foreach vt {R L SL} {
  puts $stream [format "%-6s %8d %6.1f%%" $vt $vt_count($vt) [expr {100.0 * $vt_count($vt) / max(1, $standard_cells)}]]
}
puts $stream [format "%-6s %8d" total $standard_cells]
close $stream
