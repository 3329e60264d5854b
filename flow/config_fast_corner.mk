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
