name,figure,value
cce_seq,bench_gc_to_load_cycles,13
cce_seq,bench_idle_from_ns,227.1
cce_seq,bench_idle_to_ns,2894.1
cce_seq,bench_load_bytes_per_cycle,64
cce_seq,bench_share_cycles,1094
cce_seq,bench_store_bytes_per_cycle,64
cce_seq,bench_workload_from_ns,1566
cce_seq,bench_workload_to_ns,3386.6
cce_seq,cell_area_um2,6621.38
cce_seq,core_area_um2,12207.6
cce_seq,die_area_um2,12904.9
cce_seq,excepted_endpoints,0
cce_seq,exceptions,1
cce_seq,hold_slack_ns,0.009166
cce_seq,period_ns,0.889
cce_seq,power_mw,25.8894
cce_seq,setup_slack_ns,0.001715
cce_seq,synth_cells,38746
cce_seq,timed_endpoints,45863
cce_seq,wire_length_um,350794
cce_slice,bench_gc_to_load_cycles,13
cce_slice,bench_idle_from_ns,227.1
cce_slice,bench_idle_to_ns,2894.1
cce_slice,bench_load_bytes_per_cycle,64
cce_slice,bench_share_cycles,1094
cce_slice,bench_store_bytes_per_cycle,64
cce_slice,bench_workload_from_ns,1566
cce_slice,bench_workload_to_ns,3386.6
cce_slice,cell_area_um2,2527.95
cce_slice,core_area_um2,6225.25
cce_slice,die_area_um2,6721.44
cce_slice,excepted_endpoints,0
cce_slice,exceptions,1
cce_slice,hold_slack_ns,0.004846
cce_slice,period_ns,0.889
cce_slice,power_mw,31.963
cce_slice,setup_slack_ns,0.016802
cce_slice,synth_cells,10515
cce_slice,timed_endpoints,23405
cce_slice,wire_length_um,140510
volery_cce,bench_gc_to_load_cycles,13
volery_cce,bench_idle_from_ns,227.1
volery_cce,bench_idle_to_ns,2894.1
volery_cce,bench_load_bytes_per_cycle,64
volery_cce,bench_share_cycles,1094
volery_cce,bench_store_bytes_per_cycle,64
volery_cce,bench_workload_from_ns,1566
volery_cce,bench_workload_to_ns,3386.6
volery_cce,cell_area_um2,3239.81
volery_cce,core_area_um2,56222.7
volery_cce,die_area_um2,58113
volery_cce,excepted_endpoints,36
volery_cce,exceptions,8
volery_cce,hold_slack_ns,0.003157
volery_cce,max_delays_ns,0.889
volery_cce,period_ns,0.889
volery_cce,power_mw,165.993
volery_cce,setup_slack_ns,0
volery_cce,synth_cells,12879
volery_cce,timed_endpoints,30427
volery_cce,wire_length_um,256043
