# Settings are grouped by stage in flow order. A change to a group redoes its
# stage and every later one.
FLOW_LEVEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export FLOW_COMMON = $(abspath $(FLOW_LEVEL_DIR)/../common)
REPO_DIR := $(abspath $(FLOW_LEVEL_DIR)/../..)

export DESIGN_NAME = aoi_tracker
export DESIGN_NICKNAME = aoi_tracker
export PLATFORM = ihp-sg13g2

LEVEL_BUILD ?= $(REPO_DIR)/build/aoi_tracker
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth.v
export LEVEL_SDC ?= $(REPO_DIR)/constraints/aoi_tracker_flow.sdc
export SDC_FILE = $(LEVEL_SDC)

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export CORNERS = slow fast

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export TRACK_PITCH_X = 0.48
export TRACK_PITCH_Y = 0.42

# floorplan
# The repair margins serve every repair from the floorplan on, so they stand
# in the first group that uses them.
export HOLD_SLACK_MARGIN = 0.1
# With the cuts at the technology LEF's resistance, sign-off read the worst
# endpoint 0.59 ns below the post-tree repair's estimate (0.381 against
# 0.967 ns, free number search of the tracker), so that repair keeps 0.6 ns.
export SETUP_SLACK_MARGIN = 0.6
export RUN_LIST_MASTER = RM_IHPSG13_1P_512x64_c2_bm_bist
export RUN_LIST_INSTANCES = u_list*
export TRACK_STATE_MASTER = RM_IHPSG13_2P_512x32_c2_bm_bist
export TRACK_STATE_INSTANCES = u_state*
export MACRO_HALO = 20
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_CHANNEL = 40
export WINDOW_UTILIZATION = 0.7
# The window channel of release 1.2 is kept, so that the outline and the top's
# floorplan stay as signed off: sized from release 1.3's smaller netlist, the
# channel lost a row, and the top's output queue SRAM stood 37.8 um from the
# partition, under the 40 um channel.
export WINDOW_CHANNEL = 368.4
export PRE_FLOORPLAN_TCL = $(FLOW_LEVEL_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_COMMON)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_LEVEL_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_LEVEL_DIR)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_LEVEL_DIR)/rows.tcl
export PDN_TCL = $(FLOW_LEVEL_DIR)/pdn.tcl

export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in[0] scan_in[1] scan_in[2] scan_in[3]
export SCAN_OUT = scan_out[0] scan_out[1] scan_out[2] scan_out[3]
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_LEVEL_DIR)/place_start.tcl
include $(FLOW_COMMON)/spares.mk
export SCAN_REPORT = $(LEVEL_BUILD)/scan_chains.txt
export PRE_IO_PLACEMENT_TCL = $(FLOW_LEVEL_DIR)/pins.tcl

# clock tree
export CTS_ARGS = -max_skew 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_COMMON)/cts_repair.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LEVEL_DIR)/pre_route.tcl
export ANTENNA_CELL = sg13g2_antennanp
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# finishing
