# Layer and wire RC of the flow's estimates by corner: the platform's values, the technology
# LEF's vias, and each corner's capacitance as the sign-off scales it

source [file join [file dirname [info script]] layer_rc.tcl]

# Corner factors
# The sign-off extracts at nominal and times the slow corner at 1.12 times that
# capacitance and the fast corner at 0.88 times it, with resistance unscaled. These are
# the *C_UNIT and *R_UNIT lines of the corner SPEFs that its timing check writes
# (parasitics/slow_1p08V_125C.spef and parasitics/fast_1p32V_m40C.spef in the run's
# folder). The final extraction's corner files take the same factors (corner_spef.tcl).
set ::corner_capacitance_factor {slow 1.12 fast 0.88}
set ::corner_resistance_factor {slow 1.0 fast 1.0}

# Nominal values of the platform
set platform [open $::env(PLATFORM_DIR)/setRC.tcl]
set layer_values {}
set wire_values {}
while {[gets $platform line] >= 0} {
  set line [string trim $line]
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $line -> layer r c]} {
    lappend layer_values $layer $r $c
  } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$} $line -> kind r c]} {
    lappend wire_values $kind $r $c
  } elseif {[regexp {^set_layer_rc -via } $line] || $line eq "" || [string index $line 0] eq "#"} {
    continue
  } else {
    error "unread line of the platform's RC settings: $line"
  }
}
close $platform
if {[llength $layer_values] != 15 || [llength $wire_values] != 6} {
  error "the platform's RC settings give [expr {[llength $layer_values] / 3}] layers and\
    [expr {[llength $wire_values] / 3}] wire kinds, not 5 and 2"
}

# Every corner of the session
foreach corner $::env(CORNERS) {
  if {![dict exists $::corner_capacitance_factor $corner]} {
    error "no capacitance factor for the corner $corner"
  }
  set c_factor [dict get $::corner_capacitance_factor $corner]
  set r_factor [dict get $::corner_resistance_factor $corner]

  foreach {layer r c} $layer_values {
    set_layer_rc -corner $corner -layer $layer -resistance [expr {$r * $r_factor}] \
      -capacitance [expr {$c * $c_factor}]
  }
  foreach {kind r c} $wire_values {
    set_wire_rc -corner $corner -$kind -resistance [expr {$r * $r_factor}] \
      -capacitance [expr {$c * $c_factor}]
  }

  # Vias at the LEF's resistance, which layer_rc.tcl has put into the database
  set vias 0
  foreach tech_layer [[ord::get_db_tech] getLayers] {
    if {[$tech_layer getType] eq "CUT" && [$tech_layer getResistance] > 0} {
      set ohms [expr {[$tech_layer getResistance] * $r_factor}]
      set_layer_rc -corner $corner -via [$tech_layer getName] -resistance [sta::resistance_sta_ui $ohms]
      incr vias
    }
  }
  puts "corner RC $corner: capacitance x$c_factor, resistance x$r_factor,\
    [expr {[llength $layer_values] / 3}] layers, [expr {[llength $wire_values] / 3}] wire kinds, $vias vias"
}

# Corner SPEFs of a nominal extraction
# The router's extraction has one nominal model and no scaling of its result, so each
# corner's file is the nominal one with *C_UNIT and *R_UNIT set to the corner's factors, as
# the sign-off writes its own. Each file is then read for its corner alone.
proc read_corner_spefs {nominal stem} {
  set spef_file [open $nominal]
  set text [read $spef_file]
  close $spef_file
  if {[regexp -all -line {^\*C_UNIT 1 PF$} $text] != 1 || [regexp -all -line {^\*R_UNIT 1 OHM$} $text] != 1} {
    error "$nominal has no single *C_UNIT 1 PF and *R_UNIT 1 OHM line"
  }
  foreach corner $::env(CORNERS) {
    set c_factor [dict get $::corner_capacitance_factor $corner]
    set r_factor [dict get $::corner_resistance_factor $corner]
    set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $c_factor PF"]
    set scaled [regsub -line {^\*R_UNIT 1 OHM$} $scaled "*R_UNIT $r_factor OHM"]
    set spef_file [open ${stem}_$corner.spef.part w]
    puts -nonewline $spef_file $scaled
    close $spef_file
    file rename -force ${stem}_$corner.spef.part ${stem}_$corner.spef
    read_spef -corner $corner ${stem}_$corner.spef
    puts "corner SPEF $corner: capacitance x$c_factor, resistance x$r_factor, ${stem}_$corner.spef"
  }
}
