name,figure,value
fec_channel,bench_idle_from_ns,161216
fec_channel,bench_idle_to_ns,549536
fec_channel,bench_throughput_mbps,25.645
fec_channel,bench_workload_from_ns,1.45083e+06
fec_channel,bench_workload_to_ns,2.28936e+06
fec_channel,cell_area_um2,212065
fec_channel,core_area_um2,894463
fec_channel,die_area_um2,907011
fec_channel,excepted_endpoints,0
fec_channel,exceptions,4
fec_channel,hold_slack_ns,0.06476
fec_channel,period_ns,9.708
fec_channel,power_mw,13.1278
fec_channel,setup_slack_ns,0.172583
fec_channel,synth_cells,12247
fec_channel,timed_endpoints,8250
fec_channel,wire_length_um,649671
