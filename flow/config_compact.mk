# Layout settings of the compact derivative tnr_compact, by stage: those of the 143 MHz
# grade with the changes below, each derived in the plan's section "Compact derivative"

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Parasitics
# The derivative takes the 143 MHz grade's setting, each corner's RC.

# Constraints
# The constraint file's default grade, 143 MHz, serves. The grade's name only tells the
# scripts that the function is already revision B's.
export TNR_GRADE = compact

# Floorplan
# The core is the largest whole number of rows whose die stays within the specification's
# 2,250,000 um2 at the 143 MHz grade's width: 234 rows of 3.78 um, a die of
# 2,474.4 x 907.2 um (2,244,776 um2). The rows left between the macro rows are shared out
# between the street and the north band by the units' flop area, as in the 143 MHz grade.
export FLOORPLAN_CORE_HEIGHT = 884.52
# The north band is sized by the fill's and the noise estimator's flops alone. Placement
# puts the register file in the street beside the blend, which its curve and setting
# registers feed, and with the register file's share the north band stood 30% full and the
# street 50% (global route 2).
export FLOORPLAN_NORTH_UNITS = fill noise
# The macros' pin edges face the rows across 20 um in place of 40. The west and east halos
# stay at 40 um, so that the centre channels and the edge gaps keep their widths.
export FLOORPLAN_HALO_Y = 20

# Placement and clock tree
# Timing-driven global placement took out the input buffer of vid_out_ready, so that the
# port met logic directly (sign-off of route 1, port_buffers). Each input port that meets
# logic gets a buffer again after the first repair, and the port buffers are held through
# the repair after the tree.
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/port_buffers.tcl
export CTS_HOLD_PORT_BUFFERS = 1

# Targets of the floorplan check
# The die is held to the specification's area and width. Utilization and aspect ratio are
# reported against the 143 MHz grade's, not held.
export FLOORPLAN_DIE_AREA_MAX = 2250000
export FLOORPLAN_DIE_WIDTH_MAX = 2474.4
