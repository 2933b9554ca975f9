aoi_tracker_TOP = aoi_tracker
aoi_tracker_RTL ?= rtl/aoi_tracker.sv rtl/aoi_run_builder.sv rtl/aoi_track.sv rtl/lib/aoi_clk_gate.sv \
  rtl/lib/aoi_sram_1p_512x64.sv rtl/lib/aoi_sram_2p_512x32.sv
aoi_tracker_FLOW_SDC ?= constraints/aoi_tracker_flow.sdc
aoi_tracker_SYNTH_SDC ?= $(aoi_tracker_FLOW_SDC)
aoi_tracker_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
aoi_tracker_MACRO_LIBS = $(foreach sram,$(aoi_tracker_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
$(eval $(call synth_level,aoi_tracker))

AOI_TRACKER = $(BUILD)/aoi_tracker
AOI_TRACKER_CONFIG = flow/aoi_tracker/config.mk
AOI_TRACKER_WORK = $(BUILD)/flow/aoi_tracker
AOI_TRACKER_RESULTS = $(AOI_TRACKER_WORK)/results/ihp-sg13g2/aoi_tracker/base
AOI_TRACKER_LOGS = $(AOI_TRACKER_WORK)/logs/ihp-sg13g2/aoi_tracker/base
AOI_TRACKER_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(AOI_TRACKER_CONFIG)) WORK_HOME=$(abspath $(AOI_TRACKER_WORK)) \
  LEVEL_SDC=$(abspath $(aoi_tracker_FLOW_SDC)) LEVEL_BUILD=$(abspath $(AOI_TRACKER)) \
  NUM_CORES=$(THREADS) $(FLOW_TOOLS)

# the config's groups up to a stage
aoi_tracker_config_before = sed -n '/^\# $(1)$$$$/q;p' $(AOI_TRACKER_CONFIG)

$(eval $(call content_stamp,$(AOI_TRACKER)/floorplan.stamp,$(AOI_TRACKER)/synth.v $(aoi_tracker_FLOW_SDC) \
  $(addprefix flow/common/,macros.tcl scan.tcl scan_swap.tcl tracks.tcl) \
  $(addprefix flow/aoi_tracker/,floorplan.tcl macro_place.tcl rows.tcl pdn.tcl fastroute.tcl),\
  $(call aoi_tracker_config_before,placement)))
$(eval $(call content_stamp,$(AOI_TRACKER)/place.stamp,flow/common/scan_stitch.tcl flow/common/spares.tcl flow/common/spares_complete.tcl flow/common/spares.mk flow/aoi_tracker/place_start.tcl flow/aoi_tracker/pins.tcl,\
  $(call aoi_tracker_config_before,clock tree)))
$(eval $(call content_stamp,$(AOI_TRACKER)/route.stamp,flow/common/cts_repair.tcl flow/common/antennas.tcl flow/common/via_resistance.tcl flow/aoi_tracker/pre_route.tcl flow/aoi_tracker/rules.mk,\
  $(call aoi_tracker_config_before,finishing)))
$(eval $(call content_stamp,$(AOI_TRACKER)/final.stamp,flow/aoi_tracker/views.tcl flow/aoi_tracker/rules.mk,cat $(AOI_TRACKER_CONFIG)))

.PHONY: floorplan-aoi_tracker place-aoi_tracker route-aoi_tracker final-aoi_tracker images-aoi_tracker
floorplan-aoi_tracker: $(AOI_TRACKER)/floorplan.done
place-aoi_tracker: $(AOI_TRACKER)/placed.def
route-aoi_tracker: $(AOI_TRACKER)/route.done
final-aoi_tracker: $(AOI_TRACKER)/final.gds $(AOI_TRACKER)/aoi_tracker.lef \
  $(foreach corner,slow typ fast,$(AOI_TRACKER)/aoi_tracker_$(corner).lib)

$(AOI_TRACKER)/floorplan.done: $(AOI_TRACKER)/floorplan.stamp
	rm -rf $(AOI_TRACKER_WORK)
	mkdir -p $(AOI_TRACKER_RESULTS)
	cp $(AOI_TRACKER)/synth.v $(AOI_TRACKER_RESULTS)/1_2_yosys.v
	cp $(aoi_tracker_FLOW_SDC) $(AOI_TRACKER_RESULTS)/1_2_yosys.sdc
	$(AOI_TRACKER_FLOW) do-1_synth do-floorplan > $(AOI_TRACKER)/floorplan.log 2>&1 || { tail -30 $(AOI_TRACKER)/floorplan.log; exit 1; }
	touch $@

$(AOI_TRACKER)/placed.def: $(AOI_TRACKER)/place.stamp $(AOI_TRACKER)/floorplan.done
	$(AOI_TRACKER_FLOW) do-place > $(AOI_TRACKER)/place.log 2>&1 || { tail -30 $(AOI_TRACKER)/place.log; exit 1; }
	ODB_FILE=$(AOI_TRACKER_RESULTS)/3_place.odb DEF_FILE=$@ $(LAYOUT_TOOL) -exit flow/common/write_def.tcl > $(AOI_TRACKER)/placed_def.log 2>&1

$(AOI_TRACKER)/route.done: $(AOI_TRACKER)/route.stamp $(AOI_TRACKER)/placed.def
	$(AOI_TRACKER_FLOW) do-cts do-route > $(AOI_TRACKER)/route.log 2>&1 || { tail -30 $(AOI_TRACKER)/route.log; exit 1; }
	touch $@

$(AOI_TRACKER)/final.gds: $(AOI_TRACKER)/final.stamp $(AOI_TRACKER)/route.done
	$(AOI_TRACKER_FLOW) do-finish do-gds > $(AOI_TRACKER)/final.log 2>&1 || { tail -30 $(AOI_TRACKER)/final.log; exit 1; }
	for stem in def v sdc; do cp $(AOI_TRACKER_RESULTS)/6_final.$$stem $(AOI_TRACKER)/final.$$stem; done
	cp $(AOI_TRACKER_RESULTS)/6_final.gds $@

# each timing view in a session of its own, from the constraints without
# their driving cells
aoi_tracker_view_libs_slow = $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(aoi_tracker_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
aoi_tracker_view_libs_typ = $(KIT_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(aoi_tracker_SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
aoi_tracker_view_libs_fast = $(KIT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(aoi_tracker_SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

$(AOI_TRACKER)/views.sdc: $(AOI_TRACKER)/final.gds
	awk '/^[[:space:]]*set_driving_cell/ { skip = 1 } !skip { print } { if (!/\\$$/) skip = 0 }' $(AOI_TRACKER)/final.sdc > $@

$(AOI_TRACKER)/aoi_tracker_%.lib: $(AOI_TRACKER)/views.sdc
	VIEW_LIBS='$(aoi_tracker_view_libs_$*)' VIEW_NAME=aoi_tracker_$* VIEW_SDC=$< VIEW_LIB=$@ \
	  VIEW_SPEF=$(AOI_TRACKER_RESULTS)/6_final.spef ODB_FILE=$(AOI_TRACKER_RESULTS)/6_final.odb \
	  $(LAYOUT_TOOL) -exit flow/aoi_tracker/views.tcl > $(AOI_TRACKER)/view_$*.log 2>&1 || { tail -30 $(AOI_TRACKER)/view_$*.log; exit 1; }

$(AOI_TRACKER)/aoi_tracker.lef: $(AOI_TRACKER)/final.gds
	VIEW_LIBS='$(aoi_tracker_view_libs_typ)' VIEW_LEF=$@ ODB_FILE=$(AOI_TRACKER_RESULTS)/6_final.odb \
	  $(LAYOUT_TOOL) -exit flow/aoi_tracker/views.tcl > $(AOI_TRACKER)/view_lef.log 2>&1 || { tail -30 $(AOI_TRACKER)/view_lef.log; exit 1; }

# pictures for the documents, drawn by OpenROAD from the DEF and cut to a
# palette of 32 colours, which keeps each file near 150 kB
aoi_tracker_picture_lefs = $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(aoi_tracker_SRAMS),$(SRAM_DIR)/lef/$(sram).lef)

doc/images/aoi_tracker_placed.png: $(AOI_TRACKER)/placed.def flow/common/picture.tcl
doc/images/aoi_tracker.png: $(AOI_TRACKER)/final.gds flow/common/picture.tcl
doc/images/aoi_tracker_placed.png doc/images/aoi_tracker.png:
	mkdir -p $(@D)
	PICTURE_LEFS='$(aoi_tracker_picture_lefs)' PICTURE_DEF=$(if $(findstring placed,$@),$(AOI_TRACKER)/placed.def,$(AOI_TRACKER)/final.def) \
	  PICTURE_OUT=$(AOI_TRACKER)/picture.png QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/common/picture.tcl \
	  > $(AOI_TRACKER)/picture.log 2>&1 || { tail -30 $(AOI_TRACKER)/picture.log; exit 1; }
	convert $(AOI_TRACKER)/picture.png -colors 32 -strip PNG8:$@

images-aoi_tracker: doc/images/aoi_tracker_placed.png doc/images/aoi_tracker.png
