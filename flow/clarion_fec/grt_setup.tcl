# Chip setup repair after global routing's hold repair

# The flow's repair at global routing mends setup first and hold after it. Its 1,078 hold cells, most
# on the status snapshot registers, were legalised with cells moved up to 646 um and 15% more wire,
# which broke setup by 1.1 ns with nothing to repair it before detailed routing. Mend setup once more,
# legalise, route the changed nets and repair their antennas again.
estimate_parasitics -global_routing
puts "Setup after the hold repair:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup.rpt
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_setup_antennas.log
estimate_parasitics -global_routing
puts "Setup and hold after the second setup repair:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
