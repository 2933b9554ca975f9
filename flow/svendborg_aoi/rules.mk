svendborg_aoi_TOP = svendborg_aoi
svendborg_aoi_RTL ?= rtl/svendborg_aoi.sv rtl/aoi_core.sv rtl/aoi_clkrst.sv rtl/aoi_input.sv rtl/aoi_cdc_fifo.sv \
  rtl/aoi_config.sv rtl/aoi_seg_lane.sv rtl/aoi_edge.sv rtl/aoi_rules.sv rtl/aoi_outq.sv rtl/aoi_outport.sv \
  $(wildcard rtl/lib/*.sv) rtl/aoi_tracker.sv flow/svendborg_aoi/analog_pad.v
svendborg_aoi_FLOW_SDC ?= constraints/svendborg_aoi_flow.sdc
svendborg_aoi_SYNTH_SDC ?= $(svendborg_aoi_FLOW_SDC)
svendborg_aoi_SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
svendborg_aoi_EXTRA_LIBS = $(KIT_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
svendborg_aoi_MACRO_LIBS = $(foreach sram,$(svendborg_aoi_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
  $(BUILD)/aoi_tracker/aoi_tracker_slow.lib
# the partition is timed by its view, and the reserved pads have no model
svendborg_aoi_BLACKBOXES = aoi_tracker sg13g2_IOPadAnalog
svendborg_aoi_CLOCKS = clk_core clk_prof
svendborg_aoi_EQ_CONSTANTS = {scan_en: 0, test_mode: 0}
svendborg_aoi_SCAN_OUTPUTS =
$(eval $(call synth_level,svendborg_aoi))

SVENDBORG = $(BUILD)/svendborg_aoi
SVENDBORG_CONFIG = flow/svendborg_aoi/config.mk
SVENDBORG_WORK = $(BUILD)/flow/svendborg_aoi
SVENDBORG_RESULTS = $(SVENDBORG_WORK)/results/ihp-sg13g2/svendborg_aoi/base
SVENDBORG_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(SVENDBORG_CONFIG)) WORK_HOME=$(abspath $(SVENDBORG_WORK)) \
  LEVEL_SDC=$(abspath $(svendborg_aoi_FLOW_SDC)) LEVEL_BUILD=$(abspath $(SVENDBORG)) \
  PARTITION_VIEWS=$(abspath $(BUILD)/aoi_tracker) NUM_CORES=$(THREADS) $(FLOW_TOOLS) $(ROUTER_STEPS_FLOW)
SVENDBORG_PARTITION = $(addprefix $(BUILD)/aoi_tracker/,aoi_tracker.lef final.gds placed.def scan_chains.txt \
  aoi_tracker_slow.lib aoi_tracker_typ.lib aoi_tracker_fast.lib)
SVENDBORG_LEFS = $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(KIT_PLATFORM)/lef/sg13g2_io.lef $(KIT_PLATFORM)/lef/bondpad_70x70.lef \
  $(foreach sram,$(svendborg_aoi_SRAMS) RM_IHPSG13_1P_512x64_c2_bm_bist,$(SRAM_DIR)/lef/$(sram).lef) \
  $(BUILD)/aoi_tracker/aoi_tracker.lef

# written by the partition's placement
$(BUILD)/aoi_tracker/scan_chains.txt: $(BUILD)/aoi_tracker/placed.def

# Die and core outline. Up to release 1.2 the core side followed the
# synthesized area at 52% utilization; from release 1.3 the outline of
# release 1.2 is kept (the next revision keeps its die and package), and the
# script gives the estimate of utilization on it.
SVENDBORG_CORE_HEIGHT = 1995.84
$(SVENDBORG)/die_size.mk: $(SVENDBORG)/synth.v $(BUILD)/aoi_tracker/placed.def scripts/die_size.py flow/svendborg_aoi/rules.mk
	python3 scripts/die_size.py --netlist $(SVENDBORG)/synth.v --partition-def $(BUILD)/aoi_tracker/placed.def \
	  --core-height $(SVENDBORG_CORE_HEIGHT) \
	  $(foreach lef,$(SVENDBORG_LEFS),--lef $(lef)) --out $@.new
	if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# the config's groups up to a stage
svendborg_aoi_config_before = sed -n '/^\# $(1)$$$$/q;p' $(SVENDBORG_CONFIG)

$(eval $(call content_stamp,$(SVENDBORG)/floorplan.stamp,$(SVENDBORG)/synth.v $(SVENDBORG)/die_size.mk \
  $(svendborg_aoi_FLOW_SDC) $(SVENDBORG_PARTITION) $(wildcard flow/common/*.tcl) \
  $(addprefix flow/svendborg_aoi/,floorplan.tcl pad.tcl macro_place.tcl rows.tcl pdn.tcl pdn_pad_vias.tcl fastroute.tcl scan_swap.tcl),\
  $(call svendborg_aoi_config_before,placement)))
$(eval $(call content_stamp,$(SVENDBORG)/place.stamp,flow/svendborg_aoi/regions.tcl flow/svendborg_aoi/scan.tcl flow/common/spares.tcl flow/common/spares_complete.tcl flow/common/spares.mk,\
  $(call svendborg_aoi_config_before,clock tree)))
$(eval $(call content_stamp,$(SVENDBORG)/route.stamp,flow/svendborg_aoi/pre_route.tcl flow/svendborg_aoi/antennas.tcl flow/common/antennas.tcl flow/common/via_resistance.tcl flow/svendborg_aoi/rules.mk $(ROUTER_STEPS),\
  $(call svendborg_aoi_config_before,finishing)))
$(eval $(call content_stamp,$(SVENDBORG)/final.stamp,flow/svendborg_aoi/rules.mk flow/svendborg_aoi/fill.py,\
  cat $(SVENDBORG_CONFIG)))

# the stamps hash what earlier rules make
$(SVENDBORG)/floorplan.stamp: $(SVENDBORG)/synth.v $(SVENDBORG)/die_size.mk

.PHONY: floorplan-svendborg_aoi place-svendborg_aoi route-svendborg_aoi final-svendborg_aoi images-svendborg_aoi
floorplan-svendborg_aoi: $(SVENDBORG)/floorplan.done
place-svendborg_aoi: $(SVENDBORG)/placed.def
route-svendborg_aoi: $(SVENDBORG)/route.done
final-svendborg_aoi: $(SVENDBORG)/final.gds

$(SVENDBORG)/floorplan.done: $(SVENDBORG)/floorplan.stamp $(SVENDBORG)/synth.v $(SVENDBORG)/die_size.mk | $(SVENDBORG_PARTITION)
	rm -rf $(SVENDBORG_WORK)
	mkdir -p $(SVENDBORG_RESULTS)
	cp $(SVENDBORG)/synth.v $(SVENDBORG_RESULTS)/1_2_yosys.v
	cp $(svendborg_aoi_FLOW_SDC) $(SVENDBORG_RESULTS)/1_2_yosys.sdc
	$(SVENDBORG_FLOW) do-1_synth do-floorplan > $(SVENDBORG)/floorplan.log 2>&1 || { tail -30 $(SVENDBORG)/floorplan.log; exit 1; }
	touch $@

# placed, then held to its checks: endpoints, macros, supplies and the notch
SVENDBORG_SLOW_LIBS = $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach sram,$(svendborg_aoi_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(BUILD)/aoi_tracker/aoi_tracker_slow.lib

$(SVENDBORG)/placed.def: $(SVENDBORG)/place.stamp $(SVENDBORG)/floorplan.done flow/svendborg_aoi/check_placed.tcl
	$(SVENDBORG_FLOW) do-place > $(SVENDBORG)/place.log 2>&1 || { tail -30 $(SVENDBORG)/place.log; exit 1; }
	CHECK_LIBS='$(SVENDBORG_SLOW_LIBS)' CHECK_SDC=$(SVENDBORG_RESULTS)/3_place.sdc CHECK_DIR=$(SVENDBORG) \
	  ODB_FILE=$(SVENDBORG_RESULTS)/3_place.odb MACRO_CHANNEL=$$(sed -n 's/^export MACRO_CHANNEL = //p' $(SVENDBORG_CONFIG)) \
	  NOTCH_AREA="$$(sed -n 's/^export NOTCH_AREA = //p' $(SVENDBORG)/die_size.mk)" \
	  $(LAYOUT_TOOL) -exit flow/svendborg_aoi/check_placed.tcl > $(SVENDBORG)/placed_check.log 2>&1 \
	  || { grep '^check' $(SVENDBORG)/placed_check.log; exit 1; }
	grep '^check' $(SVENDBORG)/placed_check.log
	ODB_FILE=$(SVENDBORG_RESULTS)/3_place.odb DEF_FILE=$@ $(LAYOUT_TOOL) -exit flow/common/write_def.tcl > $(SVENDBORG)/placed_def.log 2>&1

$(SVENDBORG)/route.done: $(SVENDBORG)/route.stamp $(SVENDBORG)/placed.def
	$(SVENDBORG_FLOW) do-cts do-route > $(SVENDBORG)/route.log 2>&1 || { tail -30 $(SVENDBORG)/route.log; exit 1; }
	touch $@

# the flow's GDS with the partition merged, then in its top cell the kit's
# seal ring, the own fill up to Metal5 and the kit's TopMetal fill
SVENDBORG_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_DIR)/libs.tech/klayout klayout -n sg13g2 -zz
SVENDBORG_KIT_SCRIPTS = $(KIT_DIR)/libs.tech/klayout/tech/scripts

# $(1) the flow's results, $(2) folder of the level's files
svendborg_aoi_finish_gds = for stem in def v sdc; do cp $(1)/6_final.$$stem $(2)/final.$$stem; done \
  && $(SVENDBORG_KLAYOUT) -r $(SVENDBORG_KIT_SCRIPTS)/sealring.py -rd input=$(1)/6_final.gds -rd output=$(2)/sealed.gds \
    $$(awk '/^export DIE_AREA/ { print "-rd width=" $$6 " -rd height=" $$7 }' $(SVENDBORG)/die_size.mk) > $(2)/sealring.log 2>&1 \
    || { tail -30 $(2)/sealring.log; exit 1; }; \
  $(SVENDBORG_KLAYOUT) -r flow/svendborg_aoi/fill.py -rd input=$(2)/sealed.gds -rd output=$(2)/filled.gds \
    > $(2)/fill.log 2>&1 || { tail -30 $(2)/fill.log; exit 1; }; \
  $(SVENDBORG_KLAYOUT) -r $(SVENDBORG_KIT_SCRIPTS)/filler.py -rd output_file=$(2)/top_filled.gds -rd no_activ -rd no_metal \
    $(2)/filled.gds > $(2)/filler.log 2>&1 || { tail -30 $(2)/filler.log; exit 1; }; \
  mv $(2)/top_filled.gds $(2)/final.gds

$(SVENDBORG)/final.gds: $(SVENDBORG)/final.stamp $(SVENDBORG)/route.done
	$(SVENDBORG_FLOW) do-finish do-gds > $(SVENDBORG)/final.log 2>&1 || { tail -30 $(SVENDBORG)/final.log; exit 1; }
	$(call svendborg_aoi_finish_gds,$(SVENDBORG_RESULTS),$(SVENDBORG))

# static IR drop of the routed top, fed at the supply pads, in each mode; the
# top's share of the drop is 2% of each rail
SVENDBORG_IR_LIMIT = 2.0
SVENDBORG_TYP_LIBS = $(KIT_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT_PLATFORM)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach sram,$(svendborg_aoi_SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) $(BUILD)/aoi_tracker/aoi_tracker_typ.lib

.PHONY: ir-svendborg_aoi
ir-svendborg_aoi: $(SVENDBORG)/ir/func.log $(SVENDBORG)/ir/shift.log

# the partition's power from its own final report
SVENDBORG_PARTITION_REPORT = $(BUILD)/flow/aoi_tracker/reports/ihp-sg13g2/aoi_tracker/base/6_finish.rpt

$(SVENDBORG)/ir/%.log: $(SVENDBORG)/route.done flow/svendborg_aoi/ir.tcl
	mkdir -p $(@D)
	PARTITION_POWER=$$(awk '/report_power/ { found = 1 } found && /^Total/ { print $$5; exit }' $(SVENDBORG_PARTITION_REPORT)) \
	  && test -n "$$PARTITION_POWER" && export PARTITION_POWER \
	  && IR_MODE=$* IR_DIR=$(@D) IR_SDC=$(SVENDBORG_RESULTS)/5_route.sdc ODB_FILE=$(SVENDBORG_RESULTS)/5_route.odb \
	  IR_LIBS='$(SVENDBORG_TYP_LIBS)' NOTCH_AREA="$$(sed -n 's/^export NOTCH_AREA = //p' $(SVENDBORG)/die_size.mk)" \
	  $(LAYOUT_TOOL) -exit flow/svendborg_aoi/ir.tcl > $@.new 2>&1 || { tail -30 $@.new; exit 1; }
	awk '/Percentage drop/ { n++; print FILENAME ": " $$0; if ($$4 + 0 > $(SVENDBORG_IR_LIMIT)) bad = 1 } \
	  END { exit (n == 2 && !bad) ? 0 : 1 }' $@.new
	mv $@.new $@

# pictures for the documents, drawn by OpenROAD from the DEF
doc/images/svendborg_aoi_placed.png: $(SVENDBORG)/placed.def flow/svendborg_aoi/picture.tcl
doc/images/svendborg_aoi.png: $(SVENDBORG)/final.gds flow/svendborg_aoi/picture.tcl
doc/images/svendborg_aoi_placed.png doc/images/svendborg_aoi.png:
	mkdir -p $(@D)
	PICTURE_LEFS='$(SVENDBORG_LEFS)' PICTURE_DEF=$(if $(findstring placed,$@),$(SVENDBORG)/placed.def,$(SVENDBORG)/final.def) \
	  PICTURE_OUT=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/svendborg_aoi/picture.tcl > $(SVENDBORG)/picture.log 2>&1 \
	  || { tail -30 $(SVENDBORG)/picture.log; exit 1; }

images-svendborg_aoi: doc/images/svendborg_aoi_placed.png doc/images/svendborg_aoi.png
