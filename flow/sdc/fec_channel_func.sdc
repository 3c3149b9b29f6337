# Channel partition, functional mode

source /opt/signoff/sdc.tcl

# Define the core clock
set period 9.708
create_clock -name core -period $period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks core]
set_clock_uncertainty -hold 0.05 [get_clocks core]

# Hold the test pins low for sign-off
# The flow reads this file without SIGNOFF_MODE and leaves both pins free, so that the shift paths
# get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# Set the chip-side drivers and loads
# The timing views are written with FEC_VIEWS set and without the driving cells, which
# write_timing_model would otherwise count into every arc.
if {![info exists ::env(FEC_VIEWS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

# Count port budgets from the mean clock arrival
set outside [at_mean_arrival core]

# Budget the input stream from the west station
set stream [get_ports {in_valid in_i* in_q* in_punct}]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $stream
set_input_delay {*}$outside -min 0.2 $stream

# Budget the configuration from the control unit
set config [get_ports {cfg_*}]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $config
set_input_delay {*}$outside -min 0.2 $config

# Budget the channel reset from its synchronizer
# The reset gets the smaller outside share, because it still fans out to every register inside.
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0.2 [get_ports rst_n]

# Budget the read requests from the RS decoder
set request [get_ports {rs_rd_en rs_addr* rs_done}]
set_input_delay {*}$outside -max [expr {0.70 * $period}] $request
set_input_delay {*}$outside -min 0.2 $request

# Budget the read data into the return station
set reply [get_ports {rs_rd_data* rs_rd_erase* rs_rd_valid rs_ready}]
set_output_delay {*}$outside -max [expr {0.40 * $period}] $reply
set_output_delay {*}$outside -min 0.0 $reply

# Budget the status and events to the control unit
set status [get_ports {stat_*}]
set_output_delay {*}$outside -max [expr {0.40 * $period}] $status
set_output_delay {*}$outside -min 0.0 $status

# Budget the scan chain ends
set scan_inputs [get_ports {scan_in scan_en test_mode}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0.2 $scan_inputs
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
