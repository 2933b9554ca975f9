# calibration banks through a chip reset, on the RTL

YOSYS ?= yosys
BANK_RESET_DIR = $(BUILD)/bank_reset
BANK_RESET_TIMEOUT ?= 300
BANK_RESET_LIBS = $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(CHIP_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

# $(1) file list, $(2) folder
bank_reset_check = mkdir -p $(2) && rm -f $(2)/cones.json \
  && { BANK_FILES=$(1) BANK_LIBS='$(BANK_RESET_LIBS)' BANK_JSON=$(2)/cones.json \
    timeout $(BANK_RESET_TIMEOUT) $(YOSYS) -q -l $(2)/yosys.log -c scripts/bank_reset_check.tcl > /dev/null 2>&1 \
    || { tail -20 $(2)/yosys.log; echo "FAIL bank reset: Yosys did not finish"; false; }; } \
  && $(PYTHON) scripts/bank_reset_check.py $(2)/cones.json --top aoi_core --least 4

# The banks keep their words through a chip reset, whose clear reaches the
# registers at any phase of the clock. A register on that reset may therefore
# only hold a bank's enables off, and none may reach its address or data.
.PHONY: bank-reset-check fault-bank-reset
bank-reset-check:
	@$(call bank_reset_check,tb/rtl.f,$(BANK_RESET_DIR))

# The patch puts the bank select of the mended lane back on the reset. It
# applies only to the mended RTL, and says so where it does not.
BANK_RESET_FAULT = tests/cases/bank_reset/select_on_reset.patch

fault-bank-reset:
	@mkdir -p $(FAULT_DIR)/bank_reset
	patch -s -F 0 -r - -o - rtl/aoi_seg_lane.sv $(BANK_RESET_FAULT) > $(FAULT_DIR)/bank_reset/aoi_seg_lane.sv \
	  || { rm -f $(FAULT_DIR)/bank_reset/aoi_seg_lane.sv; echo "FAIL fault bank-reset: $(BANK_RESET_FAULT) does not apply to rtl/aoi_seg_lane.sv"; false; }
	sed 's|^rtl/aoi_seg_lane.sv$$|$(FAULT_DIR)/bank_reset/aoi_seg_lane.sv|' tb/rtl.f > $(FAULT_DIR)/bank_reset/rtl.f
	@grep -q '^$(FAULT_DIR)/bank_reset/aoi_seg_lane.sv$$' $(FAULT_DIR)/bank_reset/rtl.f \
	  || { echo "FAIL fault bank-reset: no rtl/aoi_seg_lane.sv in tb/rtl.f"; false; }
	@$(call expect_failure,bank-reset,$(call bank_reset_check,$(FAULT_DIR)/bank_reset/rtl.f,$(FAULT_DIR)/bank_reset),FAIL u_lane_a.u_bank_lo enable: u_lane_a.bank_hi_q)

own-checks-faults: fault-bank-reset
