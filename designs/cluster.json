{
  "top": "pea_cluster",
  "files": [
    "rtl/pea_pkg.sv",
    "rtl/pea_alu.sv",
    "rtl/pea_regfile.sv",
    "rtl/pea_sram_256x32.sv",
    "rtl/pea_element.sv",
    "rtl/pea_router_stage1.sv",
    "rtl/pea_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pea_slice_tb",
    "files": [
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
      "rtl/pea_slice.sv",
      "tb/pea_model.sv",
      "tb/pea_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.g_cluster[0].u_cluster",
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
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/config.mk",
    "sdc": [
      "constraints/cluster_func.sdc"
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
