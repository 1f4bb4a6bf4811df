-v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
-v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
rtl/common/vlsq_pkg.sv
rtl/common/vlsq_clock_gate.sv
rtl/common/vlsq_clock_mux.sv
rtl/common/vlsq_collar_mux.sv
rtl/common/vlsq_ram_256x128.sv
rtl/common/vlsq_regfile_128x64.sv
rtl/common/vlsq_regfile_64x64.sv
rtl/common/vlsq_reset_sync.sv
rtl/common/vlsq_sync.sv
rtl/models/fakeram_256x128.sv
rtl/models/fakeregfile_128x64.sv
rtl/models/fakeregfile_64x64.sv
rtl/slice/vlsq_addr_gen.sv
rtl/slice/vlsq_ctl_rx.sv
rtl/slice/vlsq_elem_check.sv
rtl/slice/vlsq_idx.sv
rtl/slice/vlsq_lrb.sv
rtl/slice/vlsq_out_queue.sv
rtl/slice/vlsq_sdb.sv
rtl/slice/vlsq_slice.sv
rtl/slice/vlsq_store_copy.sv
rtl/slice/vlsq_tcm_port.sv
rtl/top/coronet_vlsq.sv
rtl/top/vlsq_desc_table.sv
rtl/top/vlsq_dispatch.sv
rtl/top/vlsq_interval_array.sv
rtl/top/vlsq_issue_gen.sv
rtl/top/vlsq_mbist_ctrl.sv
rtl/top/vlsq_order_tracker.sv
rtl/top/vlsq_ring_event.sv
rtl/top/vlsq_ring_node.sv
rtl/top/vlsq_vrf_ctrl.sv
+define+INDEX_PROBE
tb/vlsq_tb_pkg.sv
tb/tb_index_probe.sv
tb/tb_tcm_port.sv
tb/tb_vrf.sv
tb/tb_sequencer.sv
tb/tb_ring_master.sv
tb/tb_scoreboard.sv
tb/coronet_vlsq_tb.sv
