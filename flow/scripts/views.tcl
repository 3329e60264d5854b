# Liberty timing model of the final layout at one corner, or its LEF abstract

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# Abstract
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  exit
}

# Timing model
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
# The model would count the clocks' source latency into every arc, so it is set to zero.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tnr_$::env(VIEW_CORNER) -cell_name tnr $::env(VIEW_LIB)
