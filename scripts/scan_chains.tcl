# Scan chain map of a stitched netlist, and the chain table of the scan shift testbench

if {$argc != 3} {
  puts stderr "usage: tclsh scan_chains.tcl NETLIST MAP_FILE TABLE_FILE"
  exit 2
}
lassign $argv netlist_file map_file table_file

set misses 0
proc miss {text} {
  global misses
  puts "MISS: $text"
  incr misses
}

# Net and instance names as the netlist writes them. An escaped name loses its backslash
# and its closing space, so that it matches the same name written plainly.
proc plain {name} {
  set name [string trim $name]
  if {[string index $name 0] eq "\\"} {
    set name [string range $name 1 end]
  }
  return $name
}

# Statements of the top module
set channel [open $netlist_file]
set text [read $channel]
close $channel
regsub -all -line {//.*$} $text "" text
if {![regexp {module\s+tnr\s*\(} $text]} {
  puts "MISS: $netlist_file holds no module tnr"
  exit 1
}

set loads {}
set drivers {}
set cells {}
set raw_names {}
set aliases {}
set chain_count 0
set statement_count 0
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {$statement eq ""} {
    continue
  }
  incr statement_count
  if {[regexp {^(input|output)\s+\[(\d+):0\]\s+scan_in$} $statement -> direction high]} {
    set chain_count [expr {$high + 1}]
    continue
  }
  if {[regexp {^(module|input|output|inout|wire|endmodule)\M} $statement]} {
    continue
  }
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
    dict set aliases [plain $left] [plain $right]
    continue
  }
  if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> cell raw_name pins]} {
    puts "MISS: statement not understood: [string range $statement 0 120]"
    exit 1
  }
  set name [plain $raw_name]
  dict set cells $name $cell
  dict set raw_names $name $raw_name
  foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $pins] {
    set net [plain $net]
    if {$net eq "" || [string index $net 0] eq "\{"} {
      continue
    }
    if {$pin in {X Y Q Q_N GCLK L_HI L_LO}} {
      dict lappend drivers $net [list $name $pin]
    } else {
      dict lappend loads $net [list $name $pin]
    }
  }
}
if {$chain_count == 0} {
  puts "MISS: $netlist_file has no scan_in port"
  exit 1
}

# A port joined to a net by an assign is looked up under the net's name.
proc net_of {name} {
  global aliases
  for {set depth 0} {$depth < 8 && [dict exists $aliases $name]} {incr depth} {
    set name [dict get $aliases $name]
  }
  return $name
}
set port_of {}
dict for {port net} $aliases {
  dict set port_of [net_of $port] $port
}

proc is_flop {cell} {
  return [regexp {^sg13g2_sdf} $cell]
}
# Repair puts buffers and delay cells into long scan links, and it may hang an SCD pin on
# an existing net that carries the same bit through two inverters.
proc passes_data {cell} {
  return [regexp {^sg13g2_(buf_|dlygate)} $cell]
}

proc inverts_data {cell} {
  return [regexp {^sg13g2_inv_} $cell]
}

# Next links from a net: SCD pins and scan_out ports, through buffers, delay cells and
# inverters, each with the number of inverters on the way
proc next_links {net} {
  global loads cells port_of
  set found {}
  set nets [list [list $net 0]]
  set seen {}
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net inverters
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach name [list $net [expr {[dict exists $port_of $net] ? [dict get $port_of $net] : ""}]] {
      if {[regexp {^scan_out\[(\d+)\]$} $name -> index]} {
        lappend found [list port $index $inverters]
      }
    }
    if {![dict exists $loads $net]} {
      continue
    }
    foreach load [dict get $loads $net] {
      lassign $load name pin
      set cell [dict get $cells $name]
      if {[is_flop $cell] && $pin eq "SCD"} {
        lappend found [list flop $name $inverters]
      } elseif {[passes_data $cell]} {
        lappend nets [list [output_net $name X] $inverters]
      } elseif {[inverts_data $cell]} {
        lappend nets [list [output_net $name Y] [expr {$inverters + 1}]]
      }
    }
  }
  return $found
}

# Output nets by instance and pin
set outputs {}
dict for {net list} $drivers {
  foreach item $list {
    dict set outputs [join $item /] $net
  }
}
proc output_net {name pin} {
  global outputs
  if {[dict exists $outputs $name/$pin]} {
    return [dict get $outputs $name/$pin]
  }
  return ""
}

# Trace every chain
# A flop holds the bit shifted in, inverted where the links before it invert an odd
# number of times.
set chains {}
set on_chain {}
set flop_polarity {}
set out_polarity {}
set inverter_links 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [net_of "scan_in\[$chain\]"]
  set flops {}
  set ended ""
  set polarity 0
  while {$ended eq ""} {
    set links [next_links $net]
    if {[llength $links] != 1} {
      set ended "[expr {[llength $flops] ? [lindex $flops end] : "scan_in\[$chain\]"}], which reaches [llength $links] scan inputs or ports"
      break
    }
    lassign [lindex $links 0] kind object inverters
    set polarity [expr {($polarity + $inverters) % 2}]
    if {$kind eq "port"} {
      set ended [expr {$object == $chain ? "end" : "scan_out\[$object\]"}]
      dict set out_polarity $chain $polarity
      break
    }
    if {[dict exists $on_chain $object]} {
      set ended "a loop at $object"
      break
    }
    dict set on_chain $object $chain
    dict set flop_polarity $object $polarity
    if {$inverters > 0} {
      incr inverter_links
    }
    lappend flops $object
    set net [output_net $object Q]
    if {$net eq ""} {
      set ended "an open Q at $object"
    }
  }
  if {$ended ne "end"} {
    miss "scan chain $chain stops after [llength $flops] flops at $ended"
  }
  dict set chains $chain $flops
}

set flop_count 0
set off_chain {}
dict for {name cell} $cells {
  if {[is_flop $cell]} {
    incr flop_count
    if {![dict exists $on_chain $name]} {
      lappend off_chain $name
    }
  }
}
if {[llength $off_chain] > 0} {
  miss "[llength $off_chain] scan flops are on no chain, such as [lindex $off_chain 0]"
}

# Chain map: one line a flop, in shift order
set map [open $map_file w]
puts $map "# chain position instance"
dict for {chain flops} $chains {
  set position 0
  foreach name $flops {
    puts $map "$chain $position $name"
    incr position
  }
}
close $map

# Chain table of the testbench
# Every flop's Q is named by a hierarchical reference into the netlist.
set table [open $table_file w]
puts $table "// Chain table of $netlist_file, written by scripts/scan_chains.tcl"
puts $table "localparam int CHAIN_COUNT = $chain_count;"
set lengths [lmap chain [dict keys $chains] {llength [dict get $chains $chain]}]
puts $table "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $table "localparam int FLOP_COUNT = [tcl::mathop::+ 0 {*}$lengths];"
set inversions [lmap chain [dict keys $chains] {expr {[dict exists $out_polarity $chain] ? [dict get $out_polarity $chain] : 0}}]
puts $table "localparam bit CHAIN_INVERTED \[CHAIN_COUNT\] = '{[join $inversions {, }]};"
puts $table ""
puts $table "task automatic check_flops(input int cycle);"
dict for {chain flops} $chains {
  set position 0
  foreach name $flops {
    set reference [dict get $raw_names $name]
    if {[string index $reference 0] eq "\\"} {
      append reference " "
    }
    set inversion [expr {[dict get $flop_polarity $name] ? " ^ 1'b1" : ""}]
    puts $table "  check_flop(cycle, $chain, $position, dut.$reference.Q$inversion, \"[string map {\\ \\\\ \" \\\"} $name]\");"
    incr position
  }
}
puts $table "endtask"
close $table

set longest [tcl::mathfunc::max {*}$lengths]
puts [format "scan chains: %d chains, %d flops on them of %d scan flops, longest %d, %d links through inverters, read from %d statements of %s" \
  $chain_count [tcl::mathop::+ 0 {*}$lengths] $flop_count $longest $inverter_links $statement_count $netlist_file]
dict for {chain flops} $chains {
  if {[llength $flops] > 0} {
    puts "  chain $chain: [llength $flops] flops, [lindex $flops 0] to [lindex $flops end]"
  }
}
if {$misses > 0} {
  puts "scan_chains: $misses misses"
  exit 1
}
