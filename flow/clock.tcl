# Clock tree stage

set timing_corners {slow fast}
source flow/setup.tcl
source flow/clock_network.tcl
source flow/clock_tree.tcl
open_stage [file join $::env(FLOW_DIR) place place.odb]

set db [ord::get_db]
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]

# Move an instance to a point in database units, on the site grid
proc place_at {inst x y} {
    $inst setLocation [expr {$x / [$::site getWidth] * [$::site getWidth]}] [expr {$y / [$::site getHeight] * [$::site getHeight]}]
    $inst setPlacementStatus PLACED
}

# Build both trees by script, level by level, as the clocking section of the
# specification budgets them
set clock_tree_cells {}
set clock_heads {}
set clock_gate_heads {}
set clock_gate_branches {}
set clock_pre_heads {}
set clock_branches {}
set clock_leaves {}
build_clock_tree $core_clock_port clk_core
build_clock_tree $fabric_clock_port clk_fabric
puts "clock tree: [llength $clock_tree_cells] buffers added"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters $clock_slowing_cells -left $clock_cell_padding -right $clock_cell_padding
detailed_placement

place_gate_heads $clock_gate_heads $clock_gate_branches $clock_pre_heads

# Speed up tree cells whose edge reads slower than clock_leaf_slew at the
# registers or clock_tree_slew above them, since routed wires read slower than
# this estimate, and the typical corner allows 150 ps at register clock pins
set ::clock_tree_built 1
if {[read_constraints $::env(SDC)]} {
    stop_flow "constraints name objects that the design lacks"
}
set clock_speed_up_verbose 1
for {set pass 0} {$pass < $clock_speed_up_passes} {incr pass} {
    estimate_parasitics -placement
    set changed [speed_up_slow_clock_cells $clock_leaf_slew $clock_tree_slew]
    puts "clock tree: $changed cells sped up"
    if {!$changed} {
        break
    }
}
detailed_placement

# Slow the early branches at their heads and leaves; branch buffers keep
# their size, since their many wide loads read slower routed than estimated
for {set pass 0} {$pass < 2} {incr pass} {
    estimate_parasitics -placement
    puts "clock tree: [balance_clock_cells $core_clock_port $clock_heads $clock_balance_slew] branch heads slowed"
    puts "clock tree: [balance_clock_cells $core_clock_port $clock_leaves $clock_leaf_slew] leaf buffers slowed"
}

place_gate_heads $clock_gate_heads $clock_gate_branches $clock_pre_heads

# Give trunks and branches above the leaves double width and spacing on their layers
set widths {}
set spacings {}
foreach layer $long_life(clock_rule_layers) {
    lassign $long_life(clock_rule,$layer) width spacing
    lappend widths $layer $width
    lappend spacings $layer $spacing
}
create_ndr -name $clock_rule -width $widths -spacing $spacings
set rule [$block findNonDefaultRule $clock_rule]
set ruled 0
foreach port [list $core_clock_port $fabric_clock_port] {
    foreach net [dict get [clock_network $port] upper_nets] {
        $net setNonDefaultRule $rule
        incr ruled
    }
}
puts "clock tree: $ruled nets above the leaves on rule $clock_rule"
global_connect

# Time the tree as built
source flow/report.tcl
save_stage cts
