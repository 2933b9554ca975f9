SIGNOFF ?= signoff
SIGNOFF_CORES ?= $(THREADS)
# --release at a release, so that make signoff applies the release bars
SIGNOFF_FLAGS ?=
PYTHON ?= python3

.PHONY: signoff-aoi_tracker signoff-svendborg_aoi early
.PHONY: design-svendborg_aoi mutants-svendborg_aoi floorplan-cases ci

# whole runs, the partition first since the top's levels check reads its run
signoff-aoi_tracker:
	$(SIGNOFF) run signoff/aoi_tracker.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-svendborg_aoi:
	$(SIGNOFF) run signoff/svendborg_aoi.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# constraints and their limits on the synthesized netlists (a phony target
# would skip this pattern)
early-%: $(BUILD)/%/synth.v
	$(SIGNOFF) run signoff/$*.toml --early $< -j $(SIGNOFF_CORES)

early: early-aoi_tracker early-svendborg_aoi

# sources and bench alone
design-svendborg_aoi:
	$(SIGNOFF) run signoff/svendborg_aoi.toml --only lock,design,bench --out $(BUILD)/signoff/svendborg_aoi.design

# coverage and the mutants need every run of the bench to pass first
mutants-svendborg_aoi: design-svendborg_aoi
	$(SIGNOFF) run signoff/svendborg_aoi.toml --only coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/svendborg_aoi.mutants

# floorplan and scan targets on the placed layouts
.PHONY: floorplan-check-aoi_tracker floorplan-check-svendborg_aoi

floorplan-check-aoi_tracker: $(BUILD)/aoi_tracker/placed.def
	$(PYTHON) scripts/check_floorplan.py aoi_tracker --def $<

floorplan-check-svendborg_aoi: $(BUILD)/svendborg_aoi/placed.def $(BUILD)/aoi_tracker/placed.def
	$(PYTHON) scripts/check_floorplan.py svendborg_aoi --def $< --partition-def $(BUILD)/aoi_tracker/placed.def

# Each case must fail on the items that its expect file names (level first,
# then an item a line, with words that its report must hold), and the check
# must reach its closing line, so that a crash is no pass.
FLOORPLAN_CASES := $(patsubst %/expect,%,$(wildcard tests/cases/floorplan/*/expect))

floorplan-cases:
	@mkdir -p $(BUILD)/floorplan_cases
	@for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case); log=$(BUILD)/floorplan_cases/$$name.log; \
	  $(PYTHON) scripts/check_floorplan.py $$(head -n 1 $$case/expect) --def $$case/placed.def --config $$case/config.mk \
	    --partition-def $$case/placed.def --pending /dev/null > $$log 2>&1; status=$$?; \
	  grep -q ' passed, [0-9]* failed' $$log || { cat $$log; echo "FAIL case $$name: the check did not finish"; exit 1; }; \
	  [ $$status -eq 1 ] || { cat $$log; echo "FAIL case $$name: the check passed (exit $$status)"; exit 1; }; \
	  tail -n +2 $$case/expect | while read -r item words; do \
	    grep -q "^FAIL $$item:.*$$words" $$log || { cat $$log; echo "FAIL case $$name: no failure of $$item $$words"; exit 1; }; \
	  done || exit 1; \
	  echo "PASS case $$name: fails on $$(tail -n +2 $$case/expect | paste -sd ',' - | sed 's/,/, /g')"; \
	done

check-floorplan-%: floorplan-check-% floorplan-cases
	@true

# the partition's netlist after placement and scan, proved against its RTL
PLACED_NETLIST_LEFS = $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(aoi_tracker_SRAMS),$(SRAM_DIR)/lef/$(sram).lef)

$(BUILD)/aoi_tracker/placed_netlist.v: $(BUILD)/aoi_tracker/placed.def
	NETLIST_LEFS='$(PLACED_NETLIST_LEFS)' DEF_FILE=$< VERILOG_FILE=$@ openroad -no_splash -exit scripts/write_netlist.tcl \
	  > $(BUILD)/aoi_tracker/placed_netlist.log 2>&1 || { tail -20 $(BUILD)/aoi_tracker/placed_netlist.log; exit 1; }

.PHONY: equiv-placed-aoi_tracker
equiv-placed-aoi_tracker: $(BUILD)/aoi_tracker/placed_netlist.v
	$(MAKE) --no-print-directory equiv-netlist-aoi_tracker aoi_tracker_EQ_NETLIST=$<

# The test command of .ci/run. Make takes the prerequisites in order, so each
# level's netlist and the partition's views are built ahead of the stages
# that hash them.
ci: bank-reset-check design-svendborg_aoi mutants-svendborg_aoi \
  synth-aoi_tracker place-aoi_tracker floorplan-check-aoi_tracker equiv-placed-aoi_tracker early-aoi_tracker \
  final-aoi_tracker synth-svendborg_aoi early-svendborg_aoi $(BUILD)/svendborg_aoi/die_size.mk place-svendborg_aoi \
  floorplan-check-svendborg_aoi floorplan-cases padlist-cases
