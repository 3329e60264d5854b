# Slack of every endpoint and of each class of path, one mode and corner of a final layout

foreach lib $::env(CORRELATION_LIBS) {
  read_liberty $lib
}
read_db $::env(CORRELATION_DB)

# The router reads SPEF names with the divider / only.
set spef $::env(CORRELATION_SPEF)
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
if {$divider ne "/"} {
  error "$spef has the divider $divider, which the router does not read"
}
read_spef $spef

# Constraints of the mode, with the clock tree built
set ::clock_tree_built 1
set ::tnr_mode $::env(CORRELATION_MODE)
source constraints/tnr.sdc
set_propagated_clock [all_clocks]
# The loads set by the constraints are timed only once the parasitics are read again.
read_spef $spef

proc slack_ns {path} {
  format %.6f [expr {[$path slack] * 1e9}]
}

# Worst slack of each side
set out [open $::env(CORRELATION_OUT).part w]
foreach delay {max min} {
  set worst [sta::worst_slack_cmd $delay]
  puts $out [join [list worst $delay [format %.6f [expr {$worst * 1e9}]]] \t]
}

# Classes of paths
source scripts/path_classes.tcl
foreach {label options} [path_classes] {
  foreach delay {max min} {
    set slack none
    set endpoint none
    if {"" ni $options} {
      set path [lindex [sta::find_timing_paths -path_delay $delay -group_path_count 1 {*}$options] 0]
      if {$path ne ""} {
        set slack [slack_ns $path]
        set endpoint [get_full_name [$path pin]]
      }
    }
    puts $out [join [list class $delay $slack $endpoint $label] \t]
  }
}

# Every endpoint, once for each path group that ends there
foreach delay {max min} {
  foreach path [sta::find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
    puts $out [join [list endpoint $delay [slack_ns $path] [get_full_name [$path pin]] \
      [get_full_name [get_property $path startpoint]]] \t]
  }
}
puts $out end
close $out
file rename -force $::env(CORRELATION_OUT).part $::env(CORRELATION_OUT)
