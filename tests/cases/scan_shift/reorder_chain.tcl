# Swaps two neighbouring flops of chain 0 in a copy of the netlist, so that the chain keeps
# its length but not its order. The scan shift run must refuse it against the chain map of
# the unedited netlist.

lassign $argv map_file netlist_file edited_file
set chain 0
set first 100

# Flops at positions first to first + 2
set channel [open $map_file]
set targets {}
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 3 && [lindex $line 0] == $chain} {
    set position [lindex $line 1]
    if {$position >= $first && $position <= $first + 2} {
      dict set targets [lindex $line 2] [expr {$position - $first}]
    }
  }
}
close $channel
if {[dict size $targets] != 3} {
  puts stderr "chain $chain has no flops at positions $first to [expr {$first + 2}]"
  exit 1
}

set channel [open $netlist_file]
set statements [split [read $channel] ";"]
close $channel

# Scan inputs of the three flops, in chain order
set indices {}
set inputs {}
set index 0
foreach statement $statements {
  if {[regexp {^\s*sg13g2_sdf\w+\s+\\?(\S+)\s*\(} $statement -> name] && [dict exists $targets $name]} {
    regexp {\.SCD\(([^()]*)\)} $statement -> net
    dict set indices [dict get $targets $name] $index
    dict set inputs [dict get $targets $name] $net
  }
  incr index
}

# The order A B C becomes B A C: B takes A's input, A takes C's and C takes B's.
foreach {position source} {0 2 1 0 2 1} {
  set index [dict get $indices $position]
  set statement [lindex $statements $index]
  regsub {\.SCD\([^()]*\)} $statement ".SCD([dict get $inputs $source])" statement
  lset statements $index $statement
}

set channel [open $edited_file w]
puts -nonewline $channel [join $statements ";"]
close $channel
puts "reorder_chain: chain $chain positions $first to [expr {$first + 2}] reordered in $edited_file"
