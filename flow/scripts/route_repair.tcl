# After detailed routing: hold repair on the extracted wires of each corner, then the
# changed nets routed again
#
# Global routing estimates some long wires with more capacitance than the extraction finds
# on them, such as the 0.1 pF of a register port input buffer, so that hold which met the
# repair's margin there falls short once routed. This stage repairs hold on the extracted
# wires, up to ROUTE_HOLD_MARGIN.

set block [ord::get_db_block]

# Extraction by corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
read_corner_spefs $::env(RESULTS_DIR)/5_2_route_repair.spef $::env(RESULTS_DIR)/5_2_route_repair
report_worst_slack -min -digits 3

# Cells before the repair
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Wires of every net whose pins changed or moved
set nets {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 945 "Hold repair after routing changed $changed cells, [dict size $nets] nets routed again."
global_route -end_incremental
detailed_route {*}$::all_args
if {[repair_antennas]} {
  detailed_route {*}$::all_args
}
