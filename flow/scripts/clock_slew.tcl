# Slew aim of the clock tree
# With CTS_CLOCK_SLEW set, the tree builder aims the register clock pins at that slew in
# place of the libraries' default, so that a leaf drives a full cluster.
if {[info exists ::env(CTS_CLOCK_SLEW)] && $::env(CTS_CLOCK_SLEW) ne ""} {
  set_max_transition $::env(CTS_CLOCK_SLEW) -clock_path [all_clocks]
  utl::info FLW 951 "Clock paths aim at a slew of $::env(CTS_CLOCK_SLEW) ns."
}
