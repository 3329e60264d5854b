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

worst "blend luma product" -to [get_pins -hier u_blend.luma_product_q*/D]
worst "blend chroma product" -to [get_pins -hier u_blend.chroma_product_q*/D]
worst "noise block sum" -to [get_pins -hier u_noise.block_sum_q*/D]
worst "curve lookup into luma factor" -to [get_pins -hier u_blend.luma_factor_q*/D]
worst "window bank read data" -to [get_pins -hier u_wcache.bank_read_data*/D]
worst "prefetch read data" -to [get_pins -hier u_fill.beat_q*/D]
worst "histogram read data" -to [get_pins -hier u_noise.read_word_q*/D]
worst "register crossing into read data" -from [get_clocks cfg_clk] -to [get_pins -hier u_regs.read_data_q*/D]
worst "clk paths into read data" -from [get_clocks clk] -to [get_pins -hier u_regs.read_data_q*/D]
worst "macro inputs" -to [get_pins -hier *u_macro/*]
worst "link and store outputs" -to [get_ports {vid_out_* vid_in_ready mv_in_ready fs_req_*}]
worst "link and store inputs" -from [get_ports {vid_in_* mv_in_* vid_out_ready fs_req_ready fs_rsp_*}]
