# Classes of paths of tnr, each a name and the options of find_timing_paths that select it

# Called once the design and constraints are read
proc path_classes {} {
  list \
    "blend luma product" [list -to [get_pins -hier u_blend.luma_product_q*/D]] \
    "blend chroma product" [list -to [get_pins -hier u_blend.chroma_product_q*/D]] \
    "noise block sum" [list -to [get_pins -hier u_noise.block_sum_q*/D]] \
    "curve lookup into luma factor" [list -to [get_pins -hier u_blend.luma_factor_q*/D]] \
    "window bank read data" [list -to [get_pins -hier u_wcache.bank_read_data*/D]] \
    "prefetch read data" [list -to [get_pins -hier u_fill.beat_q*/D]] \
    "histogram read data" [list -to [get_pins -hier u_noise.read_word_q*/D]] \
    "register crossing into read data" [list -from [get_clocks cfg_clk] -to [get_pins -hier u_regs.read_data_q*/D]] \
    "clk paths into read data" [list -from [get_clocks clk] -to [get_pins -hier u_regs.read_data_q*/D]] \
    "macro inputs" [list -to [get_pins -hier *u_macro/*]] \
    "link and store outputs" [list -to [get_ports {vid_out_* vid_in_ready mv_in_ready fs_req_*}]] \
    "link and store inputs" [list -from [get_ports {vid_in_* mv_in_* vid_out_ready fs_req_ready fs_rsp_*}]]
}
