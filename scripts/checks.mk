# the project's own checks on the final layouts, beside the sign-off command
include tools/checks.mk

OWN_DIR := $(BUILD)/own_checks
PARTITION_INSTANCE := u_core.u_tracker

KIT_REF := $(KIT_DIR)/libs.ref
CHIP_SRAMS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
KIT_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v $(foreach sram,$(CHIP_SRAMS),$(KIT_REF)/sg13g2_sram/verilog/$(sram).v) \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: own-checks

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
