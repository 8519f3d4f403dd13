{
  "top": "pea_slice",
  "files": [
    "rtl/pea_pkg.sv",
    "rtl/pea_alu.sv",
    "rtl/pea_regfile.sv",
    "rtl/pea_sram_256x32.sv",
    "rtl/pea_element.sv",
    "rtl/pea_router_stage1.sv",
    "rtl/pea_cluster.sv",
    "rtl/pea_reset_sync.sv",
    "rtl/pea_clock_mux.sv",
    "rtl/pea_clock_gate.sv",
    "rtl/pea_clock_control.sv",
    "rtl/pea_instr_pipe.sv",
    "rtl/pea_ortree_root.sv",
    "rtl/pea_flit_buffer.sv",
    "rtl/pea_flit_fifo.sv",
    "rtl/pea_router_arbiter.sv",
    "rtl/pea_router_stage2.sv",
    "rtl/pea_sram_256x128.sv",
    "rtl/pea_row_scheduler.sv",
    "rtl/pea_staging.sv",
    "rtl/pea_axi_slave.sv",
    "rtl/pea_slice.sv"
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
      "tb/pea_model.sv",
      "tb/pea_slice_tb.sv"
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
      "+test=staging"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/pea_model.sv",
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
