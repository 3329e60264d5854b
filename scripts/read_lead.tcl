# Lead of the macros' read clock before routing: on a database with the clock tree built
# (DB), at one corner (LIBS, CORNER), func mode, propagated clocks and wires estimated from
# the placement, each two-port macro's B_CLK arrival against the earliest clock pin of its
# read-data registers. The macros are those whose master matches MACRO_PATTERN, and there
# must be MACRO_COUNT of them. Fails if a lead is below LEAD_MIN (ns), or if a macro has no
# read register.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
set tnr_mode func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set lead_min $::env(LEAD_MIN)

# Data pins of the registers that a macro's outputs reach, through buffers and inverters
proc read_registers {outputs} {
  set found {}
  set drivers $outputs
  for {set depth 0} {$depth < 4 && [llength $drivers] > 0} {incr depth} {
    set next {}
    foreach driver $drivers {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        if {[regexp {^sg13g2_s?df} $master] && [get_property $load lib_pin_name] eq "D"} {
          lappend found [get_full_name $load]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set drivers $next
  }
  return [lsort -unique $found]
}

puts "read-clock lead before routing, corner $::env(CORNER), func mode, wires from the placement, times in ns"
puts [format "%-30s %8s %8s %8s %8s" macro clock first last lead]
set macros [lsort [get_cells -hierarchical -filter "ref_name =~ $::env(MACRO_PATTERN)"]]
set failed 0
set worst ""
foreach macro $macros {
  set name [get_full_name $macro]
  set macro_clock [get_property [get_pins $name/B_CLK] arrival_max_rise]
  set registers [read_registers [get_pins $name/B_DOUT*]]
  if {[llength $registers] == 0} {
    puts "$name: no read-data register found"
    set failed 1
    continue
  }
  set cells [lsort -unique [lmap pin $registers {string range $pin 0 [expr {[string last / $pin] - 1}]}]]
  set arrivals [lmap cell $cells {get_property [get_pins $cell/CLK] arrival_min_rise}]
  set first [tcl::mathfunc::min {*}$arrivals]
  set last [tcl::mathfunc::max {*}$arrivals]
  set lead [expr {$first - $macro_clock}]
  puts [format "%-30s %8.3f %8.3f %8.3f %8.3f" $name $macro_clock $first $last $lead]
  if {$worst eq "" || $lead < $worst} {
    set worst $lead
  }
  if {$lead < $lead_min} {
    set failed 1
  }
}
if {[llength $macros] != $::env(MACRO_COUNT)} {
  puts "[llength $macros] macros found, $::env(MACRO_COUNT) expected"
  set failed 1
}
if {$worst eq ""} {
  set worst none
} else {
  set worst [format %.3f $worst]
}
if {$failed} {
  puts "READ LEAD FAIL: smallest lead $worst ns, at least $lead_min ns needed"
  exit 1
}
puts "READ LEAD PASS: smallest lead $worst ns, at least $lead_min ns needed"
