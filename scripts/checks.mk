# the project's own checks on the final layouts, beside the sign-off command
include tools/checks.mk

OWN_DIR := $(BUILD)/own_checks
OWN_TIMEOUT ?= 1800
PARTITION_INSTANCE := u_core.u_tracker

KIT_REF := $(KIT_DIR)/libs.ref
CHIP_SRAMS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
KIT_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v $(foreach sram,$(CHIP_SRAMS),$(KIT_REF)/sg13g2_sram/verilog/$(sram).v) \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: own-checks own-checks-faults

# scan shift

SCAN_aoi_tracker_NETLISTS ?= $(BUILD)/aoi_tracker/final.v
SCAN_aoi_tracker_CHAINS = $(BUILD)/aoi_tracker/scan_chains.txt
SCAN_aoi_tracker_PORTS = --scan-in $(foreach k,0 1 2 3,'scan_in[$(k)]') --scan-out $(foreach k,0 1 2 3,'scan_out[$(k)]') \
  --hold test_mode=1 scan_en=1 rst_core_n=1

SCAN_svendborg_aoi_NETLISTS ?= $(BUILD)/svendborg_aoi/final.v $(BUILD)/aoi_tracker/final.v
SCAN_svendborg_aoi_CHAINS = $(BUILD)/svendborg_aoi/scan_chains.txt
SCAN_svendborg_aoi_PORTS = --scan-in $(foreach k,0 1 2 3,'prof_a[$(k)]') --scan-out $(foreach k,0 1 2 3,'out_data[$(k)]') \
  --hold test_mode=1 scan_en=1 rst_n=1 host_ready=0 --segment $(PARTITION_INSTANCE)=$(SCAN_aoi_tracker_CHAINS)

# $(1) level, $(2) netlists, $(3) folder
scan_shift = $(PYTHON) scripts/scan_shift.py bench --top $(1) --netlist $(2) --models $(KIT_MODELS) \
    --chains $(SCAN_$(1)_CHAINS) $(SCAN_$(1)_PORTS) --vcd $(3)/shift.vcd --out $(3) \
  && { $(call netlist_sim,tb_scan,$(3)/files.f,$(3)/sim.log) || { tail -20 $(3)/sim.log; false; }; } \
  && $(PYTHON) scripts/scan_shift.py check --out $(3) --log $(3)/sim.log

.PHONY: scan-shift-aoi_tracker scan-shift-svendborg_aoi
scan-shift-aoi_tracker scan-shift-svendborg_aoi: scan-shift-%:
	@mkdir -p $(OWN_DIR)/scan_$*
	$(call scan_shift,$*,$(SCAN_$*_NETLISTS),$(OWN_DIR)/scan_$*)

own-checks: scan-shift-aoi_tracker scan-shift-svendborg_aoi

# four states after reset

RESET_NETLISTS ?= $(BUILD)/svendborg_aoi/final.v $(BUILD)/aoi_tracker/final.v

# $(1) netlists, $(2) folder
reset_state = $(PYTHON) scripts/reset_state.py bench --netlist $(1) --models $(KIT_MODELS) --out $(2) \
  && { $(call netlist_sim,tb_reset,$(2)/files.f,$(2)/sim.log) || { tail -20 $(2)/sim.log; false; }; } \
  && $(PYTHON) scripts/reset_state.py check --log $(2)/sim.log

.PHONY: reset-state
reset-state:
	@mkdir -p $(OWN_DIR)/reset_state
	$(call reset_state,$(RESET_NETLISTS),$(OWN_DIR)/reset_state)

own-checks: reset-state

# flat timing, one mode and corner a session

STA ?= sta
FLAT_MODES = func shift
FLAT_CORNERS = slow fast
FLAT_NETLISTS ?= $(BUILD)/svendborg_aoi/final.v $(BUILD)/aoi_tracker/final.v
TOP_PARASITICS ?= $(BUILD)/signoff/svendborg_aoi/parasitics
PARTITION_PARASITICS ?= $(BUILD)/signoff/aoi_tracker/parasitics

FLAT_CORNER_slow = slow_1p08V_125C
FLAT_CORNER_fast = fast_1p32V_m40C
FLAT_LIBS_slow = $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach sram,$(CHIP_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
FLAT_LIBS_fast = $(KIT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT_REF)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach sram,$(CHIP_SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

# $(1) mode, $(2) corner, $(3) SDC, $(4) report
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_LIBS='$(FLAT_LIBS_$(2))' FLAT_NETLISTS='$(FLAT_NETLISTS)' \
  FLAT_TOP=svendborg_aoi FLAT_PARTITION=$(PARTITION_INSTANCE) FLAT_FORWARDED=clk_out \
  FLAT_SPEF=$(TOP_PARASITICS)/$(FLAT_CORNER_$(2)).spef FLAT_PARTITION_SPEF=$(PARTITION_PARASITICS)/$(FLAT_CORNER_$(2)).spef \
  FLAT_REPORT=$(4).new FLAT_SDC_OUT=$(basename $(4)).sdc \
  timeout $(OWN_TIMEOUT) $(STA) -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(basename $(4)).log 2>&1 \
  || { tail -20 $(basename $(4)).log; false; }

FLAT_REPORTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(OWN_DIR)/flat/$(mode)_$(corner).rpt))

define flat_rule
$(OWN_DIR)/flat/$(1)_$(2).rpt: $(FLAT_NETLISTS) constraints/svendborg_aoi_$(1).sdc scripts/flat_timing.tcl \
  $(TOP_PARASITICS)/$(FLAT_CORNER_$(2)).spef $(PARTITION_PARASITICS)/$(FLAT_CORNER_$(2)).spef
	@mkdir -p $$(@D)
	$$(call flat_session,$(1),$(2),constraints/svendborg_aoi_$(1).sdc,$$@)
	mv $$@.new $$@
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rule,$(mode),$(corner)))))

.PHONY: flat-timing
flat-timing: $(FLAT_REPORTS)
	$(PYTHON) scripts/flat_timing.py $(FLAT_REPORTS)

own-checks: flat-timing

# clock insertion from the pads and skew at the port registers, from the
# flat sessions; the scan clock comes from the clk_core pad
CLOCK_INSERTION_LIMITS ?= clk_core=3.5 clk_prof=3.5 clk_scan=3.5
PORT_SKEW_LIMIT ?= 1.43

.PHONY: clock-tree
clock-tree: $(FLAT_REPORTS)
	$(PYTHON) scripts/clock_tree.py $(FLAT_REPORTS) --insertion $(CLOCK_INSERTION_LIMITS) --skew $(PORT_SKEW_LIMIT)

own-checks: clock-tree

# IR drop in scan shift, at the typical corner with the shift simulation's
# activity; the partition's total feeds its block at the top

OPENROAD ?= openroad
IR_THREADS ?= 4
IR_LIMIT_svendborg_aoi ?= 2.0
IR_LIMIT_aoi_tracker ?= 1.0
IR_TYP_LIBS = $(KIT_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach sram,$(CHIP_SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
IR_LEFS_aoi_tracker = $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(aoi_tracker_SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
IR_LEFS_svendborg_aoi = $(SVENDBORG_LEFS)
IR_LIBS_aoi_tracker = $(IR_TYP_LIBS)
IR_LIBS_svendborg_aoi = $(IR_TYP_LIBS) $(BUILD)/aoi_tracker/aoi_tracker_typ.lib
IR_SPEF_aoi_tracker = $(PARTITION_PARASITICS)/typ_1p20V_25C.spef
IR_SPEF_svendborg_aoi = $(TOP_PARASITICS)/typ_1p20V_25C.spef
IR_PARTITION_POWER = $(OWN_DIR)/ir_aoi_tracker/power.txt

# each instance's shift power into $(3)/instances.tsv, the level's less its pads into $(3)/power.txt
# $(1) level, $(2) DEF, $(3) folder, $(4) activity
ir_power = rm -f $(3)/instances.tsv $(3)/power.txt; \
  IR_LEFS='$(IR_LEFS_$(1))' IR_LIBS='$(IR_LIBS_$(1))' IR_DEF=$(2) IR_SDC=constraints/$(1)_shift.sdc \
  IR_SPEF=$(IR_SPEF_$(1)) IR_VCD=$(4) IR_SCOPE=tb_scan/dut IR_DIR=$(3) IR_POWER_OUT=$(3)/power.txt \
  timeout $(OWN_TIMEOUT) $(OPENROAD) -no_splash -no_init -threads $(IR_THREADS) -exit scripts/ir_shift.tcl

# the static drop from a table of instance powers, in a session without Liberty
# $(1) level, $(2) DEF, $(3) folder, $(4) instance powers, $(5) hardened blocks with their watts
ir_grid = IR_LEFS='$(IR_LEFS_$(1))' IR_DEF=$(2) IR_POWERS=$(4) IR_BLOCKS="$(5)" IR_VOLTS=1.2 IR_DIR=$(3) \
  timeout $(OWN_TIMEOUT) $(OPENROAD) -no_splash -no_init -threads $(IR_THREADS) -exit scripts/ir_map.tcl

# $(1) level, $(2) folder, $(3) activity, $(4) hardened blocks with their watts
ir_shift = { $(call ir_power,$(1),$(BUILD)/$(1)/final.def,$(2),$(3)) \
  && $(call ir_grid,$(1),$(BUILD)/$(1)/final.def,$(2),$(2)/instances.tsv,$(4)); } > $(2)/ir.log 2>&1; \
  $(PYTHON) scripts/ir_shift.py --log $(2)/ir.log --level $(1) --limit $(IR_LIMIT_$(1))

.PHONY: ir-shift-aoi_tracker ir-shift-svendborg_aoi
ir-shift-aoi_tracker: scan-shift-aoi_tracker
	@mkdir -p $(OWN_DIR)/ir_aoi_tracker
	@rm -f $(IR_PARTITION_POWER)
	$(call ir_shift,aoi_tracker,$(OWN_DIR)/ir_aoi_tracker,$(OWN_DIR)/scan_aoi_tracker/shift.vcd,)

ir-shift-svendborg_aoi: scan-shift-svendborg_aoi ir-shift-aoi_tracker
	@mkdir -p $(OWN_DIR)/ir_svendborg_aoi
	@test -s $(IR_PARTITION_POWER) || { echo "FAIL ir svendborg_aoi: no shift power of the partition"; false; }
	$(call ir_shift,svendborg_aoi,$(OWN_DIR)/ir_svendborg_aoi,$(OWN_DIR)/scan_svendborg_aoi/shift.vcd,$(PARTITION_INSTANCE) $$(cat $(IR_PARTITION_POWER)))

own-checks: ir-shift-aoi_tracker ir-shift-svendborg_aoi

# IR drop maps of the top in both modes, drawn by OpenROAD. Function mode
# takes each instance's power from the sign-off's workload run, shift mode
# the shift simulation's activity as the own shift check does.

SIGNOFF_DIR ?= $(BUILD)/signoff
IR_MAP_DIR = $(OWN_DIR)/ir_map
IR_MAP_WIDTH ?= 700
IR_MAP_IMAGES ?= doc/images
IR_MAP_DEF ?= $(BUILD)/svendborg_aoi/final.def
IR_SHIFT_VCD ?= $(OWN_DIR)/scan_svendborg_aoi/shift.vcd
IR_FUNCTION_POWERS ?= $(SIGNOFF_DIR)/svendborg_aoi/power/instances.tsv
IR_PARTITION_REPORT ?= $(SIGNOFF_DIR)/aoi_tracker/report.json

# $(1) mode, $(2) folder, $(3) picture, $(4) hardened blocks with their watts
ir_map = { : > $(2)/ir.log; \
  $(if $(filter shift,$(1)),$(call ir_power,svendborg_aoi,$(IR_MAP_DEF),$(2),$(IR_SHIFT_VCD)) >> $(2)/ir.log 2>&1 &&) \
  MAP_OUT=$(2)/map.png MAP_WIDTH=$(IR_MAP_WIDTH) QT_QPA_PLATFORM=offscreen \
  $(call ir_grid,svendborg_aoi,$(IR_MAP_DEF),$(2),$(if $(filter shift,$(1)),$(2)/instances.tsv,$(IR_FUNCTION_POWERS)),$(4)) \
  >> $(2)/ir.log 2>&1 || { tail -20 $(2)/ir.log; false; }; } \
  && { grep -q '^ir: map' $(2)/ir.log && test -s $(2)/map.png || { echo "FAIL ir map $(1): no picture"; false; }; } \
  && convert $(2)/map.png -colors 64 -strip PNG8:$(3)

# the partition's own workload power in function mode
partition_function_watts = $$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"] / 1e3)' $(IR_PARTITION_REPORT))

.PHONY: ir-maps
$(IR_MAP_IMAGES)/ir_func.png: $(IR_MAP_DEF) $(IR_FUNCTION_POWERS) $(IR_PARTITION_REPORT) scripts/ir_map.tcl
	@mkdir -p $(IR_MAP_DIR)/func $(@D)
	$(call ir_map,func,$(IR_MAP_DIR)/func,$@,$(PARTITION_INSTANCE) $(partition_function_watts))

$(IR_MAP_IMAGES)/ir_shift.png: $(IR_MAP_DEF) $(IR_SHIFT_VCD) $(IR_PARTITION_POWER) scripts/ir_map.tcl scripts/ir_shift.tcl
	@mkdir -p $(IR_MAP_DIR)/shift $(@D)
	$(call ir_map,shift,$(IR_MAP_DIR)/shift,$@,$(PARTITION_INSTANCE) $$(cat $(IR_PARTITION_POWER)))

ir-maps: $(IR_MAP_IMAGES)/ir_func.png $(IR_MAP_IMAGES)/ir_shift.png

# IR summary for the documents: the sign-off's function-mode drops, the own
# shift check's (make ir-shift-svendborg_aoi first) and the maps; the levels'
# drops add, so their sum is held to the specification's 3%
IR_SUMMARY ?= doc/ir_summary.rst
IR_TOTAL_LIMIT ?= 3.0
# levels whose function-mode figures may come from a sign-off run of an
# earlier build, which the summary then says; empty at a release
IR_SUMMARY_EARLIER ?=
# LEVEL=PATH where a level's sign-off run names its final DEF otherwise, as a
# metal-only fix's does
IR_REPORT_DEF ?=

# $(1) shares of the levels, $(2) summary
ir_summary = $(PYTHON) scripts/ir_summary.py --function svendborg_aoi=$(SIGNOFF_DIR)/svendborg_aoi/report.json \
  aoi_tracker=$(SIGNOFF_DIR)/aoi_tracker/report.json \
  --shift svendborg_aoi=$(OWN_DIR)/ir_svendborg_aoi/ir.log aoi_tracker=$(OWN_DIR)/ir_aoi_tracker/ir.log \
  --layout svendborg_aoi=$(IR_MAP_DEF) aoi_tracker=$(BUILD)/aoi_tracker/final.def --share $(1) --limit $(IR_TOTAL_LIMIT) \
  --maps $(IR_MAP_IMAGES)/ir_func.png $(IR_MAP_IMAGES)/ir_shift.png --map-logs $(IR_MAP_DIR)/func/ir.log $(IR_MAP_DIR)/shift/ir.log \
  $(if $(IR_SUMMARY_EARLIER),--earlier $(IR_SUMMARY_EARLIER)) $(if $(IR_REPORT_DEF),--report-def $(IR_REPORT_DEF)) --commit $$(git describe --always --dirty) \
  --command "make ir-summary$(if $(IR_SUMMARY_EARLIER), IR_SUMMARY_EARLIER=$(IR_SUMMARY_EARLIER))" --out $(2)

.PHONY: ir-summary fault-ir-summary
ir-summary: ir-maps
	$(call ir_summary,svendborg_aoi=$(IR_LIMIT_svendborg_aoi) aoi_tracker=$(IR_LIMIT_aoi_tracker),$(IR_SUMMARY))

# shares that no layout meets
fault-ir-summary: ir-maps
	@$(call expect_failure,ir-summary,$(call ir_summary,svendborg_aoi=0.01 aoi_tracker=0.01,$(FAULT_DIR)/ir_summary.rst),FAIL ir function/VDD)

own-checks-faults: fault-ir-summary
own-checks: ir-summary

# pad list of the interface manual against the final layout's pads

PAD_LEFS = $(KIT_PLATFORM)/lef/sg13g2_io.lef $(KIT_PLATFORM)/lef/bondpad_70x70.lef
PAD_INTERFACE ?= doc/interface.rst

# $(1) interface manual, $(2) DEF
pad_list = $(PYTHON) scripts/pad_list.py --interface $(1) --def $(2) --lef $(PAD_LEFS)

.PHONY: pad-list padlist-cases
pad-list: $(BUILD)/svendborg_aoi/final.def
	$(call pad_list,$(PAD_INTERFACE),$<)

own-checks: pad-list

# Each case is a pad ring cut from a final DEF with a fault planted. It must
# fail on every line of its expect file, and the check must reach its
# closing line, so that a crash is no pass.
PADLIST_CASES := $(patsubst %/expect,%,$(wildcard tests/cases/padlist/*/expect))

padlist-cases:
	@mkdir -p $(OWN_DIR)/padlist_cases
	@for case in $(PADLIST_CASES); do \
	  name=$$(basename $$case); log=$(OWN_DIR)/padlist_cases/$$name.log; \
	  $(call pad_list,$(PAD_INTERFACE),$$case/final.def) > $$log 2>&1; status=$$?; \
	  grep -q '^[0-9]* passed, [0-9]* failed' $$log || { cat $$log; echo "FAIL case $$name: the check did not finish"; exit 1; }; \
	  [ $$status -eq 1 ] || { cat $$log; echo "FAIL case $$name: the check passed (exit $$status)"; exit 1; }; \
	  while read -r words; do \
	    grep -qF "FAIL pad $$words" $$log || { cat $$log; echo "FAIL case $$name: no failure '$$words'"; exit 1; }; \
	  done < $$case/expect || exit 1; \
	  echo "PASS case $$name: fails on $$(paste -sd ';' $$case/expect | sed 's/;/; /g')"; \
	done

own-checks-faults: padlist-cases

# top-metal rules of the chip's GDS that the sign-off's DRC leaves unseen:
# TopVia2 inside the pad cells, and TM2.bR, which the kit's deck does not find
# (scripts/top_metal_rules.py)

TOP_METAL_GDS ?= $(BUILD)/svendborg_aoi/final.gds
top_metal_rules = $(PYTHON) scripts/top_metal_rules.py --gds $(1) --top svendborg_aoi

.PHONY: top-metal-rules fault-top-metal-rules
top-metal-rules: $(TOP_METAL_GDS)
	$(call top_metal_rules,$(TOP_METAL_GDS))

own-checks: top-metal-rules

# a grid via array again, 0.5 um off its place, and two wide TopMetal2 lines
# 2 um apart in the notch: each of the three rules must fail
fault-top-metal-rules:
	@mkdir -p $(FAULT_DIR)
	$(PYTHON) scripts/bad_inputs.py top-metal --gds $(TOP_METAL_GDS) --top svendborg_aoi \
	  --at $$(sed -n 's/^export NOTCH_AREA = //p' $(BUILD)/svendborg_aoi/die_size.mk | awk '{ print $$1 + 50, $$2 + 50 }') \
	  --out $(FAULT_DIR)/top_metal.gds
	@$(call expect_failure,top-metal-tv2a,$(call top_metal_rules,$(FAULT_DIR)/top_metal.gds),rule TV2.a [1-9])
	@$(call expect_failure,top-metal-tv2b,$(call top_metal_rules,$(FAULT_DIR)/top_metal.gds),rule TV2.b [1-9])
	@$(call expect_failure,top-metal-tm2br,$(call top_metal_rules,$(FAULT_DIR)/top_metal.gds),rule TM2.bR [1-9])

own-checks-faults: fault-top-metal-rules

# board timing sheet, from the function and shift sessions at both corners

TIMING_SHEET ?= doc/timing_sheet.rst
SHEET_INTERFACE ?= doc/interface.rst

# $(1) pad list, $(2) sheet
timing_sheet = $(PYTHON) scripts/timing_sheet.py \
  --slow $(OWN_DIR)/flat/func_slow.rpt $(OWN_DIR)/flat/shift_slow.rpt --fast $(OWN_DIR)/flat/func_fast.rpt $(OWN_DIR)/flat/shift_fast.rpt \
  --interface $(1) --netlist $(BUILD)/svendborg_aoi/final.v --def $(BUILD)/svendborg_aoi/final.def \
  --scan-pins $(foreach k,0 1 2 3,'prof_a[$(k)]' 'out_data[$(k)]') \
  --command "make timing-sheet" --out $(2)

.PHONY: timing-sheet timing-sheet-pads
timing-sheet: $(FLAT_REPORTS)
	$(call timing_sheet,$(SHEET_INTERFACE),$(TIMING_SHEET))

# the committed sheet against the pad list: port, pad and direction
timing-sheet-pads:
	$(PYTHON) scripts/timing_sheet.py --interface $(SHEET_INTERFACE) --check $(TIMING_SHEET)

own-checks: timing-sheet timing-sheet-pads

# spare groups: reach from every register and tie-offs, on the final layouts

SPARE_LEFS = $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef
SPARE_REACH ?= 150

# $(1) level, $(2) DEF, $(3) reach
spare_reach = $(PYTHON) scripts/spare_reach.py --level $(1) --def $(2) --lef $(SPARE_LEFS) --reach $(3)

.PHONY: spares-aoi_tracker spares-svendborg_aoi fault-spares
spares-aoi_tracker spares-svendborg_aoi: spares-%: $(BUILD)/%/final.def
	$(call spare_reach,$*,$<,$(SPARE_REACH))

own-checks: spares-aoi_tracker spares-svendborg_aoi

# a reach of 10 um, and one spare input cut from its tie net
fault-spares: $(BUILD)/aoi_tracker/final.def
	@$(call expect_failure,spare-reach,$(call spare_reach,aoi_tracker,$<,10),FAIL spares aoi_tracker: .* registers beyond)
	@mkdir -p $(FAULT_DIR)
	sed '0,/( spare_g0_inv_1_0 A )/s///' $< > $(FAULT_DIR)/aoi_tracker_loose_spare.def
	@! cmp -s $< $(FAULT_DIR)/aoi_tracker_loose_spare.def || { echo "FAIL fault spares: no spare_g0_inv_1_0 A in $<"; false; }
	@$(call expect_failure,spare-tie,$(call spare_reach,aoi_tracker,$(FAULT_DIR)/aoi_tracker_loose_spare.def,$(SPARE_REACH)),spare inputs not on a tie net)

own-checks-faults: fault-spares

# Register loads and memory selects on the workload run, for every flop of
# the synthesized netlists, from a dump of the chip in the testbench. This is
# a measurement and stays out of own-checks.

LOAD_SHARE_DIR := $(BUILD)/load_share
LOAD_SHARE_THREADS ?= 4
LOAD_SHARE_NETLISTS ?= $(BUILD)/svendborg_aoi/synth.v $(BUILD)/aoi_tracker/synth.v
LOAD_SHARE_SOURCES = $(BENCH_DEFINES) $(BENCH_SOURCES) tb/tb_activity_dump.sv

# $(1) netlists, $(2) folder
load_share = $(PYTHON) scripts/load_share.py --netlist $(1) --sources="$(LOAD_SHARE_SOURCES)" \
  --test workload --period-ns $(BENCH_PERIOD_NS) --threads $(LOAD_SHARE_THREADS) \
  --commit $$(git describe --always --dirty) --command "make load-share" --out $(2)

.PHONY: load-share
load-share:
	$(call load_share,$(LOAD_SHARE_NETLISTS),$(LOAD_SHARE_DIR))

# Each check must fail once on a bad input. A fault passes when its check
# exits non-zero and prints the words given, so that a crash or a missing
# file does not count as the failure that was planted.
FAULT_DIR := $(OWN_DIR)/faults

# $(1) fault, $(2) command, $(3) words the check must print
expect_failure = mkdir -p $(FAULT_DIR) && log=$(FAULT_DIR)/$(1).log; \
  if ( $(2) ) > $$log 2>&1; then cat $$log; echo "FAIL fault $(1): the check passed"; exit 1; fi; \
  grep -q -- '$(3)' $$log || { tail -20 $$log; echo "FAIL fault $(1): no '$(3)' in its output"; exit 1; }; \
  echo "PASS fault $(1): $$(grep -m 1 -- '$(3)' $$log)"

FAULT_CHAIN = $(FAULT_DIR)/aoi_tracker_cut.v
FAULT_RESET = $(FAULT_DIR)/svendborg_aoi_free_divider.v
FAULT_SDC = $(FAULT_DIR)/svendborg_aoi_shift_4ns.sdc
FAULT_PADS = $(FAULT_DIR)/interface_swapped.rst
FAULT_LOAD_SHARE = $(FAULT_DIR)/svendborg_aoi_renamed.v

.PHONY: fault-scan-shift fault-reset-state fault-flat-timing fault-clock-tree fault-ir-shift fault-timing-sheet \
  fault-load-share
own-checks-faults: fault-scan-shift fault-reset-state fault-flat-timing fault-clock-tree fault-ir-shift fault-timing-sheet \
  fault-load-share

# the partition with chain 2 cut at its 400th flop
fault-scan-shift:
	@mkdir -p $(FAULT_DIR)/scan
	$(PYTHON) scripts/bad_inputs.py cut-chain --netlist $(BUILD)/aoi_tracker/final.v --chains $(SCAN_aoi_tracker_CHAINS) \
	  --chain 2 --flop 400 --out $(FAULT_CHAIN)
	@$(call expect_failure,scan-shift,$(call scan_shift,aoi_tracker,$(FAULT_CHAIN),$(FAULT_DIR)/scan),FAIL chain 2)

# the chip with the clk_out divider out of reset
fault-reset-state:
	@mkdir -p $(FAULT_DIR)/reset
	$(PYTHON) scripts/bad_inputs.py free-reset --netlist $(BUILD)/svendborg_aoi/final.v --instance u_core.u_clkrst.divider_q \
	  --out $(FAULT_RESET)
	@$(call expect_failure,reset-state,$(call reset_state,$(FAULT_RESET) $(BUILD)/aoi_tracker/final.v,$(FAULT_DIR)/reset),FAIL clk_out)

# the scan clock at 4 ns, and a report cut short
fault-flat-timing: $(OWN_DIR)/flat/func_slow.rpt
	$(PYTHON) scripts/bad_inputs.py tighten-clock --sdc constraints/svendborg_aoi_shift.sdc --clock clk_scan --period 4.0 --out $(FAULT_SDC)
	@$(call expect_failure,flat-timing,$(call flat_session,shift,slow,$(FAULT_SDC),$(FAULT_DIR)/shift_4ns.rpt) \
	  && mv $(FAULT_DIR)/shift_4ns.rpt.new $(FAULT_DIR)/shift_4ns.rpt \
	  && $(PYTHON) scripts/flat_timing.py $(FAULT_DIR)/shift_4ns.rpt,FAIL setup/shift/slow)
	head -n 2000 $< > $(FAULT_DIR)/func_cut.rpt
	cp $(<:.rpt=.log) $(FAULT_DIR)/func_cut.log
	@$(call expect_failure,flat-timing-cut,$(PYTHON) scripts/flat_timing.py $(FAULT_DIR)/func_cut.rpt,is cut short)

# limits that no layout meets
fault-clock-tree: $(FLAT_REPORTS)
	@$(call expect_failure,clock-insertion,$(PYTHON) scripts/clock_tree.py $(FLAT_REPORTS) --insertion clk_core=1.0 --skew $(PORT_SKEW_LIMIT),FAIL insertion clk_core)
	@$(call expect_failure,clock-skew,$(PYTHON) scripts/clock_tree.py $(FLAT_REPORTS) --insertion $(CLOCK_INSERTION_LIMITS) --skew 0.001,FAIL skew)

# a limit of 0.01%, and no activity
fault-ir-shift:
	@$(call expect_failure,ir-limit,$(PYTHON) scripts/ir_shift.py --log $(OWN_DIR)/ir_aoi_tracker/ir.log --level aoi_tracker --limit 0.01,FAIL ir aoi_tracker/VDD)
	@mkdir -p $(FAULT_DIR)/ir
	@$(call expect_failure,ir-no-activity,$(call ir_shift,aoi_tracker,$(FAULT_DIR)/ir,$(FAULT_DIR)/no_such.vcd,),is cut short or unread)

# two pads swapped in the pad list
fault-timing-sheet: $(FLAT_REPORTS)
	$(PYTHON) scripts/bad_inputs.py swap-pads --interface $(SHEET_INTERFACE) --ports 'prof_a[0]' 'prof_a[1]' --out $(FAULT_PADS)
	@$(call expect_failure,timing-sheet,$(call timing_sheet,$(FAULT_PADS),$(FAULT_DIR)/timing_sheet.rst),disagrees with the final layout)
	@$(call expect_failure,timing-sheet-pads,$(PYTHON) scripts/timing_sheet.py --interface $(FAULT_PADS) --check $(TIMING_SHEET),disagrees with the pad list)

# the clk_out divider renamed in the top's netlist, a flop that the dump lacks
fault-load-share:
	@mkdir -p $(FAULT_DIR)
	sed 's/\\u_core\.u_clkrst\.divider_q\$$_/\\u_core.u_clkrst.divider_spare_q$$_/' $(firstword $(LOAD_SHARE_NETLISTS)) > $(FAULT_LOAD_SHARE)
	@grep -q 'divider_spare_q' $(FAULT_LOAD_SHARE) || { echo "FAIL fault load-share: no divider_q in $(firstword $(LOAD_SHARE_NETLISTS))"; false; }
	@$(call expect_failure,load-share,$(call load_share,$(FAULT_LOAD_SHARE) $(wordlist 2,$(words $(LOAD_SHARE_NETLISTS)),$(LOAD_SHARE_NETLISTS)),$(FAULT_DIR)/load_share),not in the dump)

# every clock gate with the registers behind it, from the synthesized netlists
GATE_LIST ?= runs/clock_gates.rst

.PHONY: gate-list
gate-list: $(BUILD)/aoi_tracker/synth.v $(BUILD)/svendborg_aoi/synth.v
	$(PYTHON) scripts/gate_list.py --netlist aoi_tracker=$(BUILD)/aoi_tracker/synth.v \
	  --netlist svendborg_aoi=$(BUILD)/svendborg_aoi/synth.v --command "make gate-list" --out $(GATE_LIST)
