# Layers of a routed database for the via check, and optionally its DEF

read_db $::env(CHECK_DB)

if {[info exists ::env(CHECK_DEF)]} {
  write_def $::env(CHECK_DEF)
}

# The list is written last and under its own name only at the end, so a session that
# stops early leaves no list.
set out [open $::env(CHECK_LAYERS).part w]
foreach layer [[ord::get_db_tech] getLayers] {
  puts $out [list [$layer getName] [$layer getType] [$layer getResistance] [$layer getCapacitance] \
    [$layer getEdgeCapacitance]]
}
close $out
file rename -force $::env(CHECK_LAYERS).part $::env(CHECK_LAYERS)
