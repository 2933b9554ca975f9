# overload testbench: one build, one run per case, each from the project's root
BUILD ?= build
THREADS ?= 4
OVERLOAD_TOP := tb_overload
OVERLOAD_RUNS := reply_flood fifo_overflow short_lines short_writes soft_reset_port shift_frames soft_reset_spacing
OVERLOAD_DIR := $(BUILD)/tb_overload
OVERLOAD_SOURCES := -f tb/rtl.f -f tb/kit.f tb/tb_overload.sv
OVERLOAD_DEPS := tb/tb_overload.sv tb/rtl.f tb/kit.f $(shell cat tb/rtl.f 2>/dev/null)
OVERLOAD_PERIOD_NS := 8.695

# defines and waivers as for the main testbench (tb/bench.mk)
$(OVERLOAD_DIR)/verilator/V$(OVERLOAD_TOP): $(OVERLOAD_DEPS)
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-ASSIGNIN -j $(THREADS) --top-module $(OVERLOAD_TOP) \
	  +define+FUNCTIONAL $(OVERLOAD_SOURCES) -Mdir $(@D) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

.PHONY: overload overload-build
overload-build: $(OVERLOAD_DIR)/verilator/V$(OVERLOAD_TOP)

overload: $(addprefix overload-,$(OVERLOAD_RUNS))

# A run passes only when BENCH PASS is its last line ahead of the simulator's
# closing report (the lines that start with "- "), so that a crash or a stop
# after the verdict fails it. The simulator stops a run at the design's first
# failed assertion, before the bench can give a verdict, so the rule reports
# such a run as BENCH FAIL with the assertion's place and instance.
overload-%: $(OVERLOAD_DIR)/verilator/V$(OVERLOAD_TOP)
	@$< +test=$* +period_ns=$(OVERLOAD_PERIOD_NS) > $(OVERLOAD_DIR)/$*.log 2>&1; \
	  result=$$(grep -E "^BENCH (PASS|FAIL)" $(OVERLOAD_DIR)/$*.log | tail -1); \
	  assertion=$$(grep -m1 -o "[^ ]*: Assertion failed in $(OVERLOAD_TOP)\.dut[^:]*" $(OVERLOAD_DIR)/$*.log); \
	  [ -z "$$assertion" ] || result="BENCH FAIL at $${assertion%%: *} in $${assertion##* in }"; \
	  last=$$(grep -v "^- " $(OVERLOAD_DIR)/$*.log | tail -1); \
	  echo "$*: $${result:-no verdict}"; [ "$$last" = "BENCH PASS" ]
