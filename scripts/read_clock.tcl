# Read path of the window macros at one corner, func mode, from a sign-off run's layout and
# parasitics: RUN_DIR (the run's output folder), LIBS (that corner's), CORNER (its name), SDC

foreach lib $::env(LIBS) {
  read_liberty $lib
}
set run_dir $::env(RUN_DIR)
set corner $::env(CORNER)
read_db $run_dir/layout/final.odb
set spef $run_dir/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# The constraint file picks the mode from this
set ::clock_tree_built 1
set tnr_mode func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc worst_slack {side args} {
  set paths [sta::find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

proc clock_arrival {pins kind} {
  set arrivals [lmap pin $pins {get_property $pin arrival_${kind}_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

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

# Each window macro: clock pin, read-data registers and the paths around them
puts "corner $corner, func mode, propagated clocks, times in ns"
puts [format "%-30s %7s %15s %7s %8s %8s %8s %8s %8s" macro clock registers ahead read input next "hold in" "hold rd"]
set macros [lsort [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_2P_512*"]]
foreach macro $macros {
  set name [get_full_name $macro]
  set clock_pin [get_pins $name/B_CLK]
  set macro_clock [get_property $clock_pin arrival_max_rise]
  set outputs [get_pins $name/B_DOUT*]
  set registers [read_registers $outputs]
  set register_cells [lsort -unique [lmap pin $registers {string range $pin 0 [expr {[string last / $pin] - 1}]}]]
  set register_clocks [get_pins [lmap cell $register_cells {string cat $cell /CLK}]]
  lassign [clock_arrival $register_clocks min] first last
  puts [format "%-30s %7.3f %7.3f-%7.3f %7.3f %8s %8s %8s %8s %8s" $name $macro_clock $first $last [expr {$first - $macro_clock}] \
    [worst_slack max -through $outputs] \
    [worst_slack max -to [get_pins $name/* -filter "direction == input"]] \
    [worst_slack max -from [get_cells $register_cells]] \
    [worst_slack min -to [get_pins $name/* -filter "direction == input"]] \
    [worst_slack min -to [get_pins $registers]]]
}
puts "ahead: earliest register clock less the macro's read clock; read: macro to its registers;"
puts "input: into the macro's pins; next: from its registers; hold in and hold rd: hold into the macro and into its registers"

# Worst read of all window macros, with its clock paths
puts ""
report_checks -path_delay max -through [get_pins -of_objects $macros -filter "name =~ B_DOUT*"] \
  -format full_clock_expanded -fields {slew cap} -digits 3
