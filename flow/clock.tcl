# Clock tree stage

set timing_corners {slow fast}
source flow/setup.tcl
source flow/clock_network.tcl
open_stage [file join $::env(FLOW_DIR) place place.odb]

set db [ord::get_db]
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set core_clock [[$block findBTerm $core_clock_port] getNet]

# Move an instance to a point in database units, on the site grid
proc place_at {inst x y} {
    $inst setLocation [expr {$x / [$::site getWidth] * [$::site getWidth]}] [expr {$y / [$::site getHeight] * [$::site getHeight]}]
    $inst setPlacementStatus PLACED
}

# Put each clock gate that clocks more than a leaf at the root of its branch,
# in the middle of its registers, with the strongest drive of its kind; gates
# of a single leaf stay by their enables, since the register file's sixteen
# would meet in one spot, which the router could not clear
foreach gate [dict get [clock_network $core_clock_port] gates] {
    set loads [net_loads [[output_pin $gate] getNet]]
    if {[llength $loads] <= $clock_leaf_sinks} {
        continue
    }
    set x 0
    set y 0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] - load_x load_y
        incr x $load_x
        incr y $load_y
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    $gate swapMaster [$db findMaster $clock_gate_cell]
    place_at $gate $x $y
    puts [format "clock gate %-48s %5d registers, at (%.1f %.1f)" [$gate getName] [llength $loads] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Give each SRAM clock pin a clock buffer of its own beside the pin, so that the
# tree builder takes it as one more sink of the register tree and builds no
# separate macro tree
set leaf_master [$db findMaster $sram_clock_buffer]
foreach pin [$core_clock getITerms] {
    if {![[[$pin getInst] getMaster] isBlock]} {
        continue
    }
    set name "[lindex [split [[$pin getInst] getName] .] 0]_[[$pin getMTerm] getName]"
    set buffer [odb::dbInst_create $block $leaf_master ${name}_buffer]
    set leaf [odb::dbNet_create $block ${name}_clock]
    $leaf setSigType CLOCK
    $pin disconnect
    $pin connect $leaf
    [$buffer findITerm A] connect $core_clock
    [$buffer findITerm X] connect $leaf
    lassign [$pin getAvgXY] - pin_x pin_y
    place_at $buffer $pin_x $pin_y
    puts "clock tree: [pin_name $pin] behind [$buffer getName]"
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Build the trees from the library's buffers and inverters, with the leaves
# aimed at sharper edges than the clock limit asks, for the typical corner
set_max_transition -clock_path $clock_tree_aim [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_leaf_sinks -apply_ndr none

# Speed up tree cells whose edge reads slower than clock_leaf_slew at the
# registers or clock_tree_slew above them, since routed trunks read slower than
# this estimate, and the typical corner allows 150 ps at register clock pins
for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    puts "clock tree: [speed_up_slow_clock_cells $clock_leaf_slew $clock_tree_slew] cells sped up"
}
detailed_placement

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
set ::clock_tree_built 1
if {[read_constraints $::env(SDC)]} {
    stop_flow "constraints name objects that the design lacks"
}
source flow/report.tcl
save_stage cts
