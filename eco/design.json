{
  "top": "svendborg_aoi",
  "files": [
    "build/eco/src/rtl/lib/aoi_sync.sv",
    "build/eco/src/rtl/lib/aoi_reset_sync.sv",
    "build/eco/src/rtl/lib/aoi_clk_mux.sv",
    "build/eco/src/rtl/lib/aoi_clk_gate.sv",
    "build/eco/src/rtl/lib/aoi_sram_1p_512x32.sv",
    "build/eco/src/rtl/lib/aoi_sram_1p_512x64.sv",
    "build/eco/src/rtl/lib/aoi_sram_2p_512x32.sv",
    "build/eco/src/rtl/aoi_clkrst.sv",
    "build/eco/src/rtl/aoi_cdc_fifo.sv",
    "build/eco/src/rtl/aoi_input.sv",
    "build/eco/src/rtl/aoi_config.sv",
    "build/eco/src/rtl/aoi_seg_lane.sv",
    "build/eco/src/rtl/aoi_edge.sv",
    "build/eco/src/rtl/aoi_run_builder.sv",
    "build/eco/src/rtl/aoi_track.sv",
    "build/eco/src/rtl/aoi_tracker.sv",
    "build/eco/src/rtl/aoi_rules.sv",
    "build/eco/src/rtl/aoi_outq.sv",
    "build/eco/src/rtl/aoi_outport.sv",
    "build/eco/src/rtl/aoi_core.sv",
    "build/eco/src/rtl/svendborg_aoi.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "clk_prof", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "tb_svendborg_aoi",
    "files": ["tb/tb_svendborg_aoi.sv"],
    "inc": [],
    "data": ["build/eco/src/tests/cases/*.stim.hex", "build/eco/src/tests/cases/*.exp.hex", "tests/cases/boundary.stim.hex", "tests/cases/boundary.exp.hex"],
    "plusargs": ["+test=../../build/eco/src/tests/cases/workload", "+test=../../build/eco/src/tests/cases/resets", "+test=../../build/eco/src/tests/cases/config", "+test=../../build/eco/src/tests/cases/frames", "+test=../../build/eco/src/tests/cases/gaps", "+test=../../build/eco/src/tests/cases/cut", "+test=../../build/eco/src/tests/cases/split_merge", "+test=../../build/eco/src/tests/cases/tracks", "+test=../../build/eco/src/tests/cases/backpressure", "+test=../../build/eco/src/tests/cases/run_overflow", "+test=boundary", "+test=../../build/eco/src/tests/cases/shift"]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/aoi_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "aoi_tracker"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/svendborg_aoi/config.mk", "sdc": ["constraints/svendborg_aoi_flow.sdc"]},
  "goal": {"figure": "bench_line_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
