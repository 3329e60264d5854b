# Revision C: metal-only change of the routed revision B
#
# rst_n also resets the cfg_clk side of the register port. A spare mux2 with rst_n on its
# select, cfg_rst_n on A1 and A0 on its tie-low net forms their AND ahead of the side's
# reset synchronizer, and the ID stepping moves from 0x02 to 0x03 by one tie join. No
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

# Free spares
# A spare is free while every input sits on its cluster's tie net.
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK RESET_B SCD SCE}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match "spare_*_low" [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

proc nearest_spare {kind targets} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "spare_*_$kind" [$inst getName]] || ![is_free $inst]} {
      continue
    }
    set d 0
    foreach target $targets {
      incr d [distance $inst $target]
    }
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    utl::error FLW 962 "No free spare $kind is left."
  }
  return $best
}

# Connections
# Every net that gains or loses a pin is noted, and its wires are removed before the
# incremental routing.
set touched_nets {}
set used_spares {}
set max_fanout 8

proc touch {net} {
  global touched_nets
  if {[lsearch -exact $touched_nets $net] < 0} {
    lappend touched_nets $net
  }
}

proc wire_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 963 "[$inst getName] has no pin $pin."
  }
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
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

proc use_spare {inst purpose} {
  global used_spares
  lappend used_spares [list [$inst getName] [[$inst getMaster] getName] $purpose]
}

# The global router records the routing of revision B before the edits.
global_route -start_incremental

# Change 1: cfg_clk side reset by either reset
# The net that carries cfg_rst_n to the synchronizer's two stages must have exactly those
# two reset pins and the bypass mux's A1 input as loads, or the database is not B's.
set stage1 [find_inst {u_cfg_reset_sync.stage1_q$_DFF_PN0_}]
set stage2 [find_inst {u_cfg_reset_sync.stage2_q$_DFF_PN0_}]
set cfg_reset [[$stage1 findITerm RESET_B] getNet]
if {[source_port $cfg_reset] ne "cfg_rst_n" || [[$stage2 findITerm RESET_B] getNet] ne $cfg_reset} {
  utl::error FLW 964 "The cfg_clk synchronizer's reset pins are not on one copy of cfg_rst_n."
}
set moved_loads [loads $cfg_reset]
set bypass ""
foreach iterm $moved_loads {
  set inst [$iterm getInst]
  if {$inst eq $stage1 || $inst eq $stage2} {
    continue
  }
  if {$bypass ne "" || ![string match "sg13g2_mux2_*" [[$inst getMaster] getName]]} {
    utl::error FLW 965 "[$cfg_reset getName] has a load other than the synchronizer and its bypass mux."
  }
  set bypass $inst
}
if {$bypass eq "" || [[$bypass findITerm A1] getNet] ne $cfg_reset} {
  utl::error FLW 966 "The cfg_clk synchronizer's bypass mux does not take cfg_rst_n on A1."
}

# The copy of rst_n nearest the synchronizer that can take one more load
set clk_stage1 [find_inst {u_clk_reset_sync.stage1_q$_DFF_PN0_}]
set rst_copy ""
set net [[$clk_stage1 findITerm RESET_B] getNet]
for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
  if {[source_port $net] ne "rst_n"} {
    utl::error FLW 967 "[$net getName] on the clk synchronizer does not carry rst_n through buffers."
  }
  if {[llength [loads $net]] < $max_fanout && [llength [$net getBTerms]] == 0} {
    set rst_copy $net
    break
  }
  set source [driver $net]
  if {$source eq ""} {
    break
  }
  set net [[$source findITerm A] getNet]
}
if {$rst_copy eq ""} {
  utl::error FLW 968 "No buffered copy of rst_n can take another load."
}

set gate [nearest_spare mux [list $stage1 $stage2 $bypass [driver $rst_copy]]]
if {![string match "spare_*_low" [[[$gate findITerm A0] getNet] getName]]} {
  utl::error FLW 969 "Spare [$gate getName] has no tie-low net on A0."
}
set reset_in [odb::dbNet_create $block eco_c_cfg_reset_in_n]
$reset_in setSigType SIGNAL

wire_pin $gate S $rst_copy
wire_pin $gate A1 $cfg_reset
wire_pin $gate X $reset_in
foreach iterm $moved_loads {
  wire_pin [$iterm getInst] [[$iterm getMTerm] getName] $reset_in
}
use_spare $gate "cfg_clk side reset, rst_n AND cfg_rst_n"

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

# Spares in use
set report [open $::env(REPORTS_DIR)/eco_spares.txt w]
foreach entry $used_spares {
  lassign $entry name master purpose
  lassign [centre [$block findInst $name]] x y
  puts $report [format "%-24s %-18s %9.2f %9.2f  %s" $name $master [to_microns $x] [to_microns $y] $purpose]
}
close $report
utl::info FLW 973 "Revision C: [llength $used_spares] spare cells wired, [llength $touched_nets] nets routed again."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
