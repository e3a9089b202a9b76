include = "signoff/demod_slice.limits.toml"
# The patched sources (eco/series), which the layout is built from
design = "eco/design.json"

# A large block: give every tool three times its usual time
patience = 3

# Timing and layout

[files]
synth = "build/demod_slice/synth/demod_slice.v"
def = "build/demod_slice/final/demod_slice.def"
gds = "build/demod_slice/gds/demod_slice.gds"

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

# Crossings

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset reaches the core only through its two-flop synchronizer, which releases and asserts it on clk_core edges"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "in test mode the synchronizer is bypassed, so that the tester drives the core reset directly while the clocks are stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.request"]
reason = "four-phase request level from the bridge, held until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.acknowledge", "u_register_file.core_ready"]
reason = "four-phase acknowledge level, and the core-ready level that tells the bridge whether the core takes requests"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.register_write_data", "u_ahb_bridge.register_index", "u_ahb_bridge.register_write"]
reason = "loaded on the edge that raises the request and held until the next request rises; bounded to 12.5 ns by the crossing's maximum delay, less than the two cycles of the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.register_read_data", "u_register_file.register_error"]
reason = "loaded on the edge that raises the acknowledge and held until the next access; bounded to 12.5 ns by the crossing's maximum delay, less than the two cycles of the synchronizer"

# Structure

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats SEQ like NONSEQ, since it takes one word a transfer, so only htrans[1] decides whether a transfer is taken"
