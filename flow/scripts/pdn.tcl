# Power grid of tnr

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The cell rails join the TopMetal1 straps, which are the block's supply pins, through via
# stacks. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# The straps repeat every 50.4 um. At 75.6 um the drop along the cell rails between them
# read 2.2% in the flow's estimate, over the 2% limit, in the dense logic of the street.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memory grids
# The memories have their supply pins on Metal4, upright near one end, and the core grid
# doesn't reach them. Metal5 straps cross each memory, take those pins and reach up to the
# TopMetal1 straps.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
