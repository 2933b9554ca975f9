# metal-only ECO of release 1.2.1: the frozen sources, patched in a copy
ECO_PATCH := eco/status_run_overflow.patch
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_CASE := run_overflow
ECO_RUNS := $(BENCH_RUNS) $(ECO_CASE)
ECO_BENCH_DIR := $(ECO_DIR)/tb
ECO_BENCH := $(ECO_BENCH_DIR)/verilator/V$(BENCH_TOP)
ECO_COPY := $(sort $(wildcard rtl/*.sv rtl/lib/*.sv model/*.py tb/*) \
  $(wildcard tests/cases/*.hex) tests/cases/gen_cases.py tests/cases/README.rst doc/interface.rst)

$(eval $(call content_stamp,$(ECO_DIR)/src.stamp,$(ECO_PATCH) $(ECO_COPY),python3 --version))

# copy, patch and cases
# The cases are written again by the patched model, so an expected file that
# the change moves differs from the frozen one only in the copy.
.PHONY: eco-src
eco-src: $(ECO_DIR)/src.done

$(ECO_DIR)/src.done: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPY) $(ECO_SRC)
	patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_SRC) < $(ECO_PATCH)
	cd $(ECO_SRC) && python3 tests/cases/gen_cases.py > $(abspath $(ECO_DIR))/cases.log 2>&1 \
	  || { cat $(abspath $(ECO_DIR))/cases.log; exit 1; }
	@for file in $(ECO_SRC)/tests/cases/*.hex; do \
	  frozen=tests/cases/$$(basename $$file); \
	  if [ ! -f $$frozen ]; then echo "new $$frozen"; elif cmp -s $$file $$frozen; then echo "same $$frozen"; else echo "changed $$frozen"; fi; \
	done > $(ECO_DIR)/cases.diff
	@grep -v '^same' $(ECO_DIR)/cases.diff || true; echo "$$(grep -c '^same' $(ECO_DIR)/cases.diff) case files as frozen"
	touch $@

# the locked bench on the patched RTL, built and run from the copy
$(ECO_BENCH): $(ECO_DIR)/src.done
	@mkdir -p $(@D)
	cd $(ECO_SRC) && verilator --binary --timing -Wno-fatal -Wno-ASSIGNIN -j $(THREADS) --top-module $(BENCH_TOP) \
	  $(BENCH_DEFINES) $(BENCH_SOURCES) -Mdir $(abspath $(@D)) > $(abspath $(@D))/build.log 2>&1 \
	  || { tail -20 $(abspath $(@D))/build.log; exit 1; }

.PHONY: eco-bench eco-bench-build
eco-bench-build: $(ECO_BENCH)

eco-bench: $(addprefix eco-bench-,$(ECO_RUNS))

# A run passes only when it exits cleanly and BENCH PASS is its last line
# ahead of the simulator's closing report (the lines that start with "- ").
eco-bench-%: $(ECO_BENCH)
	@log=$(abspath $(ECO_BENCH_DIR))/$*.log; \
	  cd $(ECO_SRC) && $(abspath $<) +test=$* +memory_watch +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  result=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	  last=$$(grep -v "^- " $$log | tail -1); \
	  echo "$*: $${result:-no verdict}"; [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]

# The frozen RTL's bench must fail the new case, at the status pins.
.PHONY: eco-frozen-fails
eco-frozen-fails: $(BENCH_DIR)/verilator/V$(BENCH_TOP) $(ECO_DIR)/src.done
	@log=$(abspath $(ECO_DIR))/frozen_$(ECO_CASE).log; \
	  cd $(ECO_SRC) && $(abspath $<) +test=$(ECO_CASE) +memory_watch +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  result=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	  echo "$(ECO_CASE) on the frozen RTL: $${result:-no verdict}"; \
	  echo "$$result" | grep -qE "^BENCH FAIL .*status 0[01]{3}, expected 1[01]{3}"
