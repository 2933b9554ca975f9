rtl/lib/aoi_sync.sv
rtl/lib/aoi_reset_sync.sv
rtl/lib/aoi_clk_mux.sv
rtl/lib/aoi_clk_gate.sv
rtl/lib/aoi_sram_1p_512x32.sv
rtl/lib/aoi_sram_1p_512x64.sv
rtl/lib/aoi_sram_2p_512x32.sv
rtl/aoi_clkrst.sv
rtl/aoi_cdc_fifo.sv
rtl/aoi_input.sv
rtl/aoi_config.sv
rtl/aoi_seg_lane.sv
rtl/aoi_edge.sv
rtl/aoi_run_builder.sv
rtl/aoi_track.sv
rtl/aoi_tracker.sv
rtl/aoi_rules.sv
rtl/aoi_outq.sv
rtl/aoi_outport.sv
rtl/aoi_core.sv
rtl/svendborg_aoi.sv
