# ssw_engine scan shift at 20 MHz

# Clocks
# The tester drives both clocks at 50 ns in shift.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name apb_pclk -period 50.0 [get_ports apb_pclk]

# Test pins select the scan path and bypass the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]

source [file join [file dirname [info script]] ssw_engine_interface.sdc]

# Scan pins
# Every chain starts in the core domain, so its input and output are timed
# against core_clk. The one chain that ends in the APB domain reaches
# scan_out through the crossing bound above.
set scan_clock [at_mean_arrival core_clk]
set_input_delay {*}$scan_clock -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0.0 [get_ports {scan_out[*]}]
