# Slow-corner timing of the placed layout in one sign-off mode, with placement wire estimates

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_def $::env(PLACED_DEF)

# The constraint file picks the mode from this variable
set tnr_mode $::env(TIMING_MODE)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay max -fields {fanout} -digits 3
