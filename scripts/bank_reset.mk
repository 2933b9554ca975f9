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
.PHONY: bank-reset-check
bank-reset-check:
	@$(call bank_reset_check,tb/rtl.f,$(BANK_RESET_DIR))
