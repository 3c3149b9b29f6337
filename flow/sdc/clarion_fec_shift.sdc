# Chip, scan shift mode

# Define the core clock
# The test multiplexers replace the symbol, ring, out_div and out_phase clocks by core in this mode.
set period 40.0
create_clock -name core -period $period [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core]
set_clock_uncertainty -hold 0.05 [get_clocks core]

# Forward the output clock to its pin
# The test multiplexer passes core to the out_clk gate, which the test mode holds open, so the pin
# carries core as a clock and no data budget applies to it.
create_generated_clock -name output -source [get_ports core_clk] -divide_by 1 [get_ports out_clk]
set_clock_uncertainty -setup 0.3 [get_clocks output]
set_clock_uncertainty -hold 0.05 [get_clocks output]

# Hold the test pins high
# Every register then shifts on core, through the test multiplexers and the open clock gates.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Set the board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Budget every data pin from the core clock edge at its pin
set data_inputs [get_ports {sym_i* sym_q* sym_tag* sym_valid sym_punct ring_din ring_load scan_in* scan_en test_mode}]
set data_outputs [get_ports {out_data* out_tag* out_strobe out_frame out_uncorr lock* alarm ring_dout scan_out*}]
set_input_delay -clock core -max [expr {0.40 * $period}] $data_inputs
set_input_delay -clock core -min [expr {0.005 * $period}] $data_inputs
set_output_delay -clock core -max [expr {0.40 * $period}] $data_outputs
set_output_delay -clock core -min 0.0 $data_outputs

# Bound the chip reset
# The reset synchronizers pass the pin straight to the clears in test mode. Bound that path to half a
# shift period and drop the hold check.
set_input_delay -clock core 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {0.50 * $period}]
set_false_path -hold -from [get_ports rst_n]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
