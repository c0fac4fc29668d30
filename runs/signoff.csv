name,figure,value
tlb_slice,bench_hit_latency_cycles,3
tlb_slice,bench_lookups_per_cycle,8
tlb_slice,bench_wake_latency_cycles,5
tlb_slice,cell_area_um2,6286.76
tlb_slice,core_area_um2,18466
tlb_slice,die_area_um2,19706.1
tlb_slice,excepted_endpoints,0
tlb_slice,exceptions,1
tlb_slice,hold_slack_ns,-0.009151
tlb_slice,period_ns,1.25
tlb_slice,power_mw,52.3888
tlb_slice,setup_slack_ns,0.010834
tlb_slice,synth_cells,29444
tlb_slice,timed_endpoints,39554
tlb_slice,wire_length_um,285309
