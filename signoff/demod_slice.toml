include = "signoff/demod_slice.limits.toml"
design = "design.json"

# Timing and layout

[files]
synth = "build/demod_slice/synth/demod_slice.v"
def = "build/demod_slice/final/demod_slice.def"
gds = "build/demod_slice/final/demod_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM abstracts with a gate area on each input, so that antenna repair sees them
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/setup/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/setup/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/setup/sram/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"]

[[timing.macro_pin]]
name = ["*.u_sram/addr0*", "*.u_sram/addr1*", "*.u_sram/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns, which no cell of the kit drives; they are held to the constraints' 0.75 ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"
