{
  "top": "vlsq_slice",
  "files": [
    "rtl/common/vlsq_pkg.sv",
    "rtl/common/vlsq_clock_gate.sv",
    "rtl/common/vlsq_clock_mux.sv",
    "rtl/common/vlsq_collar_mux.sv",
    "rtl/common/vlsq_ram_256x128.sv",
    "rtl/common/vlsq_regfile_128x64.sv",
    "rtl/common/vlsq_regfile_64x64.sv",
    "rtl/common/vlsq_reset_sync.sv",
    "rtl/common/vlsq_sync.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84175,
      "target_ns": 0.84175
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "coronet_vlsq_tb",
    "files": [
      "build/eco/src/rtl/top/*.sv",
      "build/eco/src/tb/vlsq_tb_pkg.sv",
      "build/eco/src/tb/tb_tcm_port.sv",
      "build/eco/src/tb/tb_vrf.sv",
      "build/eco/src/tb/tb_sequencer.sv",
      "build/eco/src/tb/tb_ring_master.sv",
      "build/eco/src/tb/tb_scoreboard.sv",
      "build/eco/src/tb/coronet_vlsq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/ref_cases.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=ordering +seed=1",
      "+test=ordering +seed=2",
      "+test=ordering +seed=3 +scan_noise=1",
      "+test=gather",
      "+test=forward",
      "+test=intervals",
      "+test=errors",
      "+test=bist +sram_defect=u_slice1.u_lrb.u_ram_high.u_macro",
      "+test=bist",
      "+test=resets",
      "+test=bist +sram_defect=u_slice3.u_sdb.u_ram_low.u_macro +sram_bridge=u_slice2.u_idx.u_ram.u_macro"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/vlsq_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vlsq_slice/config.mk",
    "sdc": [
      "constraints/vlsq_slice/flow.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
