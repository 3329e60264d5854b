# Layout settings of the via-resistance trial of revision A: A's, with the technology LEF's
# via resistance in the flow's estimates and final extraction

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Parasitics
# Every stage reads this file in place of the platform's RC settings. Detailed placement
# sources the platform's file once more for its own report, and uses no parasitics itself.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/layer_rc.tcl
# The trial has one RC for all corners, so it writes no corner SPEFs and does not repair
# hold again after routing.
export POST_FINAL_REPORT_TCL =
export POST_DETAIL_ROUTE_TCL =
