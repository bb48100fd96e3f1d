{
  "top": "freshet_top",
  "files": [
    "build/eco/rtl/freshet_pkg.sv",
    "build/eco/rtl/sram_256x128.sv",
    "build/eco/rtl/sram_256x64.sv",
    "build/eco/rtl/mac_lane.sv",
    "build/eco/rtl/reciprocal.sv",
    "build/eco/rtl/joint_fit_solver.sv",
    "build/eco/rtl/sequencer.sv",
    "build/eco/rtl/ingest.sv",
    "build/eco/rtl/pilot_grid.sv",
    "build/eco/rtl/covariance_store.sv",
    "build/eco/rtl/bist_collar.sv",
    "build/eco/rtl/freshet_partition.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/clock_mux.sv",
    "build/eco/rtl/synchronizer.sv",
    "build/eco/rtl/spine_data.sv",
    "build/eco/rtl/spine_control.sv",
    "build/eco/rtl/gold_jump.sv",
    "build/eco/rtl/dmrs_gold.sv",
    "build/eco/rtl/crs_gold.sv",
    "build/eco/rtl/fft_ingress.sv",
    "build/eco/rtl/re_fanout.sv",
    "build/eco/rtl/output_aligner.sv",
    "build/eco/rtl/test_control.sv",
    "build/eco/rtl/reset_control.sv",
    "build/eco/rtl/ahb_registers.sv",
    "build/eco/rtl/core_registers.sv",
    "build/eco/rtl/bist_controller.sv",
    "build/eco/rtl/freshet_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "test_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "freshet_tb",
    "files": [
      "tb/freshet_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=config",
      "+test=table_write",
      "+test=bist",
      "+test=bist_fault +sram_fault=address7 +sram_fault_at=u_partition_0.u_pilot_grid.u_grid0 +fault_partition=0",
      "+test=bist_fault +sram_fault=outputs0 +sram_fault_at=u_partition_5.u_covariance_store.u_cov1 +fault_partition=5",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_crossing",
      "+test=registers +test_chain"
    ]
  },
  "macros": [
    "freshet_partition",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "flow": {
    "config": "flow/eco/config.mk",
    "sdc": [
      "constraints/freshet_top_func.sdc"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/freshet_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "lane_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Testing of digital hardware (lecture course)"
    ]
  }
}
