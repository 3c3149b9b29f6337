# Chip, functional mode

# Define the core clock
set period 9.708
create_clock -name core -period $period [get_ports core_clk]

# Define the forwarded symbol clock
create_clock -name symbol -period 20.0 [get_ports sym_clk]

# Define the ring clock
create_clock -name ring -period 100.0 [get_ports ring_clk]

# Derive the output divider clocks
# Both generated clocks sit on the buffers after the divider registers, because the tree builder
# fails on a generated clock at a register's own output. out_phase rises one core period after out_div.
set div_buffer [get_pins -hierarchical *u_div_buffer/X]
set phase_buffer [get_pins -hierarchical *u_phase_buffer/X]
create_generated_clock -name out_div -source [get_ports core_clk] -edges {1 5 9} $div_buffer
create_generated_clock -name out_phase -source [get_ports core_clk] -edges {3 7 11} $phase_buffer

# Forward the output clock to its pin
# The output budgets count from the generated clock on the out_clk port.
create_generated_clock -name output -source $div_buffer -master_clock out_div -divide_by 1 [get_ports out_clk]

# Set the uncertainty of every clock
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold the test pins
# test_mode low makes the test multiplexers pass the functional clocks. Sign-off also holds scan_en
# low, while the flow leaves it free so that the shift paths get hold repair.
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Set the board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Constrain the input bus at the pins
set symbol_bus [get_ports {sym_i* sym_q* sym_tag* sym_valid sym_punct}]
set_input_delay -clock symbol -max 9.0 $symbol_bus
set_input_delay -clock symbol -min 1.0 $symbol_bus

# Constrain the output bus, lock and alarm
set output_bus [get_ports {out_data* out_tag* out_strobe out_frame out_uncorr lock* alarm}]
set_output_delay -clock output -max 17.0 $output_bus
set_output_delay -clock output -min -3.0 $output_bus

# Constrain the register ring pins
set_input_delay -clock ring -max 45.0 [get_ports {ring_din ring_load}]
set_input_delay -clock ring -min 0.0 [get_ports {ring_din ring_load}]
set_output_delay -clock ring -max 45.0 [get_ports ring_dout]
set_output_delay -clock ring -min 0.0 [get_ports ring_dout]

# Budget the scan pins from the core clock edge at its pin
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay -clock core -max [expr {0.40 * $period}] $scan_inputs
set_input_delay -clock core -min [expr {0.02 * $period}] $scan_inputs
set_output_delay -clock core -max [expr {0.40 * $period}] [get_ports scan_out*]
set_output_delay -clock core -min 0.0 [get_ports scan_out*]

# Budget the scan enable's changes in the flow
# Sign-off holds scan_en constant in each mode, so only the flow times its changes between shift and
# capture. The tester moves it no sooner than 30% of a core period after a core_clk edge at the pin
# (integration guide, test mode). Against the pin edge alone, every register's enable missed hold by
# the tree's insertion delay, and the flow's repair put 1,700 delay cells on the enable's fan-out.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_input_delay -clock core -min [expr {0.30 * $period}] [get_ports scan_en]
}

# Bound the chip reset
# The reset is asserted asynchronously and released by each domain's reset synchronizer.
# Bound its path to the synchronizers' clears to one core period and drop the hold check.
set_input_delay -clock core 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
set_false_path -hold -from [get_ports rst_n]

# Bound the symbol and core crossings
# The FIFO pointers cross in Gray code through two-stage synchronizers, and the FIFO words are read only
# behind them. Bound every crossing to one core period, so that the pointer bits reach the first stages
# within one sampling edge of each other, and drop the hold checks between the unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks symbol] -to [get_clocks core] $period
set_false_path -hold -from [get_clocks symbol] -to [get_clocks core]
set_max_delay -ignore_clock_latency -from [get_clocks core] -to [get_clocks symbol] $period
set_false_path -hold -from [get_clocks core] -to [get_clocks symbol]

# Bound the ring and core crossings
# Events cross in toggle pulse synchronizers and the holding registers and snapshot are read only behind
# them. Bound every crossing to one core period and drop the hold checks between the unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks ring] -to [get_clocks core] $period
set_false_path -hold -from [get_clocks ring] -to [get_clocks core]
set_max_delay -ignore_clock_latency -from [get_clocks core] -to [get_clocks ring] $period
set_false_path -hold -from [get_clocks core] -to [get_clocks ring]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
