# Chip-side constraints around one tnr instance, for the check of its timing models

# Mode and grade
set mode $::tnr_mode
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
# The chip's clocks reach the block's clock ports with no latency of their own.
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
set_propagated_clock [all_clocks]

# Test inputs
if {$mode eq "func"} {
  # Scan shifting and the reset bypass are off in functional mode.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # While shifting, every scan flop takes its scan input and the resets bypass their synchronizers.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Drive and load at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
# The chip derates the block's delay arcs like its own cells and leaves timing checks
# underated, because the models' checks carry the block's derates already.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Chip registers at the block's mean clock arrival
# The port budgets count from the mean clock arrival at the block's registers, so the
# chip's registers on these paths are taken to be balanced to it.
set clk_arrival $::context_clk_arrival
set cfg_clk_arrival $::context_cfg_clk_arrival

# Pixel and vector links, west and east
set link_inputs [get_ports {vid_in_valid vid_in_first vid_in_data* mv_in_valid mv_in_first mv_in_data* vid_out_ready}]
set_input_delay -clock clk -max [expr {$clk_arrival + $link_input_budget}] $link_inputs
set_input_delay -clock clk -min $clk_arrival $link_inputs
set link_outputs [get_ports {vid_in_ready mv_in_ready vid_out_valid vid_out_first vid_out_parity vid_out_data*}]
set_output_delay -clock clk -max [expr {$link_output_budget - $clk_arrival}] $link_outputs
set_output_delay -clock clk -min [expr {-$clk_arrival}] $link_outputs

# Frame-store port, north
set store_inputs [get_ports {fs_req_ready fs_rsp_valid fs_rsp_data*}]
set_input_delay -clock clk -max [expr {$clk_arrival + $store_budget}] $store_inputs
set_input_delay -clock clk -min $clk_arrival $store_inputs
set store_outputs [get_ports {fs_req_valid fs_req_addr*}]
set_output_delay -clock clk -max [expr {$store_budget - $clk_arrival}] $store_outputs
set_output_delay -clock clk -min [expr {-$clk_arrival}] $store_outputs

# Register port, south
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay -clock cfg_clk -max [expr {$cfg_clk_arrival + 15.0}] $register_inputs
set_input_delay -clock cfg_clk -min $cfg_clk_arrival $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay -clock cfg_clk -max [expr {15.0 - $cfg_clk_arrival}] $register_outputs
set_output_delay -clock cfg_clk -min [expr {-$cfg_clk_arrival}] $register_outputs

# Scan chains
# The last chain holds the cfg_clk registers. Each scan port gets a fifth of its chain's period.
set chain_count [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain == $chain_count - 1} {
    set chain_clock cfg_clk
    set chain_arrival $cfg_clk_arrival
    set chain_budget [expr {0.2 * $cfg_clk_period}]
  } else {
    set chain_clock clk
    set chain_arrival $clk_arrival
    set chain_budget [expr {0.2 * $clk_period}]
  }
  set scan_input [get_ports "scan_in\[$chain\]"]
  set scan_output [get_ports "scan_out\[$chain\]"]
  set_input_delay -clock $chain_clock -max [expr {$chain_arrival + $chain_budget}] $scan_input
  set_input_delay -clock $chain_clock -min $chain_arrival $scan_input
  set_output_delay -clock $chain_clock -max [expr {$chain_budget - $chain_arrival}] $scan_output
  set_output_delay -clock $chain_clock -min [expr {-$chain_arrival}] $scan_output
}

# Resets
# The chip releases each reset from a register of the clock that the reset belongs to.
# The release is timed for recovery only, because the block's synchronizers take it.
set_input_delay -clock clk $clk_arrival [get_ports rst_n]
set_input_delay -clock cfg_clk $cfg_clk_arrival [get_ports cfg_rst_n]
# A release has no removal requirement at the pin.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
# In revision C rst_n also enters the cfg_clk side, through that side's synchronizer, which
# the block bounds itself. The chip times no crossing there.
set_false_path -from [get_ports rst_n] -to [get_clocks cfg_clk]
