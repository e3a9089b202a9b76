# Global routing stage

set timing_corners {slow fast}
source flow/setup.tcl
source flow/clock_network.tcl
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
dict for {layer share} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $share
}
set congestion_file [file join $::env(STAGE_DIR) congestion.rpt]
file delete $congestion_file
global_route -congestion_report_file $congestion_file -allow_congestion -verbose

keep_port_buffers

# Repair the timing on routed wires by sizing and buffers alone, since these
# estimates read worse than the extraction and logic rebuilt here gains nothing
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental

# Protect long nets into gates, the SRAM inputs among them, with a margin
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement
global_connect

# Route the final netlist once more in full, so that the guides come from
# complete rounds against congestion rather than from the incremental update
file delete $congestion_file
global_route -congestion_report_file $congestion_file -allow_congestion

# Count the gcell edges over the reserved capacity, and those over the tracks
# themselves; every layer keeps back the same share, so capacity / (1 - share)
# is the track count
set overflow 0
set beyond_tracks 0
set share [tcl::mathfunc::max {*}[dict values $routing_adjustment]]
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
