# Standard-cell area of each level by class and by stage (scripts/area_table.py),
# from the synthesized netlist and the flow's databases after floorplan,
# placement, clock tree, global route and the final layout
AREA_LEFS = $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef $(KIT_PLATFORM)/lef/sg13g2_io.lef \
  $(wildcard $(SRAM_DIR)/lef/RM_IHPSG13_*.lef) $(BUILD)/aoi_tracker/aoi_tracker.lef

.PHONY: area-table area-table-aoi_tracker area-table-svendborg_aoi
area-table: area-table-aoi_tracker area-table-svendborg_aoi

area-table-aoi_tracker area-table-svendborg_aoi: area-table-%: $(BUILD)/%/final.gds
	@mkdir -p $(BUILD)/area/$*
	@for stage in 2_floorplan 3_place 4_cts 5_1_grt 6_final; do \
	  ODB_FILE=$(BUILD)/flow/$*/results/ihp-sg13g2/$*/base/$$stage.odb CELLS_FILE=$(BUILD)/area/$*/$$stage.txt \
	    $(LAYOUT_TOOL) -exit scripts/stage_cells.tcl > $(BUILD)/area/$*/$$stage.log 2>&1 \
	    || { tail -20 $(BUILD)/area/$*/$$stage.log; exit 1; }; \
	done
	python3 scripts/area_table.py --level $* --synth $(BUILD)/$*/synth.v \
	  --stage floorplan=$(BUILD)/area/$*/2_floorplan.txt --stage placement=$(BUILD)/area/$*/3_place.txt \
	  --stage 'clock tree=$(BUILD)/area/$*/4_cts.txt' --stage 'global route=$(BUILD)/area/$*/5_1_grt.txt' \
	  --stage routing=$(BUILD)/area/$*/6_final.txt $(foreach lef,$(AREA_LEFS),--lef $(lef)) \
	  --commit "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . || echo -dirty)" \
	  --csv $(BUILD)/area/$*/area.csv --rst $(BUILD)/area/$*/area.rst
