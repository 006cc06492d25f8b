# ssw_engine functional mode

# Clocks
create_clock -name core_clk -period 13.333 [get_ports core_clk]
create_clock -name apb_pclk -period 25.0 [get_ports apb_pclk]

# Test pins are held off in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

source [file join [file dirname [info script]] ssw_engine_interface.sdc]

# Clock domain crossing
# The APB bridge is a four-phase handshake through two-flop synchronizers,
# and the handshake holds its address and data stable. Each direction is
# bounded to one core period, without clock latency, and has no hold check.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk] ;# crossing, held stable by the handshake
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk] ;# crossing, held stable by the handshake

# Scan pins
# The chains only shift in the shift mode, so here the scan pins are treated
# as asynchronous and bounded like the resets.
set_input_delay 0.0 -clock core_clk [get_ports {scan_in[*]}]
set_output_delay 0.0 -clock core_clk [get_ports {scan_out[*]}]
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}] ;# asynchronous in functional mode
set_max_delay 13.333 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}] ;# asynchronous in functional mode
