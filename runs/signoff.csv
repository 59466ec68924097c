name,figure,value
penpont_mkr,bench_frame_cycles,256
penpont_mkr,bench_trigger_latency_cycles,295
penpont_mkr,cell_area_um2,9541.4
penpont_mkr,core_area_um2,22737.8
penpont_mkr,die_area_um2,24361.4
penpont_mkr,excepted_endpoints,3124
penpont_mkr,exceptions,80
penpont_mkr,hold_slack_ns,0.006369
penpont_mkr,max_delays_ns,15.791
penpont_mkr,period_ns,0.941
penpont_mkr,power_mw,61.8959
penpont_mkr,setup_slack_ns,0.018503
penpont_mkr,synth_cells,62162
penpont_mkr,timed_endpoints,43740
penpont_mkr,wire_length_um,325822
penpont_mkr-edge,bench_frame_cycles,256
penpont_mkr-edge,bench_trigger_latency_cycles,295
penpont_mkr-edge,cell_area_um2,9618.54
penpont_mkr-edge,core_area_um2,22737.8
penpont_mkr-edge,die_area_um2,24361.4
penpont_mkr-edge,excepted_endpoints,3144
penpont_mkr-edge,exceptions,80
penpont_mkr-edge,hold_slack_ns,0.006127
penpont_mkr-edge,max_delays_ns,15.791
penpont_mkr-edge,period_ns,0.941
penpont_mkr-edge,power_mw,61.9139
penpont_mkr-edge,setup_slack_ns,0.019496
penpont_mkr-edge,synth_cells,62120
penpont_mkr-edge,timed_endpoints,43784
penpont_mkr-edge,wire_length_um,331182
penpont_mkr_1200,bench_frame_cycles,255.9
penpont_mkr_1200,bench_trigger_latency_cycles,295
penpont_mkr_1200,cell_area_um2,9514.18
penpont_mkr_1200,core_area_um2,22737.8
penpont_mkr_1200,die_area_um2,24361.4
penpont_mkr_1200,die_aspect,1.5
penpont_mkr_1200,excepted_endpoints,3144
penpont_mkr_1200,exceptions,80
penpont_mkr_1200,hold_slack_ns,0.006784
penpont_mkr_1200,max_delays_ns,15.6833
penpont_mkr_1200,period_ns,0.8333
penpont_mkr_1200,power_mw,63.9372
penpont_mkr_1200,setup_slack_ns,0.013753
penpont_mkr_1200,synth_cells,62072
penpont_mkr_1200,timed_endpoints,43828
penpont_mkr_1200,wire_length_um,328974
penpont_mkr_wide,bench_frame_cycles,256
penpont_mkr_wide,bench_trigger_latency_cycles,295
penpont_mkr_wide,cell_area_um2,9565.35
penpont_mkr_wide,core_area_um2,22979.4
penpont_mkr_wide,die_area_um2,24869
penpont_mkr_wide,die_aspect,2
penpont_mkr_wide,excepted_endpoints,3144
penpont_mkr_wide,exceptions,80
penpont_mkr_wide,hold_slack_ns,0.007038
penpont_mkr_wide,max_delays_ns,15.791
penpont_mkr_wide,period_ns,0.941
penpont_mkr_wide,power_mw,61.8408
penpont_mkr_wide,setup_slack_ns,0.021905
penpont_mkr_wide,synth_cells,62120
penpont_mkr_wide,timed_endpoints,43828
penpont_mkr_wide,wire_length_um,314622
penpont_mkr_wide_fix,bench_frame_cycles,256
penpont_mkr_wide_fix,bench_trigger_latency_cycles,295
penpont_mkr_wide_fix,cell_area_um2,9345.56
penpont_mkr_wide_fix,core_area_um2,22979.4
penpont_mkr_wide_fix,die_area_um2,24869
penpont_mkr_wide_fix,die_aspect,2
penpont_mkr_wide_fix,excepted_endpoints,3144
penpont_mkr_wide_fix,exceptions,80
penpont_mkr_wide_fix,hold_slack_ns,0.0062
penpont_mkr_wide_fix,max_delays_ns,15.791
penpont_mkr_wide_fix,period_ns,0.941
penpont_mkr_wide_fix,power_mw,61.802
penpont_mkr_wide_fix,setup_slack_ns,0.019654
penpont_mkr_wide_fix,synth_cells,61750
penpont_mkr_wide_fix,timed_endpoints,43844
penpont_mkr_wide_fix,wire_length_um,305881
penpont_mkr_wide_join,bench_frame_cycles,256
penpont_mkr_wide_join,bench_trigger_latency_cycles,295
penpont_mkr_wide_join,cell_area_um2,9648.42
penpont_mkr_wide_join,core_area_um2,22979.4
penpont_mkr_wide_join,die_area_um2,24869
penpont_mkr_wide_join,die_aspect,2
penpont_mkr_wide_join,excepted_endpoints,3144
penpont_mkr_wide_join,exceptions,80
penpont_mkr_wide_join,hold_slack_ns,0.005367
penpont_mkr_wide_join,max_delays_ns,15.791
penpont_mkr_wide_join,period_ns,0.941
penpont_mkr_wide_join,power_mw,61.9062
penpont_mkr_wide_join,setup_slack_ns,0.008604
penpont_mkr_wide_join,synth_cells,62866
penpont_mkr_wide_join,timed_endpoints,44304
penpont_mkr_wide_join,wire_length_um,315288
penpont_mkr_wide_tag,bench_frame_cycles,256
penpont_mkr_wide_tag,bench_trigger_latency_cycles,295
penpont_mkr_wide_tag,cell_area_um2,9636.84
penpont_mkr_wide_tag,core_area_um2,22979.4
penpont_mkr_wide_tag,die_area_um2,24869
penpont_mkr_wide_tag,die_aspect,2
penpont_mkr_wide_tag,excepted_endpoints,3144
penpont_mkr_wide_tag,exceptions,80
penpont_mkr_wide_tag,hold_slack_ns,0.001182
penpont_mkr_wide_tag,max_delays_ns,15.791
penpont_mkr_wide_tag,period_ns,0.941
penpont_mkr_wide_tag,power_mw,61.9307
penpont_mkr_wide_tag,setup_slack_ns,0.022359
penpont_mkr_wide_tag,synth_cells,62766
penpont_mkr_wide_tag,timed_endpoints,44304
penpont_mkr_wide_tag,wire_length_um,317946
