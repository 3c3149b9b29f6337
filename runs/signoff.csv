name,figure,value
fec_channel,bench_idle_from_ns,161216
fec_channel,bench_idle_to_ns,549536
fec_channel,bench_throughput_mbps,25.645
fec_channel,bench_workload_from_ns,1.45083e+06
fec_channel,bench_workload_to_ns,2.28936e+06
fec_channel,cell_area_um2,210512
fec_channel,core_area_um2,900160
fec_channel,die_area_um2,912716
fec_channel,excepted_endpoints,0
fec_channel,exceptions,4
fec_channel,hold_slack_ns,0.045091
fec_channel,period_ns,9.708
fec_channel,power_mw,12.781
fec_channel,setup_slack_ns,0.078413
fec_channel,synth_cells,12129
fec_channel,timed_endpoints,8244
fec_channel,wire_length_um,643071
