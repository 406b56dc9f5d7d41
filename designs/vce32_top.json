{
  "top": "vce_top",
  "files": [
    "build/vce32/src/rtl/common/vce_pkg.sv",
    "build/vce32/src/rtl/common/vce_clock_gate.sv",
    "build/vce32/src/rtl/common/vce_kernel_ram.sv",
    "build/vce32/src/rtl/common/vce_reset_sync.sv",
    "build/vce32/src/rtl/common/vce_sync.sv",
    "build/vce32/src/rtl/common/vce_table_ram.sv",
    "build/vce32/src/rtl/lane/vce_lane.sv",
    "build/vce32/src/rtl/lane/vce_lane_error.sv",
    "build/vce32/src/rtl/lane/vce_lane_products.sv",
    "build/vce32/src/rtl/lane/vce_lane_recode.sv",
    "build/vce32/src/rtl/lane/vce_lane_reducer.sv",
    "build/vce32/src/rtl/lane/vce_lane_slice.sv",
    "build/vce32/src/rtl/lane/vce_lane_step.sv",
    "build/vce32/src/rtl/lane/vce_lane_term.sv",
    "build/vce32/src/rtl/lane/vce_lane_tree.sv",
    "build/vce32/src/rtl/lane/vce_lane_update.sv",
    "build/vce32/src/rtl/top/vce_top.sv",
    "build/vce32/src/rtl/top/vce_ahb_regs.sv",
    "build/vce32/src/rtl/top/vce_cdc.sv",
    "build/vce32/src/rtl/top/vce_csa_tree.sv",
    "build/vce32/src/rtl/top/vce_export_collector.sv",
    "build/vce32/src/rtl/top/vce_kernel_io.sv",
    "build/vce32/src/rtl/top/vce_status.sv",
    "build/vce32/src/rtl/top/vce_table_builder.sv",
    "build/vce32/src/rtl/top/vce_table_port.sv",
    "build/vce32/src/rtl/top/vce_table_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vce_top_tb",
    "files": [
      "build/vce32/src/tb/vce_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/vce32/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+cases=build/vce32/src/tests/cases +test=workload +verilator+rand+reset+2 +verilator+seed+1 +verilator+quiet",
      "+cases=build/vce32/src/tests/cases +test=rst_dsp +verilator+rand+reset+2 +verilator+seed+2 +verilator+quiet",
      "+cases=build/vce32/src/tests/cases +test=rst_fab +verilator+rand+reset+2 +verilator+seed+3 +verilator+quiet",
      "+cases=build/vce32/src/tests/cases +test=rst_both +seed=11 +verilator+rand+reset+2 +verilator+seed+11 +verilator+quiet",
      "+cases=build/vce32/src/tests/cases +test=rst_both +seed=12 +verilator+rand+reset+2 +verilator+seed+12 +verilator+quiet",
      "+cases=build/vce32/src/tests/cases +test=load_adapt +verilator+rand+reset+2 +verilator+seed+4 +verilator+quiet",
      "+cases=build/vce32/src/tests/cases +test=missing_phase +verilator+rand+reset+2 +verilator+seed+5 +verilator+quiet",
      "+cases=build/vce32/src/tests/cases +test=stuck_phase +verilator+rand+reset+2 +verilator+seed+6 +verilator+quiet",
      "+cases=build/vce32/src/tests/cases +test=step +verilator+rand+reset+2 +verilator+seed+7 +verilator+quiet",
      "+cases=build/vce32/src/tests/cases +test=stream +verilator+rand+reset+2 +verilator+seed+8 +verilator+quiet",
      "+cases=build/vce32/src/tests/cases +test=counters +verilator+rand+reset+2 +verilator+seed+9 +verilator+quiet",
      "+cases=build/vce32/src/tests/cases +test=ahb +verilator+rand+reset+2 +verilator+seed+10 +verilator+quiet"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/vce32/src/model/vce_model.py",
  "macros": [
    "vce_lane",
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vce_top.func.sdc",
      "constraints/vce_top.shift.sdc"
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
