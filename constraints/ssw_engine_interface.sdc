# Constraints shared by the functional and shift modes

# Clock margins
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical Liberty view, so their own delays carry a
# wider derate at the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Port electrical environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM Liberty limits its address and write-mask pins to 0.04 ns, which
# no driver meets at the slow corner. The flow reads a copy of the view
# without that limit, and this design-wide limit holds every pin instead.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl

# Read channel, west edge
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 8.7 [get_ports {rc_sample[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {rc_sample[*]}]
set_output_delay {*}$core_outside -max 8.7 [get_ports rc_window_gate]
set_output_delay {*}$core_outside -min 0.0 [get_ports rc_window_gate]

# Servo link, east edge
set_input_delay {*}$core_outside -max 5.3 [get_ports sv_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports sv_ready]
set_output_delay {*}$core_outside -max 6.0 [get_ports {sv_data[*] sv_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {sv_data[*] sv_valid}]

# APB3, north edge
set apb_outside [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 12.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 12.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Resets
# Both resets assert asynchronously and are released through synchronizers,
# so their pins are bounded to one core period and have no hold check. The
# input delay only gives the paths a start for the bound.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock apb_pclk [get_ports apb_presetn]
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {core_rst_n apb_presetn}]
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}] ;# asynchronous reset inputs
