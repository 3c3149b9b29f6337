# Placed timing report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Report worst and total negative slack
puts "Timing: worst setup slack, total setup slack, worst hold slack, total hold slack"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Report setup (slow) and hold (fast) paths
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 3
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout capacitance slew} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 10
report_design_area

# Report the functional mode as sign-off times it, with scan_en held low
# The flow leaves scan_en free for hold repair of the shift paths, so the reports above include
# paths from scan_en that the functional mode does not have.
if {[llength [get_ports -quiet scan_en]] > 0} {
    set_case_analysis 0 [get_ports scan_en]
    puts "Functional mode (scan_en held low): worst setup slack, total setup slack, worst hold slack"
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 3
    report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout capacitance slew} -digits 3
}
