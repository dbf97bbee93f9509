{
  "top": "rop_top",
  "files": [
    "rtl/rop_pkg.sv",
    "rtl/rop_clock_gate.sv",
    "rtl/rop_reset_gate.sv",
    "rtl/rop_lockup.sv",
    "rtl/rop_region_buffer.sv",
    "rtl/rop_drain_port.sv",
    "rtl/rop_region_writer.sv",
    "rtl/rop_clusterer.sv",
    "rtl/rop_encoder.sv",
    "rtl/rop_merge_node.sv",
    "rtl/rop_drop_counters.sv",
    "rtl/rop_pipeline.sv",
    "rtl/rop_gated_pipeline.sv",
    "rtl/rop_reset_pipe.sv",
    "rtl/rop_clock_divider.sv",
    "rtl/rop_clock_mux.sv",
    "rtl/rop_bx_counter.sv",
    "rtl/rop_axi_slave.sv",
    "rtl/rop_register_file.sv",
    "rtl/rop_reg_block.sv",
    "rtl/rop_lane_buffer.sv",
    "rtl/rop_lane_fifo.sv",
    "rtl/rop_framer.sv",
    "rtl/rop_partition.sv",
    "rtl/rop_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rop_tb",
    "files": [
      "tb/rop_model.sv",
      "tb/rop_axi.sv",
      "tb/rop_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=straddle",
      "+test=drops +saturation",
      "+test=flush",
      "+test=config",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=stall",
      "+test=run_edges",
      "+test=long_stall",
      "+test=lag +saturation",
      "+test=scan",
      "+test=boundaries"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/rop_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "rop_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rop_top.sdc",
      "constraints/rop_top_func.sdc"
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
