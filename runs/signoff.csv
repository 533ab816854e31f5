name,figure,value
pfu_log,bench_entries_per_cycle,0.5
pfu_log,bench_records_per_cycle,4
pfu_log,cell_area_um2,747.487
pfu_log,core_area_um2,7005.4
pfu_log,die_area_um2,7371.65
pfu_log,excepted_endpoints,0
pfu_log,exceptions,4
pfu_log,hold_slack_ns,0.007194
pfu_log,period_ns,1
pfu_log,power_mw,31.6307
pfu_log,setup_slack_ns,0.013386
pfu_log,synth_cells,3960
pfu_log,timed_endpoints,5266
pfu_log,wire_length_um,58784.3
pfu_slice,bench_entries_per_cycle,0.5
pfu_slice,bench_records_per_cycle,4
pfu_slice,cell_area_um2,3652.46
pfu_slice,core_area_um2,9706.2
pfu_slice,die_area_um2,10136.6
pfu_slice,excepted_endpoints,0
pfu_slice,exceptions,4
pfu_slice,hold_slack_ns,0.005817
pfu_slice,period_ns,1
pfu_slice,power_mw,49.542
pfu_slice,setup_slack_ns,0.020339
pfu_slice,synth_cells,14484
pfu_slice,timed_endpoints,28400
pfu_slice,wire_length_um,176324
pfu_top,bench_entries_per_cycle,0.5
pfu_top,bench_records_per_cycle,4
pfu_top,cell_area_um2,1293.13
pfu_top,core_area_um2,103023
pfu_top,die_area_um2,104499
pfu_top,excepted_endpoints,341
pfu_top,exceptions,18
pfu_top,hold_slack_ns,0.008103
pfu_top,max_delays_ns,5
pfu_top,period_ns,1
pfu_top,power_mw,233.879
pfu_top,setup_slack_ns,0.03984
pfu_top,synth_cells,5393
pfu_top,timed_endpoints,10619
pfu_top,wire_length_um,152082
