# Layout settings of the wide-search derivative tnr_wide, by stage: those of the 143 MHz
# grade with the changes below, each derived in the plan's section "Wide-search derivative"

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Parasitics
# The derivative takes the 143 MHz grade's setting, each corner's RC.

# Constraints
# The constraint file's default grade, 143 MHz, serves. The grade's name tells the scripts
# that the function is already revision B's and that the window banks are 512-word macros.
export TNR_GRADE = wide

# Memories
SRAM_CELLS = RM_IHPSG13_2P_256x32_c2_bm_bist \
             RM_IHPSG13_2P_256x16_c2_bm_bist \
             RM_IHPSG13_1P_256x32_c2_bm_bist \
             RM_IHPSG13_2P_512x32_c2_bm_bist \
             RM_IHPSG13_2P_512x16_c2_bm_bist

# Floorplan
# The window rows grow from 136.97 to 219.77 um while the logic stays, so the core is sized
# from its bands and not from the starting utilization. The cells and spares fill the rows
# between the macro rows to the share that they fill in the 143 MHz grade: 472,148 um2 in
# 476.15 um of rows across its 2,454.24 um core (FLW-0912 and FLW-0915 of its floorplan).
export FLOORPLAN_BAND_FILL = 0.404

# Clock tree
# The window macros' clock pins get a branch of their own from the tree's root, so that
# they are clocked ahead of their read-data registers (window_clock.tcl). The buffers of
# the input ports are held through the repair after the tree, as in the compact
# derivative, so that no input port meets logic directly.
export POST_CTS_TCL = $(FLOW_DIR)/scripts/window_clock.tcl
export CTS_HOLD_PORT_BUFFERS = 1

# Targets of the floorplan check
# The die is held to the specification's area. The narrower window rows keep it within
# the 143 MHz grade's width, and it is held there too. Utilization and aspect ratio are
# reported against the 143 MHz grade's, not held.
export FLOORPLAN_DIE_AREA_MAX = 3100000
export FLOORPLAN_DIE_WIDTH_MAX = 2474.4
