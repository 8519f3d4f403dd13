{
  "top": "pea_slice",
  "files": [
    "build/slice_eco/rtl/pea_pkg.sv",
    "build/slice_eco/rtl/pea_alu.sv",
    "build/slice_eco/rtl/pea_regfile.sv",
    "build/slice_eco/rtl/pea_sram_256x32.sv",
    "build/slice_eco/rtl/pea_element.sv",
    "build/slice_eco/rtl/pea_router_stage1.sv",
    "build/slice_eco/rtl/pea_cluster.sv",
    "build/slice_eco/rtl/pea_reset_sync.sv",
    "build/slice_eco/rtl/pea_clock_mux.sv",
    "build/slice_eco/rtl/pea_clock_gate.sv",
    "build/slice_eco/rtl/pea_clock_control.sv",
    "build/slice_eco/rtl/pea_instr_pipe.sv",
    "build/slice_eco/rtl/pea_ortree_root.sv",
    "build/slice_eco/rtl/pea_flit_buffer.sv",
    "build/slice_eco/rtl/pea_flit_fifo.sv",
    "build/slice_eco/rtl/pea_router_arbiter.sv",
    "build/slice_eco/rtl/pea_router_stage2.sv",
    "build/slice_eco/rtl/pea_sram_256x128.sv",
    "build/slice_eco/rtl/pea_row_scheduler.sv",
    "build/slice_eco/rtl/pea_staging.sv",
    "build/slice_eco/rtl/pea_axi_slave.sv",
    "build/slice_eco/rtl/pea_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "axi_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pea_slice_tb",
    "files": [
      "build/slice_eco/tb/pea_model.sv",
      "build/slice_eco/tb/pea_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reload",
      "+test=xnet",
      "+test=memory",
      "+test=router",
      "+test=idle",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=axi",
      "+test=staging",
      "+test=guard",
      "+test=guard_traffic"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/slice_eco/tb/pea_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "pea_cluster"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_element_ops_per_cycle",
    "claimed": 24.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The Design and the Testing of a 64-Processor Array, sections 1.2.3 and 2.2.3"
    ]
  }
}
