{
  "top": "vce_lane",
  "files": [
    "rtl/common/vce_pkg.sv",
    "rtl/common/vce_clock_gate.sv",
    "rtl/common/vce_kernel_ram.sv",
    "rtl/common/vce_reset_sync.sv",
    "rtl/common/vce_sync.sv",
    "rtl/common/vce_table_ram.sv",
    "rtl/lane/vce_lane.sv",
    "rtl/lane/vce_lane_error.sv",
    "rtl/lane/vce_lane_products.sv",
    "rtl/lane/vce_lane_recode.sv",
    "rtl/lane/vce_lane_reducer.sv",
    "rtl/lane/vce_lane_slice.sv",
    "rtl/lane/vce_lane_step.sv",
    "rtl/lane/vce_lane_term.sv",
    "rtl/lane/vce_lane_tree.sv",
    "rtl/lane/vce_lane_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vce_top_tb",
    "files": [
      "rtl/top/vce_top.sv",
      "rtl/top/vce_ahb_regs.sv",
      "rtl/top/vce_cdc.sv",
      "rtl/top/vce_csa_tree.sv",
      "rtl/top/vce_export_collector.sv",
      "rtl/top/vce_kernel_io.sv",
      "rtl/top/vce_status.sv",
      "rtl/top/vce_table_builder.sv",
      "rtl/top/vce_table_port.sv",
      "rtl/top/vce_table_store.sv",
      "sim/fakeram_256x128.v",
      "tb/vce_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload +verilator+rand+reset+2 +verilator+seed+1 +verilator+quiet",
      "+test=rst_dsp +verilator+rand+reset+2 +verilator+seed+2 +verilator+quiet",
      "+test=rst_fab +verilator+rand+reset+2 +verilator+seed+3 +verilator+quiet",
      "+test=rst_both +seed=11 +verilator+rand+reset+2 +verilator+seed+11 +verilator+quiet",
      "+test=rst_both +seed=12 +verilator+rand+reset+2 +verilator+seed+12 +verilator+quiet",
      "+test=load_adapt +verilator+rand+reset+2 +verilator+seed+4 +verilator+quiet",
      "+test=missing_phase +verilator+rand+reset+2 +verilator+seed+5 +verilator+quiet",
      "+test=stuck_phase +verilator+rand+reset+2 +verilator+seed+6 +verilator+quiet",
      "+test=step +verilator+rand+reset+2 +verilator+seed+7 +verilator+quiet",
      "+test=stream +verilator+rand+reset+2 +verilator+seed+8 +verilator+quiet",
      "+test=counters +verilator+rand+reset+2 +verilator+seed+9 +verilator+quiet",
      "+test=ahb +verilator+rand+reset+2 +verilator+seed+10 +verilator+quiet"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vce_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vce_lane.func.sdc",
      "constraints/vce_lane.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "M. Padilla Noriega, master's thesis on arithmetic unit design, UNAM, 1979, chapter 1 (Booth, shift-add and Wallace-tree multiplication)"
    ]
  }
}
