# Layout settings of the fast grade tnr_fast, by stage: those of the 143 MHz grade with the
# changes below

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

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
# long wires buffered, as after the clock tree. Detailed placement reads the platform's RC
# file once more, and place_repair.tcl reads the corner RC file again before it repairs.
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl

# Clock tree
# The window banks' and prefetch buffer's read registers get their clock one buffer later.
export CTS_LATE_READ_MEMORIES = u_wcache.u_bank* u_fill.u_prefetch*
export CTS_LATE_READ_BUFFER = sg13g2_buf_4
