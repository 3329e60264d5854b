# After detailed placement: supplies of the added cells, then a first setup repair on
# placement parasitics. Placement leaves a long wire on a small driver wherever its slew
# stays within the kit's limit, such as the 1 mm status wire from the blend's output
# register to the register read multiplexer on a buf_1, which missed the fast grade's
# 6.0 ns period by 0.47 ns at placement.
source [file join [file dirname [info script]] connect_supplies.tcl]

# The stock step has just read the platform's RC settings for its own report. A layout with
# a setting of its own repairs with that one.
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
}

# Scan nets held
# The chain links and the scan enable tree are left alone here. Repair would time them
# against the functional period and rebuild them with inverter pairs, although they
# shift at 25 MHz. The repair after the clock tree still sees them.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach pin {SCD SCE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set held [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}

# Up the enable tree and through buffers on the links, to the ports
set nets [dict values $held]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    if {$input ne "NULL" && ![dict exists $held [$input getName]]} {
      dict set held [$input getName] $input
      lappend nets $input
    }
  }
}
set held_nets [dict values $held]
foreach net $held_nets {
  $net setDoNotTouch 1
}
utl::info FLW 940 "Held [llength $held_nets] scan nets during the placement repair."

estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose

foreach net $held_nets {
  $net setDoNotTouch 0
}

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
