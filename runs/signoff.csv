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
cullera_pb,cell_area_um2,15777.5
cullera_pb,core_area_um2,68438.8
cullera_pb,die_area_um2,70779
cullera_pb,synth_cells,82089
cullera_pb,wire_length_um,0
