# Hand-off views of the final layout: database, LEF abstract, parasitics or one timing model

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# Database
# The platform's RC settings give each via a tenth of the resistance that the technology
# LEF gives it, so every cut layer of the handed-over database takes the LEF's value back.
if {[info exists ::env(VIEW_HANDOFF_DB)]} {
  set lef [open $::env(VIEW_TECH_LEF)]
  set layer ""
  set cut 0
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      puts "via resistance $layer $ohms"
    }
  }
  close $lef
  write_db $::env(VIEW_HANDOFF_DB)
  exit
}

# Abstract
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  exit
}

# Parasitics
# The extraction reads the handed-over database, so its vias have the LEF's resistance.
if {[info exists ::env(VIEW_EXTRACTION)]} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      puts "via resistance [$layer getName] [$layer getResistance]"
    }
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(VIEW_RULES)
  write_spef $::env(VIEW_EXTRACTION)
  exit
}

# Effective capacitance of each input's net
# A given driver drives every input, clocks as data, first into the net's pins plus a
# swept lumped load, then into the extracted net. The lumped load that gives the same
# drive delay is the net's effective capacitance for that driver.
if {[info exists ::env(VIEW_DRIVES)]} {
  create_clock -name drive -period 100
  set_driving_cell -lib_cell $::env(VIEW_DRIVER) -pin X [all_inputs]
  set_input_delay 0 -clock drive [all_inputs]
  set block [ord::get_db_block]
  set ports {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} continue
    lappend ports $port
    set net [get_nets -of_objects $port]
    set pins($name) [get_property $net pin_capacitance]
    set first($name) [lindex [get_pins -of_objects $net -filter "direction == input"] 0]
  }

  proc drive_delays {out kind ports} {
    upvar pins pins first first
    foreach port $ports {
      set name [get_full_name $port]
      set delays {}
      foreach edge {-rise_to -fall_to} {
        set path [lindex [find_timing_paths $edge $first($name) -path_delay min -unconstrained] 0]
        set point [lindex [get_property $path points] 0]
        if {[get_full_name [get_property $point pin]] ne $name} {
          error "no drive delay at $name"
        }
        lappend delays [get_property $point arrival]
      }
      puts $out [list $kind $name {*}$delays]
    }
  }

  set out [open $::env(VIEW_DRIVES) w]
  foreach port $ports {
    set name [get_full_name $port]
    puts $out [list pins $name $pins($name)]
  }
  foreach load $::env(VIEW_DRIVE_LOADS) {
    set_load -pin_load $load $ports
    drive_delays $out "lumped $load" $ports
  }
  set_load -pin_load 0 $ports
  read_spef $::env(VIEW_SPEF)
  drive_delays $out extracted $ports
  close $out
  exit
}

# Timing model
# The constraints keep their derates, so the model's checks carry the block's OCV.
read_spef $::env(VIEW_SPEF)
set ::tnr_mode $::env(VIEW_MODE)
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
# The model would count the clocks' source latency into every arc, so it is set to zero.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tnr_$::env(VIEW_MODE)_$::env(VIEW_CORNER) -cell_name tnr $::env(VIEW_LIB)

