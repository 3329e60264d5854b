# Time from cfg_rst_n falling to the cleared request at the request synchronizer's first
# stage, on a routed netlist at the slow corner. The clear arcs of the flops are untimed
# by default and no constraint bounds this path, so it is reported unconstrained.

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design tnr
read_spef $::env(SPEF)

create_clock -name clk -period 7.0 [get_ports clk]
create_clock -name cfg_clk -period 37.037 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_input_delay 0 [get_ports cfg_rst_n]

set sta_preset_clear_arcs_enabled 1
set ends [get_pins -hierarchical *request_sync.stage1_q*/D]
if {[llength $ends] != 1} {
  puts "FAIL: [llength $ends] request synchronizer inputs found"
  exit 1
}
report_checks -from [get_ports cfg_rst_n] -to $ends -unconstrained -path_delay max -fields {slew cap}
