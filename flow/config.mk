# Layout settings of tnr for OpenROAD-flow-scripts, by stage

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# Design
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = tnr
export DESIGN_NICKNAME = tnr

# Netlist from synthesis and the flow's constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/tnr/synth/tnr.v
export SDC_FILE = $(PROJECT_DIR)/constraints/tnr.sdc
export BLOCK_SDC = $(SDC_FILE)

# Memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_2P_256x32_c2_bm_bist \
             RM_IHPSG13_2P_256x16_c2_bm_bist \
             RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)

# Corners
# The memories have no view at -40 C. The fast corner pairs the cells at 1.32 V and -40 C
# with the memories at 1.32 V and -55 C, the nearest view, whose arcs are a little faster
# and so err toward hold misses.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Parasitics
# Every stage reads corner_rc.tcl in place of the platform's RC settings, so that setup is
# estimated with the slow corner's RC and hold with the fast corner's, as the plan's section
# Parasitic estimates explains. After the stock final extraction, corner_spef.tcl writes the
# final SPEF of each corner and times the layout with them. The project's make passes
# LAYOUT_CORNER_RC = 1 with this file, for the final corner SPEFs and the tools' settings of
# the extraction.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/corner_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/corner_spef.tcl

# Floorplan
# The stock step draws a first core at the starting utilization. After scan replacement,
# floorplan.tcl redraws it from the window rows and places the macros and pins. It rounds
# the margin up to whole sites and rows.
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 10.08
export FLOORPLAN_UTILIZATION = 54
export FLOORPLAN_CHANNEL = 120
export FLOORPLAN_EDGE_GAP = 40
export FLOORPLAN_HALO = 40
# The memories' n-wells reach their edges, and the kit wants 3.2 um of p-well between the
# wells of two memories (rule NBL.c), so the two halves of a bank stand 3.36 um apart.
export FLOORPLAN_MACRO_GAP = 3.36
# Revision B taps nets that have no load in A, so they are held before dead logic is removed.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/keep_nets.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl

# The stock macro placer still runs after floorplan.tcl. With every macro placed it has
# nothing to do, and a zero halo keeps it from adding blockages of its own.
export MACRO_PLACE_HALO = 0 0

# Routing layers and tracks
# floorplan.tcl lays tracks on the site and row pitch on Metal1 to Metal5 and cuts the
# global router's capacity by layer, most on the crowded lower layers.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export TRACK_PITCH_X = 0.48
export TRACK_PITCH_Y = 0.42
export LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15

# Scan and spares
# Chains are stitched and spare clusters placed after the first global placement.
export SCAN_CHAINS = 9
export SCAN_CHAIN_LENGTH = 600
export SPARE_SHARE = 0.03
export SPARE_PITCH = 100

# Placement
# Timing-driven placement sees the functional netlist only, because scan and spares come
# after it. Cells that the later steps add get their supplies after detailed placement.
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/spares.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/connect_supplies.tcl

# Clock tree
# The kit's fanout limit of 8 binds the tree's leaves too. No buffer distance is given, so
# the builder spaces the trunk itself. A forced 100 um on this 2.5 mm die nearly doubled
# the buffers and took the depth from 11 to 28. With no skew bound the builder puts the
# memory clock pins 0.4 to 0.8 ns ahead of the register leaves, which the hold of the
# memory inputs needs.
export CTS_CLUSTER_SIZE = 8
# The tree is built from buf_4, buf_8 and buf_16 alone. With the kit's whole list the
# builder put a buf_2 and an inv_1 in the trunk above 168 registers of route 5, which came
# 0.29 ns after the earliest leaf, and the port registers 0.23 ns apart.
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts.tcl

# Repair
# The memories' address and data inputs need hold margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# Routing
# Hold is repaired once more on the extracted wires of the routed layout.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_repair.tcl
export ROUTE_HOLD_MARGIN = 0.07

# Fill
# Decap cells break rule M1.b of the kit's deck, so only fill cells are placed.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Run
export NUM_CORES = 8
export OR_SEED = 1
