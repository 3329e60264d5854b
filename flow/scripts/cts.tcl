# After the clock tree: read the constraints again, so that port delays count from the
# built tree's mean arrival, then repair timing and legalize
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# Late clock of memory read registers
# CTS_LATE_READ_MEMORIES names memories, by pattern, whose read registers take their data
# straight from the memory's output pins. On each leaf net, one more buffer of the tree's
# own kind (CTS_LATE_READ_BUFFER) is put ahead of those registers' clock pins, so that
# they capture the read later. At the fast grade's period a memory's access time fills
# the cycle at the slow corner, while the paths behind these registers have over a
# nanosecond to spare. The buffers are kept through the repairs.
if {[info exists ::env(CTS_LATE_READ_MEMORIES)] && $::env(CTS_LATE_READ_MEMORIES) ne ""} {
  set late_pins {}
  set memories 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set late 0
    foreach pattern $::env(CTS_LATE_READ_MEMORIES) {
      if {[string match $pattern [$inst getName]]} {
        set late 1
      }
    }
    if {!$late} {
      continue
    }
    incr memories
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set readers 0
      set loads 0
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] eq $inst} {
          continue
        }
        incr loads
        if {[[$load getMTerm] getName] ne "D"} {
          continue
        }
        incr readers
        set clock_pin [[$load getInst] findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
          utl::error FLW 943 "Read register [[$load getInst] getName] has no clock net."
        }
        dict lappend late_pins [[$clock_pin getNet] getName] "[[$load getInst] getName]/CLK"
      }
      # A read bit behind a buffer or gate would keep the tree's clock unseen.
      if {$loads > 0 && $readers == 0} {
        utl::error FLW 946 "Output [[$iterm getMTerm] getName] of [$inst getName] reaches no register directly."
      }
    }
  }
  if {[dict size $late_pins] == 0} {
    utl::error FLW 944 "No read register behind the memories $::env(CTS_LATE_READ_MEMORIES)."
  }
  set registers 0
  dict for {net pins} $late_pins {
    set escaped [lmap pin $pins {string map {[ \\[ ] \\]} $pin}]
    set buffer [insert_buffer -buffer_cell $::env(CTS_LATE_READ_BUFFER) -load_pins [get_pins $escaped] \
      -buffer_name late_read -net_name late_read_clock]
    set_dont_touch $buffer
    incr registers [llength $pins]
  }
  utl::info FLW 942 "Delayed the clock of $registers read registers of $memories memories\
    with [dict size $late_pins] buffers."
  estimate_parasitics -placement
}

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
