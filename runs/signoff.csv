name,figure,value
mpt_slice,bench_accesses_per_slot,4
mpt_slice,bench_workload_end_ns,4252.05
mpt_slice,bench_workload_start_ns,920.049
mpt_slice,cell_area_um2,1557.67
mpt_slice,core_area_um2,13364.8
mpt_slice,die_area_um2,13745.5
mpt_slice,excepted_endpoints,0
mpt_slice,exceptions,2
mpt_slice,hold_slack_ns,0.006276
mpt_slice,period_ns,0.833
mpt_slice,power_mw,39.5115
mpt_slice,setup_slack_ns,0.028512
mpt_slice,synth_cells,8966
mpt_slice,timed_endpoints,8212
mpt_slice,wire_length_um,119425
