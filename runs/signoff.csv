name,figure,value
vbw_slice,bench_l2w_beats_per_kcycle,1000
vbw_slice,bench_miss_workload_fills_per_ktile,72
vbw_slice,bench_miss_workload_tiles_per_kcycle,669
vbw_slice,bench_overdraw_tiles_per_kcycle,1000
vbw_slice,bench_raw_cycles_per_tile,29
vbw_slice,bench_tiles_per_kcycle,1000
vbw_slice,cell_area_um2,9960.02
vbw_slice,core_area_um2,34637.4
vbw_slice,die_area_um2,36268.5
vbw_slice,excepted_endpoints,0
vbw_slice,exceptions,2
vbw_slice,hold_slack_ns,0.001618
vbw_slice,period_ns,0.943
vbw_slice,power_mw,54.3061
vbw_slice,setup_slack_ns,0.003407
vbw_slice,synth_cells,69278
vbw_slice,timed_endpoints,45452
vbw_slice,wire_length_um,695114
