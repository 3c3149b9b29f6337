name,figure,value
clarion_fec,bench_idle_from_ns,161216
clarion_fec,bench_idle_to_ns,549536
clarion_fec,bench_throughput_mbps,25.645
clarion_fec,bench_workload_from_ns,1.45083e+06
clarion_fec,bench_workload_to_ns,2.28936e+06
clarion_fec,cell_area_um2,310498
clarion_fec,core_area_um2,3.88791e+06
clarion_fec,die_area_um2,7.28417e+06
clarion_fec,excepted_endpoints,4756
clarion_fec,exceptions,16
clarion_fec,hold_slack_ns,0.095372
clarion_fec,max_delays_ns,29.708
clarion_fec,period_ns,9.708
clarion_fec,power_mw,43.262
clarion_fec,setup_slack_ns,0.054904
clarion_fec,synth_cells,12245
clarion_fec,timed_endpoints,13763
clarion_fec,wire_length_um,931003
clarion_fec_eco,bench_idle_from_ns,161216
clarion_fec_eco,bench_idle_to_ns,549536
clarion_fec_eco,bench_throughput_mbps,25.645
clarion_fec_eco,bench_workload_from_ns,1.45083e+06
clarion_fec_eco,bench_workload_to_ns,2.28936e+06
clarion_fec_eco,cell_area_um2,310498
clarion_fec_eco,core_area_um2,3.88791e+06
clarion_fec_eco,die_area_um2,7.28417e+06
clarion_fec_eco,excepted_endpoints,4756
clarion_fec_eco,exceptions,16
clarion_fec_eco,hold_slack_ns,0.095373
clarion_fec_eco,max_delays_ns,29.708
clarion_fec_eco,period_ns,9.708
clarion_fec_eco,power_mw,43.284
clarion_fec_eco,setup_slack_ns,0.054904
clarion_fec_eco,synth_cells,12245
clarion_fec_eco,timed_endpoints,13763
clarion_fec_eco,wire_length_um,931003
clarion_fec_eco3,bench_idle_from_ns,161216
clarion_fec_eco3,bench_idle_to_ns,549536
clarion_fec_eco3,bench_throughput_mbps,25.645
clarion_fec_eco3,bench_workload_from_ns,1.45083e+06
clarion_fec_eco3,bench_workload_to_ns,2.28936e+06
clarion_fec_eco3,cell_area_um2,310498
clarion_fec_eco3,core_area_um2,3.88791e+06
clarion_fec_eco3,die_area_um2,7.28417e+06
clarion_fec_eco3,excepted_endpoints,4756
clarion_fec_eco3,exceptions,16
clarion_fec_eco3,hold_slack_ns,0.095373
clarion_fec_eco3,max_delays_ns,29.708
clarion_fec_eco3,period_ns,9.708
clarion_fec_eco3,power_mw,44.4536
clarion_fec_eco3,setup_slack_ns,0.054904
clarion_fec_eco3,synth_cells,12245
clarion_fec_eco3,timed_endpoints,13763
clarion_fec_eco3,wire_length_um,931003
clarion_fec_quad,bench_idle_from_ns,161216
clarion_fec_quad,bench_idle_to_ns,549536
clarion_fec_quad,bench_rs_codeword_cycles,1408
clarion_fec_quad,bench_throughput_mbps,34.193
clarion_fec_quad,bench_workload_from_ns,1.45063e+06
clarion_fec_quad,bench_workload_to_ns,2.28917e+06
clarion_fec_quad,cell_area_um2,334929
clarion_fec_quad,core_area_um2,5.04065e+06
clarion_fec_quad,die_area_um2,8.82732e+06
clarion_fec_quad,excepted_endpoints,5440
clarion_fec_quad,exceptions,16
clarion_fec_quad,hold_slack_ns,0.14901
clarion_fec_quad,max_delays_ns,29.708
clarion_fec_quad,period_ns,9.708
clarion_fec_quad,power_mw,54.9567
clarion_fec_quad,setup_slack_ns,1.04026
clarion_fec_quad,synth_cells,13313
clarion_fec_quad,timed_endpoints,15499
clarion_fec_quad,wire_length_um,993789
clarion_fec_quad_eco,bench_ahead_off_wrong_codewords,6
clarion_fec_quad_eco,bench_idle_from_ns,161216
clarion_fec_quad_eco,bench_idle_to_ns,549536
clarion_fec_quad_eco,bench_rs_codeword_cycles,1408
clarion_fec_quad_eco,bench_throughput_mbps,34.193
clarion_fec_quad_eco,bench_workload_from_ns,1.45063e+06
clarion_fec_quad_eco,bench_workload_to_ns,2.28917e+06
clarion_fec_quad_eco,bench_wrong_codewords,0
clarion_fec_quad_eco,cell_area_um2,349065
clarion_fec_quad_eco,core_area_um2,5.04065e+06
clarion_fec_quad_eco,die_area_um2,8.82732e+06
clarion_fec_quad_eco,excepted_endpoints,5464
clarion_fec_quad_eco,exceptions,16
clarion_fec_quad_eco,hold_slack_ns,0.137851
clarion_fec_quad_eco,max_delays_ns,29.708
clarion_fec_quad_eco,period_ns,9.708
clarion_fec_quad_eco,power_mw,55.0037
clarion_fec_quad_eco,setup_slack_ns,1.03852
clarion_fec_quad_eco,synth_cells,13368
clarion_fec_quad_eco,timed_endpoints,15539
clarion_fec_quad_eco,wire_length_um,1.00348e+06
clarion_fec_quad_eco3,bench_ahead_off_wrong_codewords,6
clarion_fec_quad_eco3,bench_idle_from_ns,161216
clarion_fec_quad_eco3,bench_idle_to_ns,549536
clarion_fec_quad_eco3,bench_rs_codeword_cycles,1408
clarion_fec_quad_eco3,bench_throughput_mbps,34.193
clarion_fec_quad_eco3,bench_workload_from_ns,1.45063e+06
clarion_fec_quad_eco3,bench_workload_to_ns,2.28917e+06
clarion_fec_quad_eco3,bench_wrong_codewords,0
clarion_fec_quad_eco3,cell_area_um2,349065
clarion_fec_quad_eco3,core_area_um2,5.04065e+06
clarion_fec_quad_eco3,die_area_um2,8.82732e+06
clarion_fec_quad_eco3,excepted_endpoints,5464
clarion_fec_quad_eco3,exceptions,16
clarion_fec_quad_eco3,hold_slack_ns,0.137851
clarion_fec_quad_eco3,max_delays_ns,29.708
clarion_fec_quad_eco3,period_ns,9.708
clarion_fec_quad_eco3,power_mw,56.3779
clarion_fec_quad_eco3,setup_slack_ns,1.03852
clarion_fec_quad_eco3,synth_cells,13368
clarion_fec_quad_eco3,timed_endpoints,15539
clarion_fec_quad_eco3,wire_length_um,1.00348e+06
clarion_fec_quad_spare,bench_idle_from_ns,161216
clarion_fec_quad_spare,bench_idle_to_ns,549536
clarion_fec_quad_spare,bench_rs_codeword_cycles,1408
clarion_fec_quad_spare,bench_throughput_mbps,34.193
clarion_fec_quad_spare,bench_workload_from_ns,1.45063e+06
clarion_fec_quad_spare,bench_workload_to_ns,2.28917e+06
clarion_fec_quad_spare,cell_area_um2,349065
clarion_fec_quad_spare,core_area_um2,5.04065e+06
clarion_fec_quad_spare,die_area_um2,8.82732e+06
clarion_fec_quad_spare,excepted_endpoints,5440
clarion_fec_quad_spare,exceptions,16
clarion_fec_quad_spare,hold_slack_ns,0.14749
clarion_fec_quad_spare,max_delays_ns,29.708
clarion_fec_quad_spare,period_ns,9.708
clarion_fec_quad_spare,power_mw,54.963
clarion_fec_quad_spare,setup_slack_ns,1.03853
clarion_fec_quad_spare,synth_cells,13313
clarion_fec_quad_spare,timed_endpoints,15499
clarion_fec_quad_spare,wire_length_um,999743
fec_channel,bench_idle_from_ns,161216
fec_channel,bench_idle_to_ns,549536
fec_channel,bench_throughput_mbps,25.645
fec_channel,bench_workload_from_ns,1.45083e+06
fec_channel,bench_workload_to_ns,2.28936e+06
fec_channel,cell_area_um2,205321
fec_channel,core_area_um2,894463
fec_channel,die_area_um2,907011
fec_channel,excepted_endpoints,0
fec_channel,exceptions,4
fec_channel,hold_slack_ns,0.060791
fec_channel,period_ns,9.708
fec_channel,power_mw,12.0176
fec_channel,setup_slack_ns,0.201908
fec_channel,synth_cells,12224
fec_channel,timed_endpoints,8088
fec_channel,wire_length_um,622184
fec_channel_eco,bench_idle_from_ns,161216
fec_channel_eco,bench_idle_to_ns,549536
fec_channel_eco,bench_throughput_mbps,25.645
fec_channel_eco,bench_workload_from_ns,1.45083e+06
fec_channel_eco,bench_workload_to_ns,2.28936e+06
fec_channel_eco,bench_wrong_codewords,0
fec_channel_eco,cell_area_um2,207567
fec_channel_eco,core_area_um2,894463
fec_channel_eco,die_area_um2,907011
fec_channel_eco,excepted_endpoints,0
fec_channel_eco,exceptions,4
fec_channel_eco,hold_slack_ns,0.060915
fec_channel_eco,period_ns,9.708
fec_channel_eco,power_mw,12.0154
fec_channel_eco,setup_slack_ns,0.205522
fec_channel_eco,synth_cells,12445
fec_channel_eco,timed_endpoints,8088
fec_channel_eco,wire_length_um,637135
fec_channel_eco3,bench_idle_from_ns,161216
fec_channel_eco3,bench_idle_to_ns,549536
fec_channel_eco3,bench_throughput_mbps,25.645
fec_channel_eco3,bench_workload_from_ns,1.45083e+06
fec_channel_eco3,bench_workload_to_ns,2.28936e+06
fec_channel_eco3,bench_wrong_codewords,0
fec_channel_eco3,cell_area_um2,216369
fec_channel_eco3,core_area_um2,894463
fec_channel_eco3,die_area_um2,907011
fec_channel_eco3,excepted_endpoints,0
fec_channel_eco3,exceptions,4
fec_channel_eco3,hold_slack_ns,0.057834
fec_channel_eco3,period_ns,9.708
fec_channel_eco3,power_mw,12.4047
fec_channel_eco3,setup_slack_ns,0.208911
fec_channel_eco3,synth_cells,12766
fec_channel_eco3,timed_endpoints,8236
fec_channel_eco3,wire_length_um,710880
fec_channel_quad,bench_idle_from_ns,161216
fec_channel_quad,bench_idle_to_ns,549536
fec_channel_quad,bench_rs_codeword_cycles,1408
fec_channel_quad,bench_throughput_mbps,34.193
fec_channel_quad,bench_workload_from_ns,1.45063e+06
fec_channel_quad,bench_workload_to_ns,2.28917e+06
fec_channel_quad,bench_wrong_codewords,0
fec_channel_quad,cell_area_um2,210460
fec_channel_quad,core_area_um2,905150
fec_channel_quad,die_area_um2,914704
fec_channel_quad,excepted_endpoints,0
fec_channel_quad,exceptions,4
fec_channel_quad,hold_slack_ns,0.084272
fec_channel_quad,period_ns,9.708
fec_channel_quad,power_mw,11.7524
fec_channel_quad,setup_slack_ns,0.09717
fec_channel_quad,synth_cells,12445
fec_channel_quad,timed_endpoints,8088
fec_channel_quad,wire_length_um,623293
fec_channel_quad_eco,bench_ahead_off_wrong_codewords,6
fec_channel_quad_eco,bench_idle_from_ns,161216
fec_channel_quad_eco,bench_idle_to_ns,549536
fec_channel_quad_eco,bench_rs_codeword_cycles,1408
fec_channel_quad_eco,bench_throughput_mbps,34.193
fec_channel_quad_eco,bench_workload_from_ns,1.45063e+06
fec_channel_quad_eco,bench_workload_to_ns,2.28917e+06
fec_channel_quad_eco,bench_wrong_codewords,0
fec_channel_quad_eco,cell_area_um2,216229
fec_channel_quad_eco,core_area_um2,905150
fec_channel_quad_eco,die_area_um2,914704
fec_channel_quad_eco,excepted_endpoints,0
fec_channel_quad_eco,exceptions,4
fec_channel_quad_eco,hold_slack_ns,0.086937
fec_channel_quad_eco,period_ns,9.708
fec_channel_quad_eco,power_mw,11.7636
fec_channel_quad_eco,setup_slack_ns,0.078014
fec_channel_quad_eco,synth_cells,12464
fec_channel_quad_eco,timed_endpoints,8092
fec_channel_quad_eco,wire_length_um,629621
fec_channel_quad_eco3,bench_ahead_off_wrong_codewords,6
fec_channel_quad_eco3,bench_idle_from_ns,161216
fec_channel_quad_eco3,bench_idle_to_ns,549536
fec_channel_quad_eco3,bench_rs_codeword_cycles,1408
fec_channel_quad_eco3,bench_throughput_mbps,34.193
fec_channel_quad_eco3,bench_workload_from_ns,1.45063e+06
fec_channel_quad_eco3,bench_workload_to_ns,2.28917e+06
fec_channel_quad_eco3,bench_wrong_codewords,0
fec_channel_quad_eco3,cell_area_um2,225031
fec_channel_quad_eco3,core_area_um2,905150
fec_channel_quad_eco3,die_area_um2,914704
fec_channel_quad_eco3,excepted_endpoints,0
fec_channel_quad_eco3,exceptions,4
fec_channel_quad_eco3,hold_slack_ns,0.087699
fec_channel_quad_eco3,period_ns,9.708
fec_channel_quad_eco3,power_mw,12.107
fec_channel_quad_eco3,setup_slack_ns,0.099408
fec_channel_quad_eco3,synth_cells,12902
fec_channel_quad_eco3,timed_endpoints,8240
fec_channel_quad_eco3,wire_length_um,676040
fec_channel_quad_spare,bench_idle_from_ns,161216
fec_channel_quad_spare,bench_idle_to_ns,549536
fec_channel_quad_spare,bench_rs_codeword_cycles,1408
fec_channel_quad_spare,bench_throughput_mbps,34.193
fec_channel_quad_spare,bench_workload_from_ns,1.45063e+06
fec_channel_quad_spare,bench_workload_to_ns,2.28917e+06
fec_channel_quad_spare,bench_wrong_codewords,0
fec_channel_quad_spare,cell_area_um2,216229
fec_channel_quad_spare,core_area_um2,905150
fec_channel_quad_spare,die_area_um2,914704
fec_channel_quad_spare,excepted_endpoints,0
fec_channel_quad_spare,exceptions,4
fec_channel_quad_spare,hold_slack_ns,0.086937
fec_channel_quad_spare,period_ns,9.708
fec_channel_quad_spare,power_mw,11.7537
fec_channel_quad_spare,setup_slack_ns,0.07855
fec_channel_quad_spare,synth_cells,12445
fec_channel_quad_spare,timed_endpoints,8088
fec_channel_quad_spare,wire_length_um,627653
