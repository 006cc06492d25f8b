include = ["signoff/ssw_engine_eco1.limits.toml", "signoff/ssw_engine.power.toml", "signoff/ssw_engine_eco1.swept.toml"]
design = "designs/ssw_engine_eco1.json"
# Release 1.2's layout with the three RTL fixes added by ECO; every check and
# setting below the frozen table is release 1.2's (ssw_engine.toml)
patience = 3

# The ECO's build folder and release 1.2's, which it starts from
[vars]
layout = "build/eco1"
start = "build/ssw_engine"

[files]
synth = "$layout/synth/ssw_engine.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# Only the fixes' cones may change. The gates that the fixes left without a
# load are swept, and ssw_engine_eco1.swept.toml, written by make
# eco1-swept from the ECO's own list, names them.
[frozen]
start = "$start/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["met5", "via4"]
reason = "a functional ECO on release 1.2's routed database: new cells in free sites, every start cell in place, no change to the clock tree, the grid or the ports"

# ECO targets (specification, Functional ECO)
# At most twice the 434 cells of the fixes' synthesized cones, and the
# power of release 1.2 (65.86 mW) plus 0.5%
[[goal]]
figure = "cells_added"
max = 868

[[goal]]
figure = "power_mw"
max = 66.19

# Nets rerouted: with the fit's cones alone the ECO's stages routed 551 nets
# of their own and the detailed router moved neighbours to fit them in
# (fix-6: 995 in all). The three fixes' cones hold 434 cells against 337, so
# the bound scales to 1,450; a full route would take all 54,000
[[goal]]
figure = "nets_rerouted"
max = 1450

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$start/sram_lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$start/sram_lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/ssw_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssw_engine_shift.sdc"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[timing.macro_pin]]
name = ["u_*/u_macro/addr0*", "u_*/u_macro/wmask0*", "u_*/u_macro/addr1*"]
reason = "the SRAM Liberty limits these pins to 0.04 ns, which no sky130hd driver meets at ss; they are held to the SDC's 0.75 ns, and check-layout-final reports the worst slew of each SRAM pin group at ss and ff, at which the macro's setup is extrapolated from its tables"

[[allow]]
what = "latch"
names = ["scan_lockup_5"]
reason = "the lockup latch where scan chain 5 passes from apb_pclk to core_clk"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register and memory word is 32 bits wide, so the byte address's two low bits are ignored (interface, Ports)"

# Crossings
# The APB bridge is a four-phase handshake between the two clocks, and each
# reset is synchronized into both domains.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_apb_bridge.acknowledge"]
reason = "the bridge's request into the core domain and its acknowledge back, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_address", "u_apb_slave.request_data", "u_apb_slave.request_write"]
reason = "held from before the request rises until the acknowledge returns; the core side takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_data", "u_apb_bridge.response_error"]
reason = "held from before the acknowledge rises until the request falls; the APB side takes them on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["apb_presetn"]
to = ["u_apb_slave.pslverr"]
modes = ["func"]
reason = "the error response flop is released straight from the pin and refuses every access until the synchronized reset ends, so that an access in the first cycle after the reset is refused (specification, Resets)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
modes = ["func"]
reason = "asserted asynchronously and released through two flops in each domain; the access reset also asserts through two flops"

# Ports that the locked budgets leave out: clocks, resets and test pins in
# the functional mode, and every port in the shift mode, where the interface
# budgets stay as in the functional mode and scan data has 10 ns.
[[timing.port]]
name = "core_*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "test_mode"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "rc_*"
modes = ["shift"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "sv_*"
modes = ["shift"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "core_*"
modes = ["shift"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20
