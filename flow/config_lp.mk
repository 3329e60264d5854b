# Layout settings of the low-power derivative tnr_lp, by stage: those of the 143 MHz grade
# with the changes below, each derived in the plan's section "Low-power derivative"

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Constraints
# The constraint file's default grade, 143 MHz, serves. The grade's name only tells the
# scripts that the function is already revision B's.
export TNR_GRADE = lp

