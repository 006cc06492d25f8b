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
# The tester drives both clocks in phase, so the two are timed as
# synchronous, with setup and hold through the lockup latch where chain 5
# passes from apb_pclk to core_clk. The bridge's paths from apb_pclk end on
# core_clk D pins, which capture nothing while scan_enable selects the scan
# input; against the later core_clk arrival they have no hold check here,
# and their setup is timed at the shift period.
set core_data_pins [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks apb_pclk] -to $core_data_pins ;# D pins capture nothing in shift

# The bridge's paths also reach the enables of the configuration registers'
# clock gate. Every gate's test enable is scan_enable, which passes the clock
# whatever the enable latch holds, so in shift those enables have no hold
# check either.
set gate_enable_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ *sdlclkp*"] -filter "lib_pin_name == GATE"]
set_false_path -hold -from [get_clocks apb_pclk] -to $gate_enable_pins ;# gates open in shift

# Scan pins
# The stitcher ends every chain on a core_clk flop, and chain 5 alone starts
# in the APB domain, with its APB flops ahead of the lockup latch. scan_in[5]
# is timed against apb_pclk, whose registers are clocked 2.7 ns ahead of the
# core_clk mean at ss (route-4), and every other scan pin against core_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[6] scan_in[7]}]
set scan_clock [at_mean_arrival core_clk]
set_input_delay {*}$scan_clock -max 10.0 $core_scan_in
set_input_delay {*}$scan_clock -min 0.0 $core_scan_in
set_output_delay {*}$scan_clock -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0.0 [get_ports {scan_out[*]}]

set apb_scan_clock [at_mean_arrival apb_pclk]
set_input_delay {*}$apb_scan_clock -max 10.0 [get_ports {scan_in[5]}]
set_input_delay {*}$apb_scan_clock -min 0.0 [get_ports {scan_in[5]}]
