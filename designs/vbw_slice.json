{
  "top": "vbw_slice",
  "files": [
    "rtl/common/vbw_clock_gate.sv",
    "rtl/slice/vbw_depth_lanes.sv",
    "rtl/slice/vbw_evict_packer.sv",
    "rtl/slice/vbw_fill.sv",
    "rtl/slice/vbw_hazard.sv",
    "rtl/slice/vbw_lane.sv",
    "rtl/slice/vbw_raw_store.sv",
    "rtl/slice/vbw_slice.sv",
    "rtl/slice/vbw_slice_ctrl.sv",
    "rtl/slice/vbw_sram_256x128.sv",
    "rtl/slice/vbw_sram_256x32.sv",
    "rtl/slice/vbw_sram_256x64.sv",
    "rtl/slice/vbw_tag_pipe.sv",
    "rtl/slice/vbw_tile_encoder.sv",
    "rtl/slice/vbw_tile_in.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vbw_tb",
    "files": [
      "rtl/top/vbw_ahb_slave.sv",
      "rtl/top/vbw_cdc_command.sv",
      "rtl/top/vbw_cdc_config.sv",
      "rtl/top/vbw_cdc_status.sv",
      "rtl/top/vbw_core_ctrl.sv",
      "rtl/top/vbw_csr.sv",
      "rtl/top/vbw_distributor.sv",
      "rtl/top/vbw_fast_clear.sv",
      "rtl/top/vbw_l2_port.sv",
      "rtl/top/vbw_merge_buffer.sv",
      "rtl/top/vbw_rast_in.sv",
      "rtl/top/vbw_spine_merge.sv",
      "rtl/top/vbw_spine_node.sv",
      "rtl/top/vbw_top.sv",
      "tb/vbw_model_pkg.sv",
      "tb/vbw_bench_pkg.sv",
      "tb/vbw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.g_slice[0].u_slice",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=backpressure",
      "+test=raw",
      "+test=overdraw",
      "+test=sameset",
      "+test=gaps",
      "+test=clear_flush",
      "+test=ahb",
      "+test=evict_sat",
      "+test=misses"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/vbw_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice.mk",
    "sdc": [
      "constraints/vbw_slice_func.sdc"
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
