name,figure,value
pfu_log,bench_entries_per_cycle,0.5
pfu_log,bench_records_per_cycle,4
pfu_log,cell_area_um2,781.78
pfu_log,core_area_um2,7005.4
pfu_log,die_area_um2,7371.65
pfu_log,excepted_endpoints,0
pfu_log,exceptions,4
pfu_log,hold_slack_ns,0.004719
pfu_log,period_ns,1
pfu_log,power_mw,31.8659
pfu_log,setup_slack_ns,0.043224
pfu_log,synth_cells,3881
pfu_log,timed_endpoints,5262
pfu_log,wire_length_um,54171.6
