# Timing constraints of tnr, for the flow and for the sign-off modes func and shift

# Mode
# Sign-off sets tnr_mode to func or shift. The flow leaves it unset and times the functional
# periods with scan_en and test_mode free, so that repair sees shift and capture paths too.
if {[info exists ::tnr_mode]} {
  set mode $::tnr_mode
} else {
  set mode flow
}

# Grade
# The 143 MHz grade is the default. The fast grade (TNR_GRADE=fast) runs clk at 166.7 MHz,
# and its port budgets keep the shares of the period that the 143 MHz grade leaves the chip.
if {[info exists ::env(TNR_GRADE)] && $::env(TNR_GRADE) eq "fast"} {
  set functional_period 6.0
  set link_input_budget 2.75
  set link_output_budget 3.0
  set store_budget 3.25
} else {
  set functional_period 7.0
  set link_input_budget 3.2
  set link_output_budget 3.5
  set store_budget 3.8
}

# Clocks
if {$mode eq "shift"} {
  set clk_period 40.0
  set cfg_clk_period 40.0
} else {
  set clk_period $functional_period
  set cfg_clk_period 37.037
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]
set_clock_uncertainty -setup 1.0 [get_clocks cfg_clk]
set_clock_uncertainty -hold 1.0 [get_clocks cfg_clk]

# Test inputs
if {$mode eq "func"} {
  # Scan shifting is off in functional mode.
  set_case_analysis 0 [get_ports scan_en]
  # The reset bypass is off in functional mode, so the synchronized resets reach the registers.
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
  # While shifting, every scan flop takes its scan input.
  set_case_analysis 1 [get_ports scan_en]
  # While shifting, the resets bypass their synchronizers so that the tester controls them.
  set_case_analysis 1 [get_ports test_mode]
}

# Drive and load at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Design rules
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set cfg_clk_edge [at_mean_arrival cfg_clk]

# Pixel and vector input links, west
set link_inputs [get_ports {vid_in_valid vid_in_first vid_in_data* mv_in_valid mv_in_first mv_in_data*}]
set_input_delay {*}$clk_edge -max $link_input_budget $link_inputs
set_input_delay {*}$clk_edge -min 0.0 $link_inputs
set link_readies [get_ports {vid_in_ready mv_in_ready}]
set_output_delay {*}$clk_edge -max $link_output_budget $link_readies
set_output_delay {*}$clk_edge -min 0.0 $link_readies

# Pixel output link, east
set pixel_outputs [get_ports {vid_out_valid vid_out_first vid_out_parity vid_out_data*}]
set_output_delay {*}$clk_edge -max $link_output_budget $pixel_outputs
set_output_delay {*}$clk_edge -min 0.0 $pixel_outputs
set_input_delay {*}$clk_edge -max $link_input_budget [get_ports vid_out_ready]
set_input_delay {*}$clk_edge -min 0.0 [get_ports vid_out_ready]

# Frame-store port, north
set store_inputs [get_ports {fs_req_ready fs_rsp_valid fs_rsp_data*}]
set_input_delay {*}$clk_edge -max $store_budget $store_inputs
set_input_delay {*}$clk_edge -min 0.0 $store_inputs
set store_outputs [get_ports {fs_req_valid fs_req_addr*}]
set_output_delay {*}$clk_edge -max $store_budget $store_outputs
set_output_delay {*}$clk_edge -min 0.0 $store_outputs

# Register port, south, on cfg_clk
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$cfg_clk_edge -max 15.0 $register_inputs
set_input_delay {*}$cfg_clk_edge -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$cfg_clk_edge -max 15.0 $register_outputs
set_output_delay {*}$cfg_clk_edge -min 0.0 $register_outputs

# Scan chains
# The last chain holds the cfg_clk registers and the others the clk registers. Each scan
# port gets a fifth of its chain's period at the tester.
set chain_count [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain == $chain_count - 1} {
    set chain_edge $cfg_clk_edge
    set chain_budget [expr {0.2 * $cfg_clk_period}]
  } else {
    set chain_edge $clk_edge
    set chain_budget [expr {0.2 * $clk_period}]
  }
  set_input_delay {*}$chain_edge -max $chain_budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_edge -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_edge -max $chain_budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_edge -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Bound on crossings and asynchronous inputs
# One functional clk period in every mode, the specification's longest maximum delay.
set crossing_bound $functional_period

# Test inputs while the flow runs
# Sign-off holds scan_en and test_mode by case analysis. The flow times them on clk, as
# the scan ports, so that repair builds their trees.
if {$mode eq "flow"} {
  set test_inputs [get_ports {scan_en test_mode}]
  set_input_delay {*}$clk_edge -max [expr {0.2 * $clk_period}] $test_inputs
  set_input_delay {*}$clk_edge -min 0.0 $test_inputs
  # The test inputs are static while cfg_clk runs, so their paths into cfg_clk registers
  # are bounded by one clk period instead of the edges of two unrelated clocks.
  set_max_delay $crossing_bound -ignore_clock_latency -from $test_inputs -to [get_clocks cfg_clk]
  # Static test inputs have no hold requirement against cfg_clk.
  set_false_path -hold -from $test_inputs -to [get_clocks cfg_clk]
}

# Asynchronous resets
# rst_n and cfg_rst_n are asserted at any time and released into two-stage reset
# synchronizers (in test mode straight to the registers). One clk period bounds the
# release so that it lands in one cycle at the first stage.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# The resets have no hold or removal requirement at the pin, because the synchronizers
# take the release.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Register port crossings
# Synthesis keeps the units as modules and names their registers u_regs/name, while the
# flat layout names them u_regs.name.
if {[info exists ::tnr_unit_separator]} {
  set unit $::tnr_unit_separator
} else {
  set unit .
}

# Synchronizer first stages of the handshake, the request into clk and the acknowledge
# into cfg_clk. Each is bounded by one clk period so that a toggle settles within a cycle.
set sync_inputs [get_pins "u_regs${unit}*_sync.stage1_q*/D"]
set_max_delay $crossing_bound -ignore_clock_latency -to $sync_inputs
# The first stage resolves metastability, so there is no hold requirement.
set_false_path -hold -to $sync_inputs

# Address, write flag and write data are held on the cfg_clk side while the request is up,
# and the clk side samples them only after the synchronized request. One clk period
# bounds their skew against the request.
set held_request [get_cells "u_regs${unit}cfg_write_q* u_regs${unit}cfg_address_q* u_regs${unit}cfg_write_data_q*"]
set_max_delay $crossing_bound -ignore_clock_latency -from $held_request -to [get_clocks clk]
# Held values are stable when sampled, so there is no hold requirement.
set_false_path -hold -from $held_request -to [get_clocks clk]

# Read data is held on the clk side while the acknowledge is up, and the cfg_clk side
# samples it only after the synchronized acknowledge. One clk period bounds its skew.
set held_read_data [get_cells "u_regs${unit}read_data_q*"]
set_max_delay $crossing_bound -ignore_clock_latency -from $held_read_data -to [get_clocks cfg_clk]
# Held values are stable when sampled, so there is no hold requirement.
set_false_path -hold -from $held_read_data -to [get_clocks cfg_clk]
