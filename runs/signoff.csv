name,figure,value
tnr,bench_cycles,259427
tnr,bench_latency_cycles,20
tnr,bench_pixels_per_cycle,1
tnr,cell_area_um2,530140
tnr,core_area_um2,2.17082e+06
tnr,die_area_um2,2.64696e+06
tnr,excepted_endpoints,12602
tnr,exceptions,12
tnr,hold_slack_ns,0.10521
tnr,max_delays_ns,7
tnr,period_ns,7
tnr,power_mw,63.4197
tnr,setup_slack_ns,0.69576
tnr,synth_cells,19650
tnr,timed_endpoints,25518
tnr,wire_length_um,1.97996e+06
tnr_b,bench_cycles,259427
tnr_b,bench_latency_cycles,20
tnr_b,bench_pixels_per_cycle,1
tnr_b,cell_area_um2,530140
tnr_b,core_area_um2,2.17082e+06
tnr_b,die_area_um2,2.64696e+06
tnr_b,excepted_endpoints,12606
tnr_b,exceptions,12
tnr_b,hold_slack_ns,0.105952
tnr_b,max_delays_ns,7
tnr_b,period_ns,7
tnr_b,power_mw,63.4291
tnr_b,setup_slack_ns,0.535728
tnr_b,synth_cells,19809
tnr_b,timed_endpoints,25520
tnr_b,wire_length_um,1.98583e+06
tnr_c,bench_cycles,259433
tnr_c,bench_latency_cycles,20
tnr_c,bench_pixels_per_cycle,1
tnr_c,cell_area_um2,530140
tnr_c,core_area_um2,2.17082e+06
tnr_c,die_area_um2,2.64696e+06
tnr_c,excepted_endpoints,12610
tnr_c,exceptions,12
tnr_c,hold_slack_ns,0.105952
tnr_c,max_delays_ns,7
tnr_c,period_ns,7
tnr_c,power_mw,63.4275
tnr_c,setup_slack_ns,0.536036
tnr_c,synth_cells,19720
tnr_c,timed_endpoints,25522
tnr_c,wire_length_um,1.9858e+06
tnr_compact,bench_cycles,259427
tnr_compact,bench_latency_cycles,20
tnr_compact,bench_pixels_per_cycle,1
tnr_compact,cell_area_um2,529783
tnr_compact,core_area_um2,1.8183e+06
tnr_compact,die_area_um2,2.24478e+06
tnr_compact,excepted_endpoints,12584
tnr_compact,exceptions,12
tnr_compact,hold_slack_ns,0.05981
tnr_compact,max_delays_ns,7
tnr_compact,period_ns,7
tnr_compact,power_mw,62.9273
tnr_compact,setup_slack_ns,0.501317
tnr_compact,synth_cells,19779
tnr_compact,timed_endpoints,25476
tnr_compact,wire_length_um,1.97331e+06
tnr_fast,bench_cycles,261151
tnr_fast,bench_latency_cycles,20
tnr_fast,bench_pixels_per_cycle,1
tnr_fast,cell_area_um2,532345
tnr_fast,core_area_um2,2.17082e+06
tnr_fast,die_area_um2,2.64696e+06
tnr_fast,excepted_endpoints,12608
tnr_fast,exceptions,12
tnr_fast,hold_slack_ns,0.076047
tnr_fast,max_delays_ns,6
tnr_fast,period_ns,6
tnr_fast,power_mw,74.1667
tnr_fast,setup_slack_ns,0.333313
tnr_fast,synth_cells,19675
tnr_fast,timed_endpoints,25524
tnr_fast,wire_length_um,1.93776e+06
tnr_lp,bench_cycles,259427
tnr_lp,bench_latency_cycles,20
tnr_lp,bench_pixels_per_cycle,1
tnr_lp,cell_area_um2,537503
tnr_lp,core_area_um2,2.17082e+06
tnr_lp,die_area_um2,2.64696e+06
tnr_lp,excepted_endpoints,12624
tnr_lp,exceptions,12
tnr_lp,hold_slack_ns,0.117522
tnr_lp,max_delays_ns,7
tnr_lp,period_ns,7
tnr_lp,power_mw,44.3779
tnr_lp,setup_slack_ns,0.662552
tnr_lp,synth_cells,19999
tnr_lp,timed_endpoints,25572
tnr_lp,wire_length_um,1.99552e+06
tnr_wide,bench_cycles,259619
tnr_wide,bench_latency_cycles,20
tnr_wide,bench_pixels_per_cycle,1
tnr_wide,cell_area_um2,533501
tnr_wide,core_area_um2,2.55996e+06
tnr_wide,die_area_um2,3.02702e+06
tnr_wide,excepted_endpoints,12624
tnr_wide,exceptions,12
tnr_wide,hold_slack_ns,0.107726
tnr_wide,max_delays_ns,7
tnr_wide,period_ns,7
tnr_wide,power_mw,71.2079
tnr_wide,setup_slack_ns,0.288687
tnr_wide,synth_cells,20150
tnr_wide,timed_endpoints,25654
tnr_wide,wire_length_um,1.96381e+06
