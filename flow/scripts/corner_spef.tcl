# After the final extraction: the final SPEF of each corner, and the layout timed with them

if {[info commands read_corner_spefs] eq ""} {
  error "the corner SPEFs need the corner RC setting: LAYER_PARASITICS_FILE must be corner_rc.tcl"
}
read_corner_spefs $::env(RESULTS_DIR)/6_final.spef $::env(RESULTS_DIR)/6_final

# Setup at slow, hold at fast
set report $::env(REPORTS_DIR)/6_finish_corners.rpt
set report_file [open $report w]
puts $report_file "Final timing with the corner SPEFs: setup at slow, hold at fast"
close $report_file
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 3 >> $report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
