# Layout settings of the fast grade tnr_fast, by stage: those of the 143 MHz grade with the
# changes below

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Parasitics
# Every stage reads corner_rc.tcl in place of the platform's RC settings, so that setup is
# estimated with the slow corner's RC and hold with the fast corner's. Detailed placement
# reads the platform's file once more, and place_repair.tcl reads this one again before
# it repairs. After the stock final extraction, corner_spef.tcl writes the final SPEF of
# each corner and times the layout with them. The project's make passes
# LAYOUT_CORNER_RC = 1 with this file, for the final corner SPEFs and the tools' settings of
# the extraction.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/corner_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/corner_spef.tcl

# Constraints
# The constraint file selects the 6.0 ns period and the fast grade's port budgets.
export TNR_GRADE = fast

# Floorplan
# The grade drops into the 143 MHz grade's place in the chip, so it takes that grade's core
# height and street (FLW-0915 of its floorplan) in place of sizing them from its own cells.
export FLOORPLAN_CORE_HEIGHT = 1047.06
export FLOORPLAN_STREET_HEIGHT = 393.12

# Placement
# A first setup repair follows detailed placement, so that placed timing is judged with
# long wires buffered, as after the clock tree.
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl

# Clock tree
# The window banks' and prefetch buffer's read registers get their clock one buffer later.
export CTS_LATE_READ_MEMORIES = u_wcache.u_bank* u_fill.u_prefetch*
export CTS_LATE_READ_BUFFER = sg13g2_buf_4

# Routing
# Hold is repaired once more on the extracted wires of the routed layout.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_repair.tcl
export ROUTE_HOLD_MARGIN = 0.07
