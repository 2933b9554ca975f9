# testbench runs in the four-state simulator, beside the Verilator runs of tb/bench.mk
SIM_DIR := $(BUILD)/tb/sim
SIM_THREADS ?= 4

SIM_RUNS := $(patsubst tests/cases/%.stim.hex,%,$(wildcard tests/cases/*.stim.hex))

.PHONY: sim
sim: $(addprefix sim-,$(SIM_RUNS))

sim-%:
	@mkdir -p $(SIM_DIR)
	@$(POPPY) sim --threads $(SIM_THREADS) --cache $(SIM_DIR)/cache $(BENCH_DEFINES) $(BENCH_SOURCES) \
	  --top $(BENCH_TOP) +test=$* +period_ns=$(BENCH_PERIOD_NS) > $(SIM_DIR)/$*.log 2>&1; \
	  result=$$(grep -E "^BENCH (PASS|FAIL)" $(SIM_DIR)/$*.log | tail -1); \
	  echo "$* (four-state): $${result:-no verdict}"; [ "$$result" = "BENCH PASS" ]
