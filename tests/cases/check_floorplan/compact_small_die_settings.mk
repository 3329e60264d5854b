# Layout settings of a derivative whose die may be at most 2.2 mm2 and 2,400 um wide, which
# the compact derivative's placed DEF exceeds, so the floorplan check must refuse it
export FLOORPLAN_DIE_AREA_MAX = 2200000
export FLOORPLAN_DIE_WIDTH_MAX = 2400
