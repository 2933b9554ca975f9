{
  "top": "aoi_tracker",
  "files": [
    "rtl/lib/aoi_clk_gate.sv",
    "rtl/lib/aoi_sram_1p_512x64.sv",
    "rtl/lib/aoi_sram_2p_512x32.sv",
    "rtl/aoi_run_builder.sv",
    "rtl/aoi_track.sv",
    "rtl/aoi_tracker.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 8.695, "target_ns": 8.695}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "bench": {
    "top": "tb_svendborg_aoi",
    "files": [
      "rtl/lib/aoi_sync.sv",
      "rtl/lib/aoi_reset_sync.sv",
      "rtl/lib/aoi_clk_mux.sv",
      "rtl/lib/aoi_clk_gate.sv",
      "rtl/lib/aoi_sram_1p_512x32.sv",
      "rtl/aoi_clkrst.sv",
      "rtl/aoi_cdc_fifo.sv",
      "rtl/aoi_input.sv",
      "rtl/aoi_config.sv",
      "rtl/aoi_seg_lane.sv",
      "rtl/aoi_edge.sv",
      "rtl/aoi_rules.sv",
      "rtl/aoi_outq.sv",
      "rtl/aoi_outport.sv",
      "rtl/aoi_core.sv",
      "rtl/svendborg_aoi.sv",
      "tb/tb_svendborg_aoi.sv"
    ],
    "inc": [],
    "data": ["tests/cases/*.stim.hex", "tests/cases/*.exp.hex"],
    "instance": "dut.u_core.u_tracker",
    "plusargs": ["+test=workload", "+test=resets", "+test=config", "+test=frames", "+test=gaps", "+test=cut", "+test=split_merge", "+test=tracks", "+test=backpressure", "+test=run_overflow", "+test=boundary", "+test=shift"]
  },
  "spec": "doc/plan.rst",
  "model": "model/aoi_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/aoi_tracker/config.mk", "sdc": ["constraints/aoi_tracker_flow.sdc"]},
  "goal": {"figure": "bench_line_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
