# Layout settings of the fast grade's routes with the corner RC setting: the fast grade's,
# with each corner's RC in the flow's estimates and final extraction

include $(dir $(lastword $(MAKEFILE_LIST)))config_fast.mk

# Parasitics
# Every stage reads corner_rc.tcl in place of the platform's RC settings, so that setup is
# estimated with the slow corner's RC and hold with the fast corner's. Detailed placement
# reads the platform's file once more, and place_repair.tcl reads this one again before
# it repairs. After the stock final extraction, corner_spef.tcl writes the final SPEF of
# each corner and times the layout with them.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/corner_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/corner_spef.tcl

# Clock tree
# The window banks' and prefetch buffer's read registers get their clock one buffer later.
export CTS_LATE_READ_MEMORIES = u_wcache.u_bank* u_fill.u_prefetch*
export CTS_LATE_READ_BUFFER = sg13g2_buf_4

# Routing
# Hold is repaired once more on the extracted wires of the routed layout.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_repair.tcl
export ROUTE_HOLD_MARGIN = 0.07
