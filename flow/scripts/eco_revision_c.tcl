# Revision C: metal-only change of the routed revision B
#
# rst_n also resets the cfg_clk side of the register port: the first stage of the side's
# reset synchronizer takes a copy of rst_n on its D input in place of its tie-high net. The
# ID stepping moves from 0x02 to 0x03 by one tie join. No spare cell is needed, and no
# instance is added, moved or resized, so every layer below Metal1 stays as in B.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc

set block [ord::get_db_block]

proc to_microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "Instance $name is missing from revision B."
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 961 "Net $name is missing from revision B."
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst other} {
  lassign [centre $inst] x y
  lassign [centre $other] u v
  return [expr {abs($x - $u) + abs($y - $v)}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# The port net that a net carries through buffers, or "" for any other driver
proc source_port {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source [driver $net]
    if {$source eq "" || ![string match "sg13g2_buf_*" [[$source getMaster] getName]]} {
      return ""
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# Connections
# Every net that gains or loses a pin is noted, and its wires are removed before the
# incremental routing.
set touched_nets {}
set changed_pins {}
set max_fanout 8

proc touch {net} {
  global touched_nets
  if {[lsearch -exact $touched_nets $net] < 0} {
    lappend touched_nets $net
  }
}

proc wire_pin {inst pin net} {
  global changed_pins
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 963 "[$inst getName] has no pin $pin."
  }
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  lappend changed_pins [list [$inst getName] $pin $old_name [$net getName]]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    touch $old
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  $inst setDoNotTouch $inst_held
  touch $net
}

# The global router records the routing of revision B before the edits.
global_route -start_incremental

# Change 1: cfg_clk side reset by either reset
# The synchronizer's first stage takes its tie-high net on D in B, and a copy of rst_n in
# C, so rst_n asserts and releases the side through both stages.
set stage1 [find_inst {u_cfg_reset_sync.stage1_q$_DFF_PN0_}]
set tie [[$stage1 findITerm D] getNet]
set tie_cell [driver $tie]
if {$tie_cell eq "" || ![string match "sg13g2_tiehi" [[$tie_cell getMaster] getName]]} {
  utl::error FLW 964 "The D input of [$stage1 getName] is not on a tie-high net, so the database is not B's."
}

# The copy of rst_n nearest the synchronizer that can take one more load, from the
# buffers that feed the clk side's synchronizer
set clk_stage1 [find_inst {u_clk_reset_sync.stage1_q$_DFF_PN0_}]
set copies {}
set net [[$clk_stage1 findITerm RESET_B] getNet]
for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
  if {[source_port $net] ne "rst_n"} {
    utl::error FLW 967 "[$net getName] on the clk synchronizer does not carry rst_n through buffers."
  }
  if {[llength [$net getBTerms]] > 0} {
    break
  }
  lappend copies $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      lappend copies [[$inst findITerm X] getNet]
    }
  }
  set net [[[driver $net] findITerm A] getNet]
}
set rst_copy ""
foreach copy [lsort -unique $copies] {
  if {[llength [loads $copy]] >= $max_fanout} {
    continue
  }
  set d [distance [driver $copy] $stage1]
  if {$rst_copy eq "" || $d < $best_distance} {
    set rst_copy $copy
    set best_distance $d
  }
}
if {$rst_copy eq ""} {
  utl::error FLW 968 "No buffered copy of rst_n can take another load."
}

wire_pin $stage1 D $rst_copy

# Change 2: stepping in ID
# The joins of B are checked first, so that the script stops on a database of another
# stepping.
set stepping_b 0x02
set stepping_c 0x03
set moved_joins 0

for {set bit 0} {$bit < 8} {incr bit} {
  set high [find_net "u_regs.g_revision\\\[$bit\\\].u_bit.high"]
  set low [find_net "u_regs.g_revision\\\[$bit\\\].u_bit.low"]
  if {($stepping_b >> $bit) & 1} {
    lassign [list $high $low] joined other
  } else {
    lassign [list $low $high] joined other
  }
  if {[llength [loads $joined]] == 0 || [llength [loads $other]] != 0} {
    utl::error FLW 970 "ID stepping bit $bit is not joined as in stepping $stepping_b."
  }
  if {(($stepping_b ^ $stepping_c) >> $bit) & 1} {
    foreach iterm [loads $joined] {
      wire_pin [$iterm getInst] [[$iterm getMTerm] getName] $other
      incr moved_joins
    }
  }
}
utl::info FLW 971 "ID stepping $stepping_c: $moved_joins joins moved."

# Routing of the touched nets
foreach net $touched_nets {
  if {[llength [loads $net]] > $max_fanout} {
    utl::error FLW 972 "Net [$net getName] now drives [llength [loads $net]] loads, more than $max_fanout."
  }
}
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set additional_args ""
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$additional_args

check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.rpt

# Changed pins
set report [open $::env(REPORTS_DIR)/eco_changes.txt w]
foreach entry $changed_pins {
  lassign $entry name pin old new
  puts $report [format "%-44s %-8s %-36s -> %s" $name $pin $old $new]
}
close $report
utl::info FLW 973 "Revision C: [llength $changed_pins] pins moved, no spare cell, [llength $touched_nets] nets routed again."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
