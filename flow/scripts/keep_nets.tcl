# Nets that revision B taps
# The clamp strobe and the status-read strobe have no load in this revision, so the
# floorplan's dead-logic removal would take them and their drivers away, and timing repair
# restructures the comparator output. Held as they are, they keep their names and drivers
# in every later stage.

set revision_b_nets {
  u_blend.chroma_above_luma
  u_input.clamp_strobe
  u_regs.status_read
  u_regs.status_selected
  u_regs.read_bit2_rest
}

foreach name $revision_b_nets {
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    utl::error FLW 930 "Net $name that revision B taps is missing from the netlist."
  }
  set_dont_touch $net
}
utl::info FLW 931 "Kept [llength $revision_b_nets] nets for revision B."
