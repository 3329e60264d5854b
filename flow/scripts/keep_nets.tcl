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

# The fast grade and the derivatives already have revision B's function, so they
# have no such nets to hold.
if {[info exists ::env(TNR_GRADE)] && $::env(TNR_GRADE) in {fast compact lp wide}} {
  set revision_b_nets {}
}

foreach name $revision_b_nets {
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    utl::error FLW 930 "Net $name that revision B taps is missing from the netlist."
  }
  set_dont_touch $net
}
utl::info FLW 931 "Kept [llength $revision_b_nets] nets for revision B."

# Tie cells of the ID stepping bits
# Both cells of each bit stay with their nets through every step, so that a later stepping
# can move the bit from one to the other in metal. Tie fanout repair would otherwise put a
# new tie cell at the load and remove the unloaded one.
set revision_ties [get_cells -quiet {u_regs.g_revision*.u_bit.u_high u_regs.g_revision*.u_bit.u_low}]
set revision_tie_nets [get_nets -quiet {u_regs.g_revision*.u_bit.high u_regs.g_revision*.u_bit.low}]
if {[llength $revision_ties] != 16 || [llength $revision_tie_nets] != 16} {
  utl::error FLW 932 "Expected 16 tie cells and nets of the ID stepping bits, found [llength $revision_ties] and [llength $revision_tie_nets]."
}
set_dont_touch $revision_ties
set_dont_touch $revision_tie_nets
utl::info FLW 933 "Kept [llength $revision_ties] tie cells of the ID stepping bits."
