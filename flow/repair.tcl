# Timing repair stage behind the clock tree

set timing_corners {slow fast}
source flow/setup.tcl
source flow/clock_network.tcl
set ::clock_tree_built 1
open_stage [file join $::env(FLOW_DIR) cts cts.odb]
estimate_parasitics -placement

keep_port_buffers

# Repair slew, load and fan-out, the long enables of the moved clock gates among them
repair_design

# Repair setup at the slow corner, then hold at both corners with some margin,
# shift paths included, since scan enable is free in these constraints
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters $clock_slowing_cells -left $clock_cell_padding -right $clock_cell_padding
detailed_placement
check_placement

source flow/report.tcl
save_stage repair
