# Detailed routing stage

set timing_corners {slow fast}
source flow/setup.tcl
source flow/clock_network.tcl

# Start only from a global route without overflow and with timing nearly met
set global_summary [dict create]
set channel [open [file join $::env(FLOW_DIR) global_route summary.txt]]
foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2} {
        dict set global_summary {*}$line
    }
}
close $channel
if {[dict get $global_summary overflow_edges_beyond_tracks] > 0} {
    stop_flow "the global route has [dict get $global_summary overflow_edges_beyond_tracks] gcell edges beyond their tracks"
}
if {[dict get $global_summary setup_wns_slow_ns] < $route_least_setup} {
    stop_flow "setup misses by [dict get $global_summary setup_wns_slow_ns] ns on global routes"
}

set ::clock_tree_built 1
open_stage [file join $::env(FLOW_DIR) global_route global_route.odb]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill the gaps with decap before routing, so that the router works around
# them, and the gaps of one or two sites with fill cells
filler_placement [concat $decap_cells $decap_gap_cells]
global_connect
set decap_count 0
set decap_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $decap_gate_area $master]} {
        incr decap_count
        set decap_area [expr {$decap_area + [dict get $decap_gate_area $master]}]
    }
}
puts [format "decap: %d cells, %.0f um2 of gate" $decap_count $decap_area]

# Route, cure the antennas and save before extraction, which drops the router's patches
set violations_file [file join $::env(STAGE_DIR) violations.rpt]
detailed_route -output_drc $violations_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
global_connect
save_stage route

# Count what the router and the antenna check leave
set channel [open $violations_file]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file [file join $::env(STAGE_DIR) antennas.rpt]]

extract_corners
set wire_source extracted
source flow/report.tcl
set channel [open [file join $::env(STAGE_DIR) summary.txt] a]
puts $channel "router_violations $violations"
puts $channel "antenna_violations $antennas"
puts $channel "decap_cells $decap_count"
puts $channel [format "decap_gate_area_um2 %.0f" $decap_area]
close $channel
puts "router_violations $violations"
puts "antenna_violations $antennas"
