# Detailed routing stage

set timing_corners {slow fast}
source flow/setup.tcl
source flow/clock_network.tcl
source flow/clock_first.tcl
source flow/clock_metal.tcl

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

# Route the nets above the leaves alone first, on met3 and met4 only: set the
# pins of every other signal net aside, route, and put them back. Among the
# signals the wide wires step down to met1 and met2 to change tracks, and
# even alone they do so unless the lowest layer is met3
set block [ord::get_db_block]
set upper_names [upper_clock_names]
set set_aside [set_signals_aside $upper_names]
puts "clock first: [dict size $upper_names] nets above the leaves, [expr {[llength [lindex $set_aside 0]] / 3}] nets set aside"
set clock_options [list -output_drc [file join $::env(STAGE_DIR) clock_violations.rpt] \
    -bottom_routing_layer [lindex [split $clock_layers -] 0] -top_routing_layer [lindex [split $clock_layers -] end] -verbose 1]

# Keep the clock wires the rule's spacing from the supply wiring and from
# the SRAMs' and cells' metal on the rule's layers near the clock pins, where
# the router tapers the wide wire and keeps only the kit's spacing; away from
# the pins it keeps the rule's spacing from them itself
set rule_layers $long_life(clock_rule_layers)
set rule_spacing [clock_metal::rule_spacing]
set upper_nets [dict map {name value} $upper_names {$block findNet $name}]
set fixed_near [clock_metal::fixed_near_pins $upper_nets $rule_layers [ord::microns_to_dbu $clock_taper_reach]]
set fixed_keepouts [clock_metal::keepouts $fixed_near $rule_spacing]
puts "clock first: [llength $fixed_keepouts] keep-outs around supply, SRAM and cell metal on $rule_layers near clock pins"
route_clock_alone $clock_options
add_clock_diodes [file join $::env(STAGE_DIR) clock_antennas.rpt] $clock_options

# Route again, alone, each net that the clock route left with tapered wire
# away from its pins (in L2 of run record 21 one register-file branch beside an
# SRAM, written as taper by the router where the wide rule's spacing was not
# kept)
for {set round 1} {$round <= $clock_taper_rounds} {incr round} {
    if {![llength [reroute_tapered_clock $upper_names $clock_taper_reach $clock_taper_keepout $clock_options]]} {
        break
    }
}
clock_metal::remove_keepouts $fixed_keepouts
put_signals_back $set_aside

# Fill the gaps with decap before the signals are routed, so that the router
# works around them, and the gaps of one or two sites with fill cells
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

# Keep the router's contacts off the set ports of the set scan flops
set contact_keepouts [add_contact_keepouts]
puts "contact keep-outs: [llength $contact_keepouts] pin ports"

# Hold the clock's wires as special wiring while the rest is routed, since
# the router otherwise moves them aside onto met2 where signals press, and
# does so under dont_touch too
set held {}
foreach name [dict keys $upper_names] {
    set net [$block findNet $name]
    if {![$net isDoNotTouch] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        $net setSpecial
        lappend held $net
    }
}

# Hold the clock wires wider by the rule's extra spacing, via pads too,
# since the router keeps special wiring to the kit's spacing only
set widened [clock_metal::hold_wider $held $rule_layers $rule_spacing]
puts "clock first: [llength $widened] held clock nets widened on $rule_layers"

# Route the rest around the clock, cure the antennas and save before
# extraction, which drops the router's patches
set violations_file [file join $::env(STAGE_DIR) violations.rpt]
puts "route call: signals"
detailed_route -output_drc $violations_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
clock_metal::release $widened
foreach net $held {
    $net setDoNotTouch 0
    $net clearSpecial
}

# Route again, clock first, the clock nets that other metal comes too near
route_spacing_again $upper_nets $rule_layers $rule_spacing $clock_options

# Cure the antenna faults that the held clock wires keep, with the clock free
if {[check_antennas]} {
    puts "route call: antennas"
    detailed_route -output_drc $violations_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}
foreach keepout $contact_keepouts {
    odb::dbObstruction_destroy $keepout
}
global_connect
save_stage route

# Count what the router and the antenna check leave on the whole layout,
# since the signal route also counts faults among the widened clock wires
drt::check_drc -output_file $violations_file
set channel [open $violations_file]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file [file join $::env(STAGE_DIR) antennas.rpt]]

# Measure the clock wires' spacing from all other metal on the saved layout
set every_clock [lindex [clock_metal::clock_nets] 1]
set places [clock_metal::places $upper_nets $every_clock $rule_layers $rule_spacing]
lassign [clock_metal::report $places [file join $::env(STAGE_DIR) clock_spacing.txt] route.odb $clock_spacing_pin_reach] \
    spacing_table spacing_beyond
foreach line $spacing_table {
    puts "clock spacing: $line"
}

extract_corners
set wire_source extracted
source flow/report.tcl
set channel [open [file join $::env(STAGE_DIR) summary.txt] a]
puts $channel "router_violations $violations"
puts $channel "antenna_violations $antennas"
puts $channel "decap_cells $decap_count"
puts $channel [format "decap_gate_area_um2 %.0f" $decap_area]
puts $channel "clock_spacing_places [llength $places]"
puts $channel "clock_spacing_places_beyond_pin_reach [llength $spacing_beyond]"
close $channel
puts "router_violations $violations"
puts "antenna_violations $antennas"
puts "clock_spacing_places [llength $places], [llength $spacing_beyond] farther than $clock_spacing_pin_reach um from a clock pin"

# Fail on other metal within the rule's spacing of a clock wire beyond the
# allowed reach of its pins, keeping the database for a look
if {[llength $spacing_beyond]} {
    file rename -force [file join $::env(STAGE_DIR) route.odb] [file join $::env(STAGE_DIR) route_failed.odb]
    stop_flow "[llength $spacing_beyond] places of other metal lie within the clock wire rule's spacing, listed in\
        [file join $::env(STAGE_DIR) clock_spacing.txt]"
}
