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
# synchronous, with setup and hold through the lockup latch where a chain
# passes from core_clk to apb_pclk. The bridge's paths from apb_pclk end on
# core_clk D pins, which capture nothing while scan_enable selects the scan
# input; against the later core_clk arrival they have no hold check here,
# and their setup is timed at the shift period.
set core_data_pins [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks apb_pclk] -to $core_data_pins ;# D pins capture nothing in shift

# Scan pins
# Every chain starts in the core domain, so its scan_in is timed against
# core_clk. Each scan_out is timed against the clock of the flop that ends
# its chain: the chain that ends in the APB domain missed hold by 1.35 ns at
# ss against core_clk's later arrival.
set scan_outputs [get_ports {scan_out[*]}]
set apb_scan_out {}
foreach flop [all_registers -clock apb_pclk -edge_triggered] {
    set nets [get_nets -quiet -of_objects [get_pins -quiet -of_objects $flop -filter "direction == output"]]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
        foreach port [get_ports -quiet -of_objects $nets] {
            if {[lsearch -exact $scan_outputs $port] >= 0 && [lsearch -exact $apb_scan_out $port] < 0} {
                lappend apb_scan_out $port
            }
        }
        set next {}
        foreach load [get_pins -quiet -of_objects $nets -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[llength [get_pins -quiet -of_objects $cell -filter "direction == input"]] == 1} {
                lappend next {*}[get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == output"]]
            }
        }
        set nets $next
    }
}
set core_scan_out {}
foreach port $scan_outputs {
    if {[lsearch -exact $apb_scan_out $port] < 0} {
        lappend core_scan_out $port
    }
}
set scan_clock [at_mean_arrival core_clk]
set_input_delay {*}$scan_clock -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max 10.0 $core_scan_out
set_output_delay {*}$scan_clock -min 0.0 $core_scan_out
if {[llength $apb_scan_out]} {
    set apb_scan_clock [at_mean_arrival apb_pclk]
    set_output_delay {*}$apb_scan_clock -max 10.0 $apb_scan_out
    set_output_delay {*}$apb_scan_clock -min 0.0 $apb_scan_out
}
