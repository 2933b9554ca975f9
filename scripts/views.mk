# hand-off views of both levels, read from the final layouts and never
# rebuilding them, each level with its manifest

VIEWS_DIR ?= $(BUILD)/views
VIEWS_TIMEOUT ?= 3600
DELIVERED_GDS = $(BUILD)/svendborg_aoi/final.gds
VIEW_RULES ?= $(KIT_PLATFORM)/rcx_patterns.rules

views_aoi_tracker_LEFS = $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(aoi_tracker_SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
views_aoi_tracker_GDS = $(BUILD)/aoi_tracker/final.gds
views_aoi_tracker_LIBS = $(foreach corner,slow typ fast,--libs-$(corner) $(aoi_tracker_view_libs_$(corner)))
views_aoi_tracker_FLOW_VIEWS = --lef-view $(BUILD)/aoi_tracker/aoi_tracker.lef \
  --liberty-views $(foreach corner,slow typ fast,$(BUILD)/aoi_tracker/aoi_tracker_$(corner).lib)

views_svendborg_aoi_LEFS = $(SVENDBORG_LEFS)
views_svendborg_aoi_GDS = $(DELIVERED_GDS)
views_svendborg_aoi_LIBS_slow = $(FLAT_LIBS_slow)
views_svendborg_aoi_LIBS_typ = $(IR_TYP_LIBS)
views_svendborg_aoi_LIBS_fast = $(FLAT_LIBS_fast)
views_svendborg_aoi_LIBS = $(foreach corner,slow typ fast,--libs-$(corner) $(views_svendborg_aoi_LIBS_$(corner)) \
  $(BUILD)/aoi_tracker/aoi_tracker_$(corner).lib)
views_svendborg_aoi_FLOW_VIEWS =

.PHONY: views-aoi_tracker views-svendborg_aoi
views-aoi_tracker views-svendborg_aoi: views-%:
	@mkdir -p $(VIEWS_DIR)
	$(PYTHON) scripts/views.py --level $* --out $(VIEWS_DIR)/$* --gds $(views_$*_GDS) --def $(BUILD)/$*/final.def \
	  --netlist $(BUILD)/$*/final.v --final-sdc $(BUILD)/$*/final.sdc \
	  --sdc constraints/$*_func.sdc constraints/$*_shift.sdc --lefs $(views_$*_LEFS) $(views_$*_LIBS) $(views_$*_FLOW_VIEWS) \
	  --signoff $(SIGNOFF_DIR)/$* --rules $(VIEW_RULES) --tool '$(LAYOUT_TOOL)' --timeout $(VIEWS_TIMEOUT)
