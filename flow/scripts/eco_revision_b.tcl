# Revision B: metal-only change of the routed revision A
#
# Two changes are wired from spare cells that revision A placed, a third moves the joins of
# the ID stepping bits between their tie cells, and only the touched nets are routed again.
# The chroma lookup register takes the larger curve index through seven spare mux2 cells,
# and a spare flop becomes the sticky clamp flag of STATUS bit 2. No instance is added,
# moved or resized, so every layer below Metal1 stays as in A.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc

set block [ord::get_db_block]

proc to_microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The database keeps the netlist's escaped names, so a bit of a bus reads name\[3\].
proc find_flop {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && [string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 940 "Expected one flip-flop named $prefix, found [llength $found]."
  }
  return [lindex $found 0]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 941 "Net $name is missing from revision A."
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

# Free spares by kind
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

# The free spare of a kind with the least wire to the cells that it will connect to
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
    utl::error FLW 942 "No free spare $kind is left."
  }
  return $best
}

# Connections
# Nets kept for revision B are held against changes, so each is released while it is
# rewired and held again after. Every net that gains or loses a pin is noted, and its wires
# are removed before the incremental routing.
set touched_nets {}
set used_spares {}

proc touch {net} {
  global touched_nets
  if {[lsearch -exact $touched_nets $net] < 0} {
    lappend touched_nets $net
  }
}

proc wire_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 943 "[$inst getName] has no pin $pin."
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

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc use_spare {inst purpose} {
  global used_spares
  lappend used_spares [list [$inst getName] [[$inst getMaster] getName] $purpose]
}

# A net that carries the given net, directly or through buffers and pairs of inverters.
# Repair can drive a load from an inverter of the source's own inverter.
proc carries {net source} {
  set inverted 0
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq $source} {
      return [expr {!$inverted}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return 0
    }
    if {[string match "sg13g2_inv_*" [[$driver getMaster] getName]]} {
      set inverted [expr {1 - $inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The kit's fanout limit, which no touched net may pass
set max_fanout 8

# A copy of a net that can take one more load. Repair has spread such nets over trees of
# buffers and inverters, so the tree is followed from its root, and of the nets with the
# same polarity the one nearest the cell that will load it is taken.
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc light_copy {net target} {
  global max_fanout
  set polarity 0
  for {set depth 0} {$depth < 12} {incr depth} {
    set source [driver $net]
    if {$source eq "" || ![is_repeater $source]} {
      break
    }
    if {[string match "sg13g2_inv_*" [[$source getMaster] getName]]} {
      set polarity [expr {1 - $polarity}]
    }
    set net [[$source findITerm A] getNet]
  }
  set copies [list [list $net 0]]
  set best ""
  set best_distance 0
  while {[llength $copies] > 0} {
    lassign [lindex $copies 0] copy inverted
    set copies [lrange $copies 1 end]
    if {$inverted == $polarity && [load_count $copy] < $max_fanout} {
      set d [distance [driver $copy] $target]
      if {$best eq "" || $d < $best_distance} {
        set best $copy
        set best_distance $d
      }
    }
    foreach iterm [$copy getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? [$pin getNet] : [continue]}}] 0]
        set flip [string match "sg13g2_inv_*" [[$inst getMaster] getName]]
        lappend copies [list $output [expr {$inverted ^ $flip}]]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 948 "No copy of [$net getName] can take another load."
  }
  return $best
}

# Where a register's D cone takes in a source net. The cone is followed from D through
# gates that drive nothing else. An entry is either an input pin of such a gate that
# carries the source ("pin"), or an input pin fed by a nand2 that also serves another
# register, which merges the source with the enable ("shared", with that nand2). The
# second kind is wired from a spare nand2 of its own, so that the other register keeps
# its data.
proc data_entry {flop source} {
  set d_net [[$flop findITerm D] getNet]
  if {[carries $d_net $source]} {
    return [list direct [$flop findITerm D] ""]
  }
  set first [driver $d_net]
  if {$first eq "" || [load_count $d_net] != 1} {
    utl::error FLW 944 "The D input of [$flop getName] has no gate of its own."
  }
  set gates [list $first]
  foreach iterm [$first getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set behind [driver [$iterm getNet]]
      if {$behind ne "" && [load_count [$iterm getNet]] == 1} {
        lappend gates $behind
      }
    }
  }
  set entries {}
  foreach gate $gates {
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[carries $net $source]} {
        lappend entries [list pin $iterm ""]
        continue
      }
      set shared [driver $net]
      if {$shared ne "" && [load_count $net] > 1 && [string match "sg13g2_nand2_*" [[$shared getMaster] getName]]} {
        foreach input {A B} {
          if {[carries [[$shared findITerm $input] getNet] $source]} {
            lappend entries [list shared $iterm $shared]
          }
        }
      }
    }
  }
  if {[llength $entries] != 1} {
    utl::error FLW 945 "The D cone of [$flop getName] takes [$source getName] in at [llength $entries] places."
  }
  return [lindex $entries 0]
}

# The global router records the routing of revision A before the edits.
global_route -start_incremental

# Change 1: chroma lookup at the larger index
# Revision A loads chroma_lookup_q from luma_index_q behind the blend pipeline's clock
# gate, so each bit's D input takes the luma index directly, and it moves to a spare mux2
# that selects chroma_index_q while chroma_above_luma is high. Where the register holds its
# value by an enable gate instead, that gate's luma input moves to the mux, and where
# synthesis shares the gate with the luma register, a spare nand2 stands in for it on the
# chroma side. The comparator output also feeds the
# STAT_CHROMA count, whose path is long, so the seven selects hang on a spare inverter
# beside the comparator, and the mux inputs are swapped to match.
set above [find_net u_blend.chroma_above_luma]
set comparator [driver $above]
set select_inverter [nearest_spare inv [list $comparator]]
set select [new_net eco_chroma_select_n]
wire_pin $select_inverter A $above
wire_pin $select_inverter Y $select
use_spare $select_inverter "chroma lookup select, inverted"

for {set bit 0} {$bit < 7} {incr bit} {
  set flop [find_flop "u_blend.chroma_lookup_q\\\[$bit\\\]\$"]
  set luma [find_net "u_blend.luma_index_q\\\[$bit\\\]"]
  set chroma [find_net "u_blend.chroma_index_q\\\[$bit\\\]"]
  lassign [data_entry $flop $luma] kind pin shared
  set entry_gate [$pin getInst]

  set mux [nearest_spare mux [list [driver $chroma] $entry_gate $select_inverter]]
  set selected [new_net "eco_chroma_lookup_index_$bit"]
  wire_pin $mux A0 [light_copy $chroma $mux]
  wire_pin $mux S $select
  wire_pin $mux X $selected
  if {$kind eq "direct"} {
    wire_pin $mux A1 [light_copy [$pin getNet] $mux]
    wire_pin $flop D $selected
  } elseif {$kind eq "pin"} {
    wire_pin $mux A1 [light_copy [$pin getNet] $mux]
    wire_pin $entry_gate [[$pin getMTerm] getName] $selected
  } else {
    # The spare nand2 takes the shared gate's other input, the enable, and the selected
    # index in place of the luma index.
    set nand [nearest_spare nand2 [list $shared $mux $entry_gate]]
    set merged [new_net "eco_chroma_lookup_load_$bit"]
    foreach input {A B} {
      set net [[$shared findITerm $input] getNet]
      if {[carries $net $luma]} {
        wire_pin $mux A1 [light_copy $net $mux]
      } else {
        set enable $net
      }
    }
    wire_pin $nand A [light_copy $enable $nand]
    wire_pin $nand B $selected
    wire_pin $nand Y $merged
    wire_pin $entry_gate [[$pin getMTerm] getName] $merged
    use_spare $nand "chroma lookup load bit $bit"
  }
  use_spare $mux "chroma lookup index bit $bit"
}

# Change 2: sticky clamp flag
# clamp_seen = clamp_strobe | (clamp_seen & !status_read), set winning: an o21ai forms it
# from the flop's inverted output, the read strobe and the inverted clamp strobe. STATUS
# bit 2 of the read data, 0 in A during a STATUS read, takes the flag through a spare mux2
# selected by status_read, which implies that STATUS is addressed.
set read_flop [find_flop "u_regs.read_data_q\\\[2\\\]\$"]
set clamp [find_net u_input.clamp_strobe]
set status_read [find_net u_regs.status_read]

set flag [nearest_spare flop [list $read_flop [driver $clamp] [driver $status_read]]]
set inverter [nearest_spare inv [list [driver $clamp] $flag]]
set gate [nearest_spare o21ai [list $flag $inverter [driver $status_read]]]
set read_mux [nearest_spare mux [list $read_flop $flag [driver $status_read]]]

set flag_q [[$flag findITerm Q] getNet]
if {$flag_q eq "NULL"} {
  utl::error FLW 947 "Spare flop [$flag getName] is not on a scan chain."
}
set flag_next [new_net eco_clamp_seen_next]
set flag_inverted [new_net eco_clamp_seen_n]
set clamp_inverted [new_net eco_clamp_strobe_n]
set read_bit [new_net eco_read_data_2]
set read_old [[$read_flop findITerm D] getNet]

wire_pin $inverter A $clamp
wire_pin $inverter Y $clamp_inverted
wire_pin $flag Q_N $flag_inverted
wire_pin $gate A1 $flag_inverted
wire_pin $gate A2 $status_read
wire_pin $gate B1 $clamp_inverted
wire_pin $gate Y $flag_next
wire_pin $flag D $flag_next

wire_pin $read_mux A0 $read_old
wire_pin $read_mux A1 $flag_q
wire_pin $read_mux S $status_read
wire_pin $read_mux X $read_bit
wire_pin $read_flop D $read_bit

use_spare $flag "clamp_seen flag"
use_spare $gate "clamp_seen next state"
use_spare $inverter "clamp strobe inverted"
use_spare $read_mux "STATUS bit 2 read select"

# Change 3: stepping in ID
# Each stepping bit is joined to the tie-high or the tie-low cell of its wrapper. Where
# B's value differs from A's, the loads of the bit move to the other cell's net. The
# joins of A are checked first, so that the script stops on a database of another
# stepping.
set stepping_a 0x01
set stepping_b 0x02
set moved_joins 0

for {set bit 0} {$bit < 8} {incr bit} {
  set high [find_net "u_regs.g_revision\\\[$bit\\\].u_bit.high"]
  set low [find_net "u_regs.g_revision\\\[$bit\\\].u_bit.low"]
  if {($stepping_a >> $bit) & 1} {
    lassign [list $high $low] joined other
  } else {
    lassign [list $low $high] joined other
  }
  if {[load_count $joined] == 0 || [load_count $other] != 0} {
    utl::error FLW 950 "ID stepping bit $bit is not joined as in stepping $stepping_a."
  }
  if {(($stepping_a ^ $stepping_b) >> $bit) & 1} {
    foreach iterm [$joined getITerms] {
      if {[$iterm isInputSignal]} {
        wire_pin [$iterm getInst] [[$iterm getMTerm] getName] $other
        incr moved_joins
      }
    }
  }
}
utl::info FLW 951 "ID stepping $stepping_b: $moved_joins joins moved."

# Routing of the touched nets
foreach net $touched_nets {
  if {[load_count $net] > $max_fanout} {
    utl::error FLW 949 "Net [$net getName] now drives [load_count $net] loads, more than $max_fanout."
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
utl::info FLW 946 "Revision B: [llength $used_spares] spare cells wired, [llength $touched_nets] nets routed again."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
