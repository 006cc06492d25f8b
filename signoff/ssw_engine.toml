include = "signoff/ssw_engine.limits.toml"
design = "designs/ssw_engine.json"

[files]
synth = "build/ssw_engine/synth/ssw_engine.v"
odb = "build/ssw_engine/final.odb"
gds = "build/ssw_engine/final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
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
reason = "the SRAM Liberty limits these pins to 0.04 ns, which no sky130hd driver meets at ss; they are held to the SDC's 0.75 ns"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where a scan chain passes from core_clk to apb_pclk"
