name,figure,value
tmu_slice,bench_backlog_requests,20
tmu_slice,bench_corner_samples_per_cycle,4
tmu_slice,bench_hit_samples_per_cycle,4
tmu_slice,bench_latency_corner_cycles,23
tmu_slice,bench_latency_edge_cycles,23
tmu_slice,bench_latency_interior_cycles,23
tmu_slice,cell_area_um2,9137.94
tmu_slice,core_area_um2,13640.5
tmu_slice,die_area_um2,20777.1
tmu_slice,excepted_endpoints,6
tmu_slice,exceptions,7
tmu_slice,hold_slack_ns,0.008665
tmu_slice,max_delays_ns,0.714
tmu_slice,period_ns,0.714
tmu_slice,power_mw,50.874
tmu_slice,setup_slack_ns,0.02914
tmu_slice,synth_cells,50685
tmu_slice,timed_endpoints,40191
tmu_slice,wire_length_um,550744
tmu_top,bench_backlog_requests,20
tmu_top,bench_corner_samples_per_cycle,4
tmu_top,bench_hit_samples_per_cycle,4
tmu_top,bench_latency_corner_cycles,23
tmu_top,bench_latency_edge_cycles,23
tmu_top,bench_latency_interior_cycles,23
tmu_top,cell_area_um2,13383
tmu_top,core_area_um2,134489
tmu_top,die_area_um2,136158
tmu_top,excepted_endpoints,350
tmu_top,exceptions,17
tmu_top,hold_slack_ns,0.010963
tmu_top,max_delays_ns,14.642
tmu_top,period_ns,0.714
tmu_top,power_mw,253.672
tmu_top,setup_slack_ns,0.03452
tmu_top,synth_cells,64091
tmu_top,timed_endpoints,80974
tmu_top,wire_length_um,1.11507e+06
