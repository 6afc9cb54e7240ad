name,figure,value
atc_slice,bench_cycles,8019
atc_slice,bench_hit_latency_cycles,9
atc_slice,bench_inval_after_completion_cycles,5
atc_slice,bench_inval_done_cycles,477
atc_slice,bench_inval_full_traffic_done_cycles,522
atc_slice,bench_lookups_per_cycle,2
atc_slice,bench_steady_end_ns,5591
atc_slice,bench_steady_start_ns,2591
atc_slice,bench_walk_window_lookups_per_cycle,1.651
atc_slice,cell_area_um2,4612.7
atc_slice,core_area_um2,16071.6
atc_slice,die_area_um2,16351.1
atc_slice,excepted_endpoints,0
atc_slice,exceptions,2
atc_slice,hold_slack_ns,0.006745
atc_slice,period_ns,1
atc_slice,power_mw,56.7409
atc_slice,setup_slack_ns,0.01583
atc_slice,synth_cells,30518
atc_slice,timed_endpoints,21952
atc_slice,wire_length_um,257101
hazel_atc,bench_cycles,8019
hazel_atc,bench_hit_latency_cycles,9
hazel_atc,bench_inval_after_completion_cycles,5
hazel_atc,bench_inval_done_cycles,477
hazel_atc,bench_inval_full_traffic_done_cycles,522
hazel_atc,bench_lookups_per_cycle,2
hazel_atc,bench_steady_end_ns,5591
hazel_atc,bench_steady_start_ns,2591
hazel_atc,bench_walk_window_lookups_per_cycle,1.651
hazel_atc,cell_area_um2,8256.61
hazel_atc,core_area_um2,85765.9
hazel_atc,die_area_um2,87071.3
hazel_atc,die_aspect_ratio,1.6
hazel_atc,excepted_endpoints,252
hazel_atc,exceptions,20
hazel_atc,hold_slack_ns,0.002614
hazel_atc,max_delays_ns,1
hazel_atc,period_ns,1
hazel_atc,power_mw,239.643
hazel_atc,setup_slack_ns,0.010337
hazel_atc,synth_cells,38600
hazel_atc,timed_endpoints,41598
hazel_atc,wire_length_um,464326
hazel_atc_rev2,bench_cycles,8019
hazel_atc_rev2,bench_hit_latency_cycles,9
hazel_atc_rev2,bench_inval_after_completion_cycles,5
hazel_atc_rev2,bench_inval_done_cycles,477
hazel_atc_rev2,bench_inval_full_traffic_done_cycles,522
hazel_atc_rev2,bench_lookups_per_cycle,2
hazel_atc_rev2,bench_steady_end_ns,5591
hazel_atc_rev2,bench_steady_start_ns,2591
hazel_atc_rev2,bench_walk_window_lookups_per_cycle,1.651
hazel_atc_rev2,cell_area_um2,8395.95
hazel_atc_rev2,core_area_um2,85765.9
hazel_atc_rev2,die_area_um2,87071.3
hazel_atc_rev2,die_aspect_ratio,1.6
hazel_atc_rev2,excepted_endpoints,252
hazel_atc_rev2,exceptions,20
hazel_atc_rev2,hold_slack_ns,0.002093
hazel_atc_rev2,max_delays_ns,1
hazel_atc_rev2,period_ns,1
hazel_atc_rev2,power_mw,242.889
hazel_atc_rev2,setup_slack_ns,0.010004
hazel_atc_rev2,synth_cells,39626
hazel_atc_rev2,timed_endpoints,41988
hazel_atc_rev2,wire_length_um,511631
