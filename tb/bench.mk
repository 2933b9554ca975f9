# testbench: one build, one run per case, each from the project's root
BENCH_TOP := tb_svendborg_aoi
BENCH_RUNS := workload resets config frames gaps cut split_merge tracks backpressure angle boundary free_word run_overflow shift
BENCH_DIR := $(BUILD)/tb
BENCH_SOURCES := -f tb/rtl.f -f tb/kit.f tb/tb_svendborg_aoi.sv tb/tb_sram_watch.sv
BENCH_DEPS := tb/tb_svendborg_aoi.sv tb/tb_sram_watch.sv tb/rtl.f tb/kit.f $(shell cat tb/rtl.f 2>/dev/null)
BENCH_PERIOD_NS := 8.695

# The memory watch binds into the kit's macro models, which the sign-off's
# bench may not do, so it is built here alone and asked for by +memory_watch.

# the kit's SRAM models take their functional view
BENCH_DEFINES := +define+FUNCTIONAL

# The kit's pad models declare the pad pin inout, which Verilator refuses to
# tie to the chip's input ports unless ASSIGNIN is waived.
$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_DEPS)
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-ASSIGNIN -j $(THREADS) --top-module $(BENCH_TOP) \
	  $(BENCH_DEFINES) $(BENCH_SOURCES) -Mdir $(@D) > $(@D)/build.log 2>&1

.PHONY: bench bench-build bench-cases
bench-build: $(BENCH_DIR)/verilator/V$(BENCH_TOP)

bench: $(addprefix bench-,$(BENCH_RUNS))

bench-%: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	@$< +test=$* +memory_watch +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$*.log 2>&1; \
	  result=$$(grep -E "^BENCH (PASS|FAIL)" $(BENCH_DIR)/$*.log | tail -1); \
	  echo "$*: $${result:-no verdict}"; [ "$$result" = "BENCH PASS" ]

# test inputs, written by the reference model
bench-cases:
	python3 tests/cases/gen_cases.py
