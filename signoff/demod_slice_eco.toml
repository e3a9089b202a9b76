include = "signoff/demod_slice_eco.limits.toml"
design = "eco/design.json"

# A large block: give every tool three times its usual time
patience = 3

# The ECO's own targets: no cell of the base moved, at most 200 cells added,
# and no net routed again but those whose pins the change joins or breaks
# (run record 24 lists them)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "nets_rerouted"
max = 128

# Timing and layout

[files]
synth = "build/demod_slice_eco/synth/demod_slice.v"
def = "build/demod_slice_eco/final/demod_slice.def"
gds = "build/demod_slice_eco/gds/demod_slice.gds"

# Release 1.3 is a functional ECO on release 1.2's final layout. The cells
# under except are the old DROPS adder's gates, and the repair buffer and
# resized gate on its nets, which drive nothing once the new cone feeds the
# registers, so the ECO's sweep removes them
[frozen]
start = "build/demod_slice/final/demod_slice.def"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = [
    "_046896_", "_054083_", "_054084_", "_054085_", "_060875_", "_061026_", "_061027_", "_065106_",
    "_065107_", "_065404_", "_065405_", "_065406_", "_065407_", "_065408_", "_065409_", "_065410_",
    "_065411_", "_065412_", "_065413_", "_065414_", "_065415_", "_065416_", "_065417_", "_065418_",
    "_065419_", "_065420_", "_065421_", "_065422_", "_065423_", "_065424_", "_065425_",
    "rebuffer13335", "rebuffer467", "remap24557"
]
reason = "the old DROPS adder and the repair cells on its nets, which drive nothing after the change"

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
reason = "held stable by the bridge from before it raises the request until the acknowledge returns; the core reads them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.register_read_data", "u_register_file.register_error"]
reason = "held stable by the core from before it raises the acknowledge until the request falls; the bridge reads them only after its synchronized acknowledge"

# Structure

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats SEQ like NONSEQ, since it takes one word a transfer, so only htrans[1] decides whether a transfer is taken"
