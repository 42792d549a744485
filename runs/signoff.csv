name,figure,value
vbw_slice,bench_l2w_beats_per_kcycle,1000
vbw_slice,bench_miss_workload_fills_per_ktile,71
vbw_slice,bench_miss_workload_tiles_per_kcycle,674
vbw_slice,bench_overdraw_tiles_per_kcycle,1000
vbw_slice,bench_raw_cycles_per_tile,16
vbw_slice,bench_tiles_per_kcycle,1000
vbw_slice,cell_area_um2,10005.4
vbw_slice,core_area_um2,34712.1
vbw_slice,die_area_um2,36345
vbw_slice,excepted_endpoints,0
vbw_slice,exceptions,2
vbw_slice,hold_slack_ns,-0.00709
vbw_slice,period_ns,0.943
vbw_slice,power_mw,54.492
vbw_slice,setup_slack_ns,-0.008049
vbw_slice,synth_cells,69725
vbw_slice,timed_endpoints,45784
vbw_slice,wire_length_um,695723
