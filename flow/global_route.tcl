# Global routing stage

set timing_corners {slow fast}
source flow/setup.tcl
source flow/clock_network.tcl
source flow/clock_tree.tcl
set ::clock_tree_built 1
open_stage [file join $::env(FLOW_DIR) repair repair.odb]

# Keep signals on met1 to met4 and the trunks on met3 and met4, and leave the
# detailed router room on the lower layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set upper_nets {}
foreach port [list $core_clock_port $fabric_clock_port] {
    lappend upper_nets {*}[lmap net [dict get [clock_network $port] upper_nets] {$net getName}]
}
router_step keep_layers $upper_nets $clock_layers

# Route the nets above the leaves without their wide rule, and give it back
# for timing and for the detailed router: with the rule, the global router
# moves such a net to met1 or met2, which the rule leaves narrow, wherever met3
# or met4 lacks the three tracks, and the detailed router then keeps it there
proc route_without_clock_rule {args} {
    set ruled {}
    foreach port [list $::core_clock_port $::fabric_clock_port] {
        foreach net [dict get [clock_network $port] upper_nets] {
            if {[$net getNonDefaultRule] ne "NULL"} {
                lappend ruled $net [$net getNonDefaultRule]
                $net setNonDefaultRule NULL
            }
        }
    }
    global_route {*}$args
    foreach {net rule} $ruled {
        $net setNonDefaultRule $rule
    }
}
dict for {layer share} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $share
}
set congestion_file [file join $::env(STAGE_DIR) congestion.rpt]
file delete $congestion_file
route_without_clock_rule -congestion_report_file $congestion_file -allow_congestion -verbose

keep_port_buffers

# Keep met3 and met4 back along the first routes of the nets above the leaves,
# so that the final route moves signals out of the clock's corridors and the
# wide wires find their tracks free in the detailed router
set guide_file [file join $::env(STAGE_DIR) clock.guide]
write_guides $guide_file
set channel [open $guide_file]
set guide_lines [split [read $channel] "\n"]
close $channel
set upper_set [dict create]
foreach name $upper_nets {
    dict set upper_set $name 1
}
set net ""
set corridors 0
foreach line $guide_lines {
    if {[llength $line] == 1 && $line ni {( )}} {
        set net $line
    } elseif {[llength $line] == 5 && [dict exists $upper_set $net] && [lindex $line 4] in $clock_corridor_layers} {
        lassign $line x1 y1 x2 y2 layer
        set_global_routing_region_adjustment [lmap value [list $x1 $y1 $x2 $y2] {ord::dbu_to_microns $value}] \
            -layer $layer -adjustment $clock_corridor_share
        incr corridors
    }
}
puts "clock corridors: $corridors guide boxes keep [expr {round(100 * $clock_corridor_share)}]% of their layer back"

# Balance the tree again on routed wires ahead of the repairs, at the heads
# and leaves, since the placement estimate of the tree stage misjudges the
# spread of its branches, and time the wires again once the slowed cells are
# legal
estimate_parasitics -global_routing
global_route -start_incremental
set levels [clock_tree_levels]
puts "clock tree: [balance_clock_cells $core_clock_port [dict get $levels heads] $clock_balance_slew] branch heads slowed"
puts "clock tree: [balance_clock_cells $core_clock_port [dict keys [dict get $levels gate_branches]] $clock_branch_balance_slew]\
    gated branch buffers slowed"
puts "clock tree: [balance_clock_cells $core_clock_port [dict get $levels leaves] $clock_leaf_slew] leaf buffers slowed"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters $clock_slowing_cells -left $clock_cell_padding -right $clock_cell_padding
place_gate_heads [dict get $levels gate_heads] [dict get $levels gate_branches] [dict get $levels pre_heads]
global_route -end_incremental

# Repair the timing on routed wires by sizing and buffers alone, since these
# estimates read worse than the extraction and logic rebuilt here gains nothing
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Protect long nets into gates, the SRAM inputs among them, with a margin
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement
global_connect

# Route the final netlist once more in full, so that the guides come from
# complete rounds against congestion rather than from the incremental update
file delete $congestion_file
route_without_clock_rule -congestion_report_file $congestion_file -allow_congestion

# Repair setup once more on the full routes, which read worse than the
# incremental update that the first repair timed, and route again in full
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement
global_connect
file delete $congestion_file
route_without_clock_rule -congestion_report_file $congestion_file -allow_congestion

# Count the gcell edges over the reserved capacity, and those over the tracks
# themselves; an edge keeps back at most the largest layer share and, in a
# clock corridor, the corridor's share of the rest, so capacity over what that
# leaves bounds the track count
set overflow 0
set beyond_tracks 0
set share [expr {1.0 - (1.0 - [tcl::mathfunc::max {*}[dict values $routing_adjustment]]) * (1.0 - $clock_corridor_share)}]
if {[file exists $congestion_file]} {
    set channel [open $congestion_file]
    foreach {- capacity usage} [regexp -all -inline {capacity:([0-9]+) usage:([0-9]+)} [read $channel]] {
        incr overflow
        if {$usage > $capacity / (1.0 - $share)} {
            incr beyond_tracks
        }
    }
    close $channel
}
write_guides [file join $::env(STAGE_DIR) route.guide]

set wire_source global_routing
source flow/report.tcl
set channel [open [file join $::env(STAGE_DIR) summary.txt] a]
puts $channel "overflow_edges $overflow"
puts $channel "overflow_edges_beyond_tracks $beyond_tracks"
close $channel
puts "overflow_edges $overflow, of which $beyond_tracks beyond the tracks"
save_stage global_route
