# Ties the scan input of one flop of chain 3 low in a copy of the netlist, which breaks the
# chain there. The scan shift run must refuse it.

lassign $argv map_file netlist_file edited_file
set chain 3
set position 200

set channel [open $map_file]
set target ""
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 3 && [lindex $line 0] == $chain && [lindex $line 1] == $position} {
    set target [lindex $line 2]
  }
}
close $channel
if {$target eq ""} {
  puts stderr "chain $chain has no flop at position $position"
  exit 1
}

set channel [open $netlist_file]
set statements [split [read $channel] ";"]
close $channel

set edited 0
set index 0
foreach statement $statements {
  if {[regexp {^\s*sg13g2_sdf\w+\s+\\?(\S+)\s*\(} $statement -> name] && $name eq $target} {
    regsub {\.SCD\([^()]*\)} $statement ".SCD(1'b0)" statement
    lset statements $index $statement
    incr edited
  }
  incr index
}
if {$edited != 1} {
  puts stderr "flop $target found $edited times"
  exit 1
}

set channel [open $edited_file w]
puts -nonewline $channel [join $statements ";"]
close $channel
puts "break_chain: scan input of $target (chain $chain, position $position) tied low in $edited_file"
