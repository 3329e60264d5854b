# Layer and wire RC of the flow's estimates: the platform's, with the technology LEF's vias

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's file gives each via a tenth of the resistance that the technology LEF
# gives it. Every cut layer whose value differs takes the LEF's back, so that the flow's
# estimates and its final extraction see the same vias as the sign-off.
set lef [open $::env(TECH_LEF)]
set layer ""
set cut 0
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "cut layer $layer of the technology LEF is not in the database"
    }
    if {[$tech_layer getResistance] != $ohms} {
      set_layer_rc -via $layer -resistance [sta::resistance_sta_ui $ohms]
    }
    if {abs([$tech_layer getResistance] - $ohms) > 1e-6} {
      error "cut layer $layer holds [$tech_layer getResistance] ohm, not the LEF's $ohms"
    }
  }
}
close $lef
