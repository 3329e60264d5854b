# After the clock tree: read the constraints again, so that port delays count from the
# built tree's mean arrival, then repair timing and legalize
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# Port buffers held
# With CTS_HOLD_PORT_BUFFERS = 1, the buffers between the ports and the logic are held
# through this repair, which would otherwise remove one on a port whose path is tight, so
# that a port would meet logic directly.
set held_port_buffers {}
if {[info exists ::env(CTS_HOLD_PORT_BUFFERS)] && $::env(CTS_HOLD_PORT_BUFFERS) eq "1"} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_port_buffers $inst
      }
    }
  }
  utl::info FLW 941 "Held [llength $held_port_buffers] port buffers during the repair after the clock tree."
}

repair_timing_helper

foreach inst $held_port_buffers {
  $inst setDoNotTouch 0
}

detailed_placement
check_placement -verbose
global_connect
