name,figure,value
ses_slice,bench_seal_cycles,279
ses_slice,bench_seal_wait_cycles,1630
ses_slice,bench_tags_per_cycle,3.268
ses_slice,bench_workload_end_ns,16383.4
ses_slice,bench_workload_start_ns,5475.4
ses_slice,cell_area_um2,8958
ses_slice,core_area_um2,20131.1
ses_slice,die_area_um2,20748.9
ses_slice,excepted_endpoints,1644
ses_slice,exceptions,14
ses_slice,hold_slack_ns,0.005037
ses_slice,max_delays_ns,0.16
ses_slice,period_ns,0.909
ses_slice,power_mw,55.208
ses_slice,setup_slack_ns,0.000203
ses_slice,synth_cells,42096
ses_slice,timed_endpoints,109760
ses_slice,wire_length_um,457647
