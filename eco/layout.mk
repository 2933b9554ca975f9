# metal-only ECO of release 1.2.1 on the routed top of release 1.2

# the patched RTL, synthesized as the top is, for the equivalence proof
ECO_RTL = $(addprefix $(ECO_SRC)/,$(filter rtl/%,$(svendborg_aoi_RTL))) $(filter-out rtl/%,$(svendborg_aoi_RTL))
$(addprefix $(ECO_SRC)/,$(filter rtl/%,$(svendborg_aoi_RTL))): $(ECO_DIR)/src.done ;

svendborg_aoi_eco_TOP = svendborg_aoi
svendborg_aoi_eco_RTL = $(ECO_RTL)
svendborg_aoi_eco_SYNTH_SDC = $(svendborg_aoi_SYNTH_SDC)
svendborg_aoi_eco_EXTRA_LIBS = $(svendborg_aoi_EXTRA_LIBS)
svendborg_aoi_eco_MACRO_LIBS = $(svendborg_aoi_MACRO_LIBS)
svendborg_aoi_eco_BLACKBOXES = $(svendborg_aoi_BLACKBOXES)
svendborg_aoi_eco_CLOCKS = $(svendborg_aoi_CLOCKS)
svendborg_aoi_eco_EQ_CONSTANTS = $(svendborg_aoi_EQ_CONSTANTS)
svendborg_aoi_eco_SCAN_OUTPUTS =
$(eval $(call synth_level,svendborg_aoi_eco))

# the layout: the script on the routed top, then the flow's final report and
# GDS as a variant of its own, then seal ring and fill as for the release
SVENDBORG_ECO = $(BUILD)/svendborg_aoi_eco
SVENDBORG_ECO_RESULTS = $(SVENDBORG_WORK)/results/ihp-sg13g2/svendborg_aoi/eco
SVENDBORG_ECO_SETTINGS = ECO_SPARE_CELL=sg13g2_or2_1 ECO_BOTTOM_LAYER=Metal2 ECO_TOP_LAYER=Metal5 ECO_HOLD_MARGIN=30

$(eval $(call content_stamp,$(SVENDBORG_ECO)/eco.stamp,eco/status_run_overflow.tcl eco/layout.mk flow/svendborg_aoi/rules.mk,\
  echo '$(SVENDBORG_ECO_SETTINGS)'))

.PHONY: final-svendborg_aoi_eco
final-svendborg_aoi_eco: $(SVENDBORG_ECO)/final.gds

$(SVENDBORG_ECO)/final.gds: $(SVENDBORG_ECO)/eco.stamp $(SVENDBORG)/final.gds
	rm -rf $(SVENDBORG_ECO_RESULTS)
	mkdir -p $(SVENDBORG_ECO_RESULTS)
	$(SVENDBORG_ECO_SETTINGS) ECO_START=$(SVENDBORG_RESULTS)/6_final.odb ECO_RESULT=$(SVENDBORG_ECO_RESULTS)/6_1_fill.odb \
	  ECO_REPORTS=$(SVENDBORG_ECO) $(LAYOUT_TOOL) -exit eco/status_run_overflow.tcl > $(SVENDBORG_ECO)/eco.log 2>&1 \
	  || { tail -30 $(SVENDBORG_ECO)/eco.log; exit 1; }
	grep '^eco:' $(SVENDBORG_ECO)/eco.log
	for stem in 6_1_fill 6_final; do cp $(SVENDBORG_RESULTS)/6_final.sdc $(SVENDBORG_ECO_RESULTS)/$$stem.sdc; done
	$(SVENDBORG_FLOW) FLOW_VARIANT=eco do-6_report do-gds > $(SVENDBORG_ECO)/final.log 2>&1 \
	  || { tail -30 $(SVENDBORG_ECO)/final.log; exit 1; }
	$(call svendborg_aoi_finish_gds,$(SVENDBORG_ECO_RESULTS),$(SVENDBORG_ECO))
	cp $(SVENDBORG)/scan_chains.txt $(SVENDBORG)/die_size.mk $(SVENDBORG_ECO)/

# the fix's sign-off, and the project's own checks on its layout, which see
# the fix's top in place of the release's through a folder of links; the GDS
# comparison runs whatever the other checks gave
ECO_VIEW = $(BUILD)/eco_view

.PHONY: signoff-svendborg_aoi_eco own-checks-eco
signoff-svendborg_aoi_eco: $(SVENDBORG_ECO)/final.gds $(BUILD)/svendborg_aoi_eco/synth.v $(ECO_DIR)/src.done
	$(SIGNOFF) run signoff/svendborg_aoi_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

own-checks-eco: $(SVENDBORG_ECO)/final.gds
	rm -rf $(ECO_VIEW)
	mkdir -p $(ECO_VIEW)/signoff
	ln -s $(abspath $(BUILD))/aoi_tracker $(ECO_VIEW)/aoi_tracker
	ln -s $(abspath $(SVENDBORG_ECO)) $(ECO_VIEW)/svendborg_aoi
	ln -s $(abspath $(BUILD))/signoff/aoi_tracker $(ECO_VIEW)/signoff/aoi_tracker
	ln -s $(abspath $(BUILD))/signoff/svendborg_aoi-eco $(ECO_VIEW)/signoff/svendborg_aoi
	$(MAKE) -k own-checks BUILD=$(ECO_VIEW) IR_REPORT_DEF=svendborg_aoi=build/svendborg_aoi_eco/final.def; status=$$?; \
	$(MAKE) base-layers-eco || status=1; \
	exit $$status

# the fix's GDS against the release's outside the layers that it may change
ECO_METAL_LAYERS = 8,19,10,29,30,49,50,66,67

# $(1) fix's GDS, $(2) layers that may differ
eco_base_layers = klayout -b -r scripts/gds_base_layers.py -rd release=$(SVENDBORG)/final.gds -rd fix=$(1) -rd changed=$(2)

.PHONY: base-layers-eco fault-base-layers-eco
base-layers-eco: $(SVENDBORG_ECO)/final.gds
	$(call eco_base_layers,$<,$(ECO_METAL_LAYERS))

# no layer allowed to change
fault-base-layers-eco: $(SVENDBORG_ECO)/final.gds
	@$(call expect_failure,base-layers,$(call eco_base_layers,$<,0),FAIL base layers: 8/)

own-checks-faults: fault-base-layers-eco

# the changed path at both corners, from the fix's sign-off extraction, through
# the spare that the script took

.PHONY: eco-status-path
eco-status-path: $(foreach corner,slow fast,$(SVENDBORG_ECO)/status_path_$(corner).rpt)

$(SVENDBORG_ECO)/status_path_%.rpt: $(SVENDBORG_ECO)/final.gds eco/status_path.tcl
	PATH_LEFS='$(SVENDBORG_LEFS)' PATH_LIBS='$(FLAT_LIBS_$*) $(BUILD)/aoi_tracker/aoi_tracker_$*.lib' \
	  PATH_DEF=$(SVENDBORG_ECO)/final.def PATH_SPEF=$(BUILD)/signoff/svendborg_aoi-eco/parasitics/$(FLAT_CORNER_$*).spef \
	  PATH_SDC=constraints/svendborg_aoi_func.sdc PATH_SPARE=$$(sed -n 's/^eco: spare \([^ ]*\) at.*/\1/p' $(SVENDBORG_ECO)/eco.log) \
	  $(OPENROAD) -no_splash -no_init -threads 1 -exit eco/status_path.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	grep -q 'slack' $@.new || { tail -20 $@.new; exit 1; }
	mv $@.new $@
