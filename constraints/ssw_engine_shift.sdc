# ssw_engine scan shift at 20 MHz

# Clocks
# The tester drives both clocks at 50 ns in shift.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name apb_pclk -period 50.0 [get_ports apb_pclk]

# Test pins select the scan path and bypass the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]

source [file join [file dirname [info script]] ssw_engine_interface.sdc]

# Functional crossing
# The tester drives both clocks in phase, so the scan path from core_clk
# through the lockup latch to apb_pclk is timed in full here. The bridge's
# own crossing paths end on D pins, which capture nothing while scan_enable
# selects the scan input, so they keep the functional mode's bound instead.
set functional_inputs [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == D"]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk] -through $functional_inputs
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk] -through $functional_inputs
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk] -through $functional_inputs ;# D pins unused in shift
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk] -through $functional_inputs ;# D pins unused in shift

# Scan pins
# Every chain starts in the core domain, so its input and output are timed
# against core_clk, and so is the one chain that ends in the APB domain.
set scan_clock [at_mean_arrival core_clk]
set_input_delay {*}$scan_clock -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0.0 [get_ports {scan_out[*]}]
