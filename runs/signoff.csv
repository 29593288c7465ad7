name,figure,value
mpt_slice,bench_accesses_per_slot,4
mpt_slice,bench_read_latency_slots,9
mpt_slice,bench_workload_end_ns,4252.05
mpt_slice,bench_workload_start_ns,920.049
mpt_slice,cell_area_um2,1557.96
mpt_slice,core_area_um2,13364.8
mpt_slice,die_area_um2,13745.5
mpt_slice,excepted_endpoints,0
mpt_slice,exceptions,2
mpt_slice,hold_slack_ns,0.005904
mpt_slice,period_ns,0.833
mpt_slice,power_mw,40.6166
mpt_slice,setup_slack_ns,0.032582
mpt_slice,synth_cells,8966
mpt_slice,timed_endpoints,8212
mpt_slice,wire_length_um,119465
mpt_slice_eco,bench_accesses_per_slot,4
mpt_slice_eco,bench_read_latency_slots,9
mpt_slice_eco,bench_workload_end_ns,4252.05
mpt_slice_eco,bench_workload_start_ns,920.049
mpt_slice_eco,cell_area_um2,1557.96
mpt_slice_eco,core_area_um2,13364.8
mpt_slice_eco,die_area_um2,13745.5
mpt_slice_eco,excepted_endpoints,0
mpt_slice_eco,exceptions,2
mpt_slice_eco,hold_slack_ns,0.005904
mpt_slice_eco,period_ns,0.833
mpt_slice_eco,power_mw,40.6166
mpt_slice_eco,setup_slack_ns,0.032582
mpt_slice_eco,synth_cells,8966
mpt_slice_eco,timed_endpoints,8212
mpt_slice_eco,wire_length_um,119465
mpt_stash,bench_accesses_per_slot,4
mpt_stash,bench_read_latency_slots,9
mpt_stash,bench_workload_end_ns,4252.05
mpt_stash,bench_workload_start_ns,920.049
mpt_stash,cell_area_um2,6659.2
mpt_stash,core_area_um2,13635.2
mpt_stash,die_area_um2,14664.6
mpt_stash,excepted_endpoints,0
mpt_stash,exceptions,2
mpt_stash,hold_slack_ns,0.005471
mpt_stash,period_ns,1.666
mpt_stash,power_mw,8.72862
mpt_stash,setup_slack_ns,0.018749
mpt_stash,synth_cells,38899
mpt_stash,timed_endpoints,32436
mpt_stash,wire_length_um,604598
mpt_stash_eco,bench_accesses_per_slot,4
mpt_stash_eco,bench_read_latency_slots,9
mpt_stash_eco,bench_workload_end_ns,4252.05
mpt_stash_eco,bench_workload_start_ns,920.049
mpt_stash_eco,cell_area_um2,6910.72
mpt_stash_eco,core_area_um2,13635.2
mpt_stash_eco,die_area_um2,14664.6
mpt_stash_eco,excepted_endpoints,0
mpt_stash_eco,exceptions,2
mpt_stash_eco,hold_slack_ns,0.002099
mpt_stash_eco,period_ns,1.666
mpt_stash_eco,power_mw,9.40719
mpt_stash_eco,setup_slack_ns,0.014819
mpt_stash_eco,synth_cells,39907
mpt_stash_eco,timed_endpoints,32436
mpt_stash_eco,wire_length_um,651462
mpt_top,bench_accesses_per_slot,4
mpt_top,bench_read_latency_slots,9
mpt_top,bench_workload_end_ns,4252.05
mpt_top,bench_workload_start_ns,920.049
mpt_top,cell_area_um2,639.902
mpt_top,core_area_um2,135934
mpt_top,die_area_um2,137900
mpt_top,excepted_endpoints,0
mpt_top,exceptions,4
mpt_top,hold_slack_ns,0.008544
mpt_top,period_ns,0.833
mpt_top,power_mw,173.423
mpt_top,setup_slack_ns,0.068824
mpt_top,synth_cells,2353
mpt_top,timed_endpoints,9314
mpt_top,wire_length_um,78878.5
mpt_top_eco,bench_accesses_per_slot,4
mpt_top_eco,bench_read_latency_slots,9
mpt_top_eco,bench_workload_end_ns,4252.05
mpt_top_eco,bench_workload_start_ns,920.049
mpt_top_eco,cell_area_um2,639.902
mpt_top_eco,core_area_um2,135934
mpt_top_eco,die_area_um2,137900
mpt_top_eco,excepted_endpoints,0
mpt_top_eco,exceptions,4
mpt_top_eco,hold_slack_ns,0.008544
mpt_top_eco,period_ns,0.833
mpt_top_eco,power_mw,174.101
mpt_top_eco,setup_slack_ns,0.068824
mpt_top_eco,synth_cells,2353
mpt_top_eco,timed_endpoints,9314
mpt_top_eco,wire_length_um,78878.5
