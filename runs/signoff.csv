name,figure,value
cullera_pb,bench_cells_in_per_cycle,1
cullera_pb,bench_cells_out_per_cycle,1
cullera_pb,bench_cycles,6689
cullera_pb,bench_deep_queue_cells_in_per_cycle,1
cullera_pb,bench_deep_queue_cells_out_per_cycle,1
cullera_pb,bench_deep_queue_packets_mean,10.5
cullera_pb,bench_deep_queue_packets_min,10
cullera_pb,bench_deep_queue_rewrite_slots_lost_pct,0
cullera_pb,bench_deep_queue_rewrites_per_cycle,0.5
cullera_pb,bench_power_window_end_ns,3741.5
cullera_pb,bench_power_window_start_ns,1742
cullera_pb,bench_rewrite_latency_max,12
cullera_pb,bench_rewrite_slots_lost_pct,0
cullera_pb,bench_rewrites_per_cycle,0.5
cullera_pb,cell_area_um2,15426.1
cullera_pb,core_area_um2,68438.8
cullera_pb,die_area_um2,70779
cullera_pb,excepted_endpoints,614
cullera_pb,exceptions,11
cullera_pb,hold_slack_ns,-0.010434
cullera_pb,max_delays_ns,1
cullera_pb,period_ns,1
cullera_pb,power_mw,147.138
cullera_pb,setup_slack_ns,-0.073638
cullera_pb,synth_cells,85288
cullera_pb,timed_endpoints,84580
cullera_pb,wire_length_um,1.45229e+06
cullera_pb_eco,bench_cells_in_per_cycle,1
cullera_pb_eco,bench_cells_out_per_cycle,1
cullera_pb_eco,bench_cycles,6689
cullera_pb_eco,bench_deep_queue_cells_in_per_cycle,1
cullera_pb_eco,bench_deep_queue_cells_out_per_cycle,1
cullera_pb_eco,bench_deep_queue_packets_mean,10.5
cullera_pb_eco,bench_deep_queue_packets_min,10
cullera_pb_eco,bench_deep_queue_rewrite_slots_lost_pct,0
cullera_pb_eco,bench_deep_queue_rewrites_per_cycle,0.5
cullera_pb_eco,bench_power_window_end_ns,3741.5
cullera_pb_eco,bench_power_window_start_ns,1742
cullera_pb_eco,bench_rewrite_latency_max,12
cullera_pb_eco,bench_rewrite_slots_lost_pct,0
cullera_pb_eco,bench_rewrites_per_cycle,0.5
cullera_pb_eco,cell_area_um2,15504.6
cullera_pb_eco,core_area_um2,68438.8
cullera_pb_eco,die_area_um2,70779
cullera_pb_eco,eco_changed_pct,1.59694
cullera_pb_eco,excepted_endpoints,614
cullera_pb_eco,exceptions,11
cullera_pb_eco,hold_slack_ns,-0.009004
cullera_pb_eco,max_delays_ns,1
cullera_pb_eco,period_ns,1
cullera_pb_eco,power_mw,149.754
cullera_pb_eco,setup_slack_ns,-0.049509
cullera_pb_eco,synth_cells,85288
cullera_pb_eco,timed_endpoints,84580
cullera_pb_eco,wire_length_um,1.45648e+06
