# Spiral timing engine on sky130hd, limits from the specification

kind = "block"
kit = "sky130hd"
cells = 74000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# every SRAM is taken at 5 mW for static IR drop
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# crossings and asynchronous inputs, one core period
[timing]
max_delay_ns = 13.333

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.4]

# scan shift at 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# read channel, west edge
[[timing.port]]
name = "rc_*"
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# servo link, east edge
[[timing.port]]
name = "sv_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# APB3, north edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# sustained workload
[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 16

# outline: 1.6:1 at 44% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 5420000
