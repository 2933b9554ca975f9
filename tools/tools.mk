# team tools
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
# neutral names for the rest of the project
LAYOUT_TOOL = $(LAYPNR)
EQCHECK ?= eqcheck
POPPY ?= poppy

# the flow runs every layout step in the router
FLOW_TOOLS = OPENROAD_EXE=$(LAYPNR)

# the router's own steps in the top's routing: wire estimates from the
# extraction rules before global routing, and a repair on extracted wires
# after detailed routing
ROUTE_ESTIMATE = $(abspath tools/route_estimate.tcl)
ROUTED_REPAIR = $(abspath tools/routed_repair.tcl)
ROUTER_STEPS = $(ROUTE_ESTIMATE) $(ROUTED_REPAIR)
ROUTER_STEPS_FLOW = ROUTE_ESTIMATE_TCL=$(ROUTE_ESTIMATE) POST_DETAIL_ROUTE_TCL=$(ROUTED_REPAIR)

KIT_DIR ?= $(PDK_ROOT)/ihp-sg13g2
KIT_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(KIT_DIR)/libs.ref/sg13g2_sram

SYNTH_SCRIPT = tools/synth.tcl
SYNTH_STDCELL_LIB ?= $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SYNTH_TECH_LEF ?= $(KIT_PLATFORM)/lef/sg13g2_tech.lef
SYNTH_DONT_USE ?= sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_dlygate*
SYNTH_THREADS ?= $(THREADS)
EQCHECK_WALL_S ?= 3600

.PHONY: FORCE
FORCE:

# A stamp is rewritten only when the hashes of its inputs or its settings
# change, so targets behind it follow content and not dates. Inputs that are
# built themselves are made before they are hashed.
# $(1) stamp, $(2) input files, $(3) shell command that prints the settings
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ $(3); sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "$$@ changed"; fi
endef

# Synthesis and equivalence of one level. The level's rules set, before the call:
#   LEVEL_TOP, LEVEL_RTL, LEVEL_SYNTH_SDC, LEVEL_MACRO_LIBS and optionally
#   LEVEL_EXTRA_LIBS, LEVEL_BLACKBOXES, LEVEL_EQ_NETLIST, LEVEL_EQ_CONSTANTS,
#   LEVEL_SCAN_OUTPUTS, LEVEL_CLOCKS (LEVEL stands for the level's name)
# $(1) level
define synth_level
$(1)_SYNTH_DIR = $(BUILD)/$(1)/synth
$(1)_EQ_NETLIST ?= $(BUILD)/$(1)/final.v
$(1)_EQ_CONSTANTS ?= scan_en: 0
$(1)_SCAN_OUTPUTS ?= scan_out
$(1)_CLOCKS ?= clk_core
$(1)_SYNTH_INPUTS = $(SYNTH_SCRIPT) $$($(1)_RTL) $$($(1)_SYNTH_SDC) $(SYNTH_STDCELL_LIB) $$($(1)_EXTRA_LIBS) $$($(1)_MACRO_LIBS) $(SYNTH_TECH_LEF)

$(eval $(call content_stamp,$(BUILD)/$(1)/synth.stamp,$$($(1)_SYNTH_INPUTS),$(GATESYN) --version; echo '$$($(1)_TOP) $(SYNTH_DONT_USE) $$($(1)_BLACKBOXES)'))

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	rm -rf $$($(1)_SYNTH_DIR)
	mkdir -p $$($(1)_SYNTH_DIR)
	SYNTH_TOP='$$($(1)_TOP)' \
	SYNTH_RTL='$$($(1)_RTL)' \
	SYNTH_SDC='$$($(1)_SYNTH_SDC)' \
	SYNTH_LIBS='$(SYNTH_STDCELL_LIB) $$($(1)_EXTRA_LIBS)' \
	SYNTH_MACRO_LIBS='$$($(1)_MACRO_LIBS)' \
	SYNTH_TECH_LEF='$(SYNTH_TECH_LEF)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_BLACKBOXES='$$($(1)_BLACKBOXES)' \
	SYNTH_THREADS='$(SYNTH_THREADS)' \
	SYNTH_STAGES='$$($(1)_SYNTH_DIR)/stages' \
	SYNTH_REPORTS='$$($(1)_SYNTH_DIR)' \
	SYNTH_OUT='$$@.new' \
	$(GATESYN) $(SYNTH_SCRIPT) > $$($(1)_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $$($(1)_SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001' $$($(1)_SYNTH_DIR)/synth.log
	mv $$@.new $$@

# eqcheck refuses links and inputs in its own folder: it runs in the real
# folder, with its inputs one folder below
.PHONY: eqcheck-$(1) equiv-netlist-$(1)
equiv-netlist-$(1): eqcheck-$(1)
eqcheck-$(1): $$($(1)_EQ_NETLIST) $(BUILD)/$(1)/synth.v
	rm -rf $(BUILD)/$(1)/eqcheck
	mkdir -p $(BUILD)/$(1)/eqcheck/in
	$(GATESYN) ref --top $$($(1)_TOP) $$(foreach lib,$(SYNTH_STDCELL_LIB) $$($(1)_EXTRA_LIBS) $$($(1)_MACRO_LIBS),--lib $$(lib)) \
	  $$(foreach port,$$($(1)_SCAN_OUTPUTS),--remove-port $$(port)) \
	  --findings $(BUILD)/$(1)/eqcheck/in/ref.found -o $(BUILD)/$(1)/eqcheck/in/ref.v $$($(1)_RTL) \
	  > $(BUILD)/$(1)/eqcheck/ref.log 2>&1 || { cat $(BUILD)/$(1)/eqcheck/ref.log; exit 1; }
	python3 tools/drop_ports.py --top $$($(1)_TOP) $$(foreach port,$$($(1)_SCAN_OUTPUTS),--port $$(port)) \
	  $$($(1)_EQ_NETLIST) $(BUILD)/$(1)/eqcheck/in/net.v
	python3 tools/eqcheck_job.py --top $$($(1)_TOP) $$(foreach clock,$$($(1)_CLOCKS),--clock $$(clock)) --constants '$$($(1)_EQ_CONSTANTS)' \
	  --hints ../synth/stages --wall $(EQCHECK_WALL_S) --threads $(SYNTH_THREADS) \
	  $$(foreach lib,$(SYNTH_STDCELL_LIB) $$($(1)_EXTRA_LIBS) $$($(1)_MACRO_LIBS),--lib $$(lib)) \
	  > $(BUILD)/$(1)/eqcheck/job.yaml
	cd $$$$(readlink -f $(BUILD)/$(1)/eqcheck) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$$$?; grep -h 'Verdict' eqcheck.out; exit $$$$status
endef
