name,figure,value
tlb_cluster,bench_hit_latency_cycles,3
tlb_cluster,bench_lookups_per_cycle,8
tlb_cluster,bench_wake_latency_cycles,5
tlb_cluster,cell_area_um2,7144.71
tlb_cluster,core_area_um2,243127
tlb_cluster,die_area_um2,245773
tlb_cluster,excepted_endpoints,4674
tlb_cluster,exceptions,13
tlb_cluster,hold_slack_ns,0.02284
tlb_cluster,max_delays_ns,1.25
tlb_cluster,period_ns,1.25
tlb_cluster,power_mw,424.047
tlb_cluster,setup_slack_ns,0.026717
tlb_cluster,synth_cells,18648
tlb_cluster,timed_endpoints,27262
tlb_cluster,wire_length_um,1.01679e+06
tlb_cluster_b0,b0_changed_cells,1535
tlb_cluster_b0,bench_hit_latency_cycles,3
tlb_cluster_b0,bench_lookups_per_cycle,8
tlb_cluster_b0,bench_wake_latency_cycles,5
tlb_cluster_b0,cell_area_um2,7097.85
tlb_cluster_b0,core_area_um2,243127
tlb_cluster_b0,die_area_um2,245773
tlb_cluster_b0,excepted_endpoints,4674
tlb_cluster_b0,exceptions,13
tlb_cluster_b0,hold_slack_ns,0.014731
tlb_cluster_b0,max_delays_ns,1.25
tlb_cluster_b0,period_ns,1.25
tlb_cluster_b0,power_mw,424.109
tlb_cluster_b0,setup_slack_ns,0.020036
tlb_cluster_b0,synth_cells,54205
tlb_cluster_b0,timed_endpoints,27262
tlb_cluster_b0,wire_length_um,1.00143e+06
tlb_slice,bench_hit_latency_cycles,3
tlb_slice,bench_lookups_per_cycle,8
tlb_slice,bench_wake_latency_cycles,5
tlb_slice,cell_area_um2,6285.98
tlb_slice,core_area_um2,18466
tlb_slice,die_area_um2,19706.1
tlb_slice,excepted_endpoints,0
tlb_slice,exceptions,1
tlb_slice,hold_slack_ns,0.009774
tlb_slice,period_ns,1.25
tlb_slice,power_mw,52.3856
tlb_slice,setup_slack_ns,0.010279
tlb_slice,synth_cells,29444
tlb_slice,timed_endpoints,39554
tlb_slice,wire_length_um,284703
tlb_slice_b0,b0_changed_cells,95
tlb_slice_b0,bench_hit_latency_cycles,3
tlb_slice_b0,bench_lookups_per_cycle,8
tlb_slice_b0,bench_wake_latency_cycles,5
tlb_slice_b0,cell_area_um2,6293.78
tlb_slice_b0,core_area_um2,18466
tlb_slice_b0,die_area_um2,19706.1
tlb_slice_b0,excepted_endpoints,0
tlb_slice_b0,exceptions,1
tlb_slice_b0,hold_slack_ns,0.00474
tlb_slice_b0,period_ns,1.25
tlb_slice_b0,power_mw,52.3929
tlb_slice_b0,setup_slack_ns,0.005444
tlb_slice_b0,synth_cells,38121
tlb_slice_b0,timed_endpoints,39554
tlb_slice_b0,wire_length_um,284460
