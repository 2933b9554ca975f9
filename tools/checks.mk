# netlist simulation for the project's own checks, in four states from X,
# with the kit's cell models and their specify blocks left out
NETLIST_SIM_THREADS ?= 4
NETLIST_SIM_TIMEOUT ?= 900
NETLIST_SIM_DEFINES = +define+FUNCTIONAL

# $(1) top module, $(2) file list, $(3) log
netlist_sim = timeout $(NETLIST_SIM_TIMEOUT) $(POPPY) sim -nospecify --threads $(NETLIST_SIM_THREADS) $(NETLIST_SIM_DEFINES) \
  -f $(2) --top $(1) > $(3) 2>&1
