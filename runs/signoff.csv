name,figure,value
nce_part,bench_perf_macs_per_channel,16
nce_part,bench_redundant_macs_per_channel,8
nce_part,cell_area_um2,346897
nce_part,core_area_um2,1.29841e+06
nce_part,die_area_um2,1.34766e+06
nce_part,excepted_endpoints,0
nce_part,exceptions,4
nce_part,hold_slack_ns,0.048391
nce_part,period_ns,9.71
nce_part,power_mw,25.4129
nce_part,setup_slack_ns,0.333481
nce_part,synth_cells,16429
nce_part,timed_endpoints,10294
nce_part,wire_length_um,1.07754e+06
