name,figure,value
vbw_slice,bench_l2w_beats_per_kcycle,1000
vbw_slice,bench_miss_workload_fills_per_ktile,72
vbw_slice,bench_miss_workload_tiles_per_kcycle,669
vbw_slice,bench_overdraw_tiles_per_kcycle,1000
vbw_slice,bench_raw_cycles_per_tile,16
vbw_slice,bench_tiles_per_kcycle,1000
vbw_slice,cell_area_um2,10873.2
vbw_slice,core_area_um2,34637.4
vbw_slice,die_area_um2,36268.5
vbw_slice,excepted_endpoints,0
vbw_slice,exceptions,2
vbw_slice,hold_slack_ns,0.007426
vbw_slice,period_ns,0.943
vbw_slice,power_mw,54.9466
vbw_slice,setup_slack_ns,0.027993
vbw_slice,synth_cells,70448
vbw_slice,timed_endpoints,45824
vbw_slice,wire_length_um,714338
vbw_slice_eco,bench_l2w_beats_per_kcycle,1000
vbw_slice_eco,bench_miss_workload_fills_per_ktile,72
vbw_slice_eco,bench_miss_workload_tiles_per_kcycle,669
vbw_slice_eco,bench_overdraw_tiles_per_kcycle,1000
vbw_slice_eco,bench_raw_cycles_per_tile,16
vbw_slice_eco,bench_tiles_per_kcycle,1000
vbw_slice_eco,cell_area_um2,10883.4
vbw_slice_eco,core_area_um2,34637.4
vbw_slice_eco,die_area_um2,36268.5
vbw_slice_eco,excepted_endpoints,0
vbw_slice_eco,exceptions,2
vbw_slice_eco,hold_slack_ns,0.006013
vbw_slice_eco,period_ns,0.943
vbw_slice_eco,power_mw,54.4955
vbw_slice_eco,setup_slack_ns,0.006364
vbw_slice_eco,synth_cells,70448
vbw_slice_eco,timed_endpoints,45824
vbw_slice_eco,wire_length_um,714749
vbw_top,bench_l2w_beats_per_kcycle,1000
vbw_top,bench_miss_workload_fills_per_ktile,72
vbw_top,bench_miss_workload_tiles_per_kcycle,669
vbw_top,bench_overdraw_tiles_per_kcycle,1000
vbw_top,bench_raw_cycles_per_tile,16
vbw_top,bench_tiles_per_kcycle,1000
vbw_top,cell_area_um2,7398.46
vbw_top,core_area_um2,373432
vbw_top,die_area_um2,379244
vbw_top,excepted_endpoints,608
vbw_top,exceptions,28
vbw_top,hold_slack_ns,0.006044
vbw_top,max_delays_ns,35.329
vbw_top,period_ns,0.943
vbw_top,power_mw,451.81
vbw_top,setup_slack_ns,0.002421
vbw_top,synth_cells,29940
vbw_top,timed_endpoints,56108
vbw_top,wire_length_um,1.01053e+06
vbw_top_eco,bench_l2w_beats_per_kcycle,1000
vbw_top_eco,bench_miss_workload_fills_per_ktile,72
vbw_top_eco,bench_miss_workload_tiles_per_kcycle,669
vbw_top_eco,bench_overdraw_tiles_per_kcycle,1000
vbw_top_eco,bench_raw_cycles_per_tile,16
vbw_top_eco,bench_tiles_per_kcycle,1000
vbw_top_eco,cell_area_um2,7424.88
vbw_top_eco,core_area_um2,373432
vbw_top_eco,die_area_um2,379244
vbw_top_eco,excepted_endpoints,608
vbw_top_eco,exceptions,28
vbw_top_eco,hold_slack_ns,0.008016
vbw_top_eco,max_delays_ns,35.329
vbw_top_eco,period_ns,0.943
vbw_top_eco,power_mw,448.526
vbw_top_eco,setup_slack_ns,0.003006
vbw_top_eco,synth_cells,29940
vbw_top_eco,timed_endpoints,56108
vbw_top_eco,wire_length_um,1.01059e+06
