# Release 1.6's change in metal alone on release 1.5's layout. Release 1.7
# is a new layout of the patched sources, so make no longer builds this
# change: its scripts run at commit a0d2403.
include = "signoff/demod_slice_eco.limits.toml"
design = "eco/design.json"

# A large block: give every tool three times its usual time
patience = 3

# Release 1.6 is a change in metal alone on release 1.5's final layout: no
# cell added, removed, moved or resized, fill and decap included, and only
# the nets whose pins the change joins or breaks routed again (32, tie nets
# included; run record 30 lists them)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 32

# Timing and layout

[files]
synth = "build/demod_slice_eco/synth/demod_slice.v"
def = "build/demod_slice_eco/final/demod_slice.def"
gds = "build/demod_slice_eco/gds/demod_slice.gds"

# The base layers, the clock tree, the pins and the outline are release 1.5's,
# and li1, via4 and met5 stay as they are; the change re-draws mcon and the
# metal and via layers from met1 to met4
[frozen]
start = "build/demod_slice/final/demod_slice.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["li1", "via4", "met5"]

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
reason = "loaded on the edge that raises the request; bounded to 12.5 ns by the crossing's maximum delay, less than the two cycles of the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.register_read_data", "u_register_file.register_error"]
reason = "loaded on the edge that raises the acknowledge; bounded to 12.5 ns by the crossing's maximum delay, less than the two cycles of the synchronizer"

# Structure

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats SEQ like NONSEQ, since it takes one word a transfer, so only htrans[1] decides whether a transfer is taken"
