# Layout settings of the low-power derivative tnr_lp, by stage: those of the 143 MHz grade
# with the changes below, each derived in the plan's section "Low-power derivative"

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Parasitics
# The derivative takes the 143 MHz grade's setting, each corner's RC.

# Constraints
# The constraint file's default grade, 143 MHz, serves. The grade's name only tells the
# scripts that the function is already revision B's.
export TNR_GRADE = lp

# Floorplan
# The derivative drops into the 143 MHz grade's place in the chip, so it takes that grade's
# core height and street (FLW-0915 of its floorplan) in place of sizing them from its own
# cells.
export FLOORPLAN_CORE_HEIGHT = 1047.06
export FLOORPLAN_STREET_HEIGHT = 393.12

# Clock tree
# The tree builder aims the register clock pins at 84 ps by default, so that route 1's
# leaves drove 6.0 registers on the mean against the fanout limit of 8, and 725 leaf
# buffers clocked 4,783 registers. At 0.16 ns (slow corner), about 0.11 ns at the typical
# corner, the sign-off limit of 150 ps keeps a margin.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/clock_slew.tcl
export CTS_CLOCK_SLEW = 0.16


# Repair
# In route 4 one write-data input of a window bank missed hold at the fast corner by
# 0.009 ns at sign-off after the flow had repaired it to 0.1 ns on global routes. The
# derivative repairs hold to 0.15 ns.
export HOLD_SLACK_MARGIN = 0.15
