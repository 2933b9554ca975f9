FLOW_LEVEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export FLOW_COMMON = $(abspath $(FLOW_LEVEL_DIR)/../common)
export DESIGN_DIR = $(FLOW_LEVEL_DIR)
PROJECT_DIR := $(abspath $(FLOW_LEVEL_DIR)/../..)

export DESIGN_NAME = svendborg_aoi
export DESIGN_NICKNAME = svendborg_aoi
export PLATFORM = ihp-sg13g2

LEVEL_BUILD ?= $(PROJECT_DIR)/build/svendborg_aoi
PARTITION_VIEWS ?= $(PROJECT_DIR)/build/aoi_tracker
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth.v
export LEVEL_SDC ?= $(PROJECT_DIR)/constraints/svendborg_aoi_flow.sdc
export SDC_FILE = $(LEVEL_SDC)

# the kit's SRAMs and the hardened partition
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(PARTITION_VIEWS)/aoi_tracker.lef
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds) $(PARTITION_VIEWS)/final.gds
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(PARTITION_VIEWS)/aoi_tracker_slow.lib
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) $(PARTITION_VIEWS)/aoi_tracker_typ.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) $(PARTITION_VIEWS)/aoi_tracker_fast.lib
export CORNERS = slow fast

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export DONT_USE_CELLS = sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# floorplan
# The repair margins serve every repair from the floorplan on, so they stand
# in the first group that uses them.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
# Sign-off's extraction at the slow corner reads long nets 1.4 to 1.6 times
# the capacitance that the global-route estimate gives them (337 fF against
# 239, and 309 against 193, on two record registers' outputs of the gated
# layout, limit 300 fF), so repair holds nets to 60% of their limit.
export CAP_MARGIN = 40
-include $(LEVEL_BUILD)/die_size.mk
export FOOTPRINT_TCL = $(FLOW_LEVEL_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_COMMON)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_LEVEL_DIR)/fastroute.tcl
# The ring's sides on TopMetal2 run the core's length side by side, so the kit's
# recommended rule TM2.bR asks 5 um between them. With 14 um sides the ring's
# band of 37 um leaves 2.28 um to the north pad row's TopMetal1 (TM1.b: 1.64 um),
# where 15 um sides would leave 0.28 um.
export CORE_RING_WIDTH = 14.0
export CORE_RING_SPACING = 5.0
export CORE_RING_OFFSET = 4.0
export MACRO_PLACEMENT_TCL = $(FLOW_LEVEL_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export MACRO_CHANNEL = 40
export TAPCELL_TCL = $(FLOW_LEVEL_DIR)/rows.tcl
export PDN_TCL = $(FLOW_LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_LEVEL_DIR)/pdn_pad_vias.tcl
export MESH_WIDTH = 10.0
export MESH_PITCH = 40.0

export SCAN_ENABLE = scan_en_c
export POST_FLOORPLAN_TCL = $(FLOW_LEVEL_DIR)/scan_swap.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_LEVEL_DIR)/regions.tcl
export PAD_REACH = 190
export PAD_FENCE_DEPTH = 40
export NORTH_CELLS = u_core.u_config.* u_core.u_clkrst.u_core_reset_sync.*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_LEVEL_DIR)/scan.tcl
include $(FLOW_COMMON)/spares.mk
# no spares beside the west and east pads, where the fences' paths run
export SPARE_SIDE = 60
export SCAN_IN = u_pad_prof_a_0/p2c u_pad_prof_a_1/p2c u_pad_prof_a_2/p2c u_pad_prof_a_3/p2c
export SCAN_OUT_PADS = u_pad_out_data_0 u_pad_out_data_1 u_pad_out_data_2 u_pad_out_data_3
export SCAN_MUX_CELL = sg13g2_mux2_1 A0 A1 S X
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1
export SCAN_REPORT = $(LEVEL_BUILD)/scan_chains.txt
export PARTITION_CHAINS = $(PARTITION_VIEWS)/scan_chains.txt

# clock tree
# The leaves drive at most eight pins (the library's fanout limit). The tree
# builder picks its own distance between buffers: a fixed 100 um (taken as
# 151 um) made the trunk from the clk_core pad a chain of about 25 inverters,
# 1.7 ns to the partition's clock pin, and put the gated registers 3.52 ns
# behind the pad at the slow corner. The skew bound keeps the top's registers
# together: trees built on the placed layout with bounds of 0.15, 0.2 and
# 0.3 ns reached the last register at 2.78, 2.49 and 2.57 ns at the slow
# corner, and 2.58 ns with none.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.2
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_COMMON)/cts_repair.tcl

# routing
# hold slack kept in hand by the repair on extracted wires after detailed
# routing, for what sign-off's extraction may still differ by
export ROUTED_HOLD_MARGIN = 0.05
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LEVEL_DIR)/pre_route.tcl
export ANTENNA_CELL = sg13g2_antennanp
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# finishing
