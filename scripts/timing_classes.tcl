# Worst setup slack by class of path, slow corner, func mode, read from a sign-off run's
# layout and parasitics: RUN_DIR (the run's output folder), SLOW_LIBS, SDC

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
set run_dir $::env(RUN_DIR)
read_db $run_dir/layout/final.odb
set spef $run_dir/parasitics/slow_1p08V_125C.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# The constraint file picks the mode and grade from these
set ::clock_tree_built 1
set tnr_mode func
read_sdc $::env(SDC)

proc worst {label args} {
  set paths [sta::find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts [format "%-36s none" $label]
    return
  }
  set path [lindex $paths 0]
  puts [format "%-36s %8.3f  %s" $label [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}

source [file join [file dirname [info script]] path_classes.tcl]
foreach {label options} [path_classes] {
  worst $label {*}$options
}
