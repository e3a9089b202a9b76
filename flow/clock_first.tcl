# Clock routing before the signals

# Names of the clock nets above the leaves, as a dict
proc upper_clock_names {} {
    set names [dict create]
    foreach port [list $::core_clock_port $::fabric_clock_port] {
        foreach net [dict get [clock_network $port] upper_nets] {
            dict set names [$net getName] 1
        }
    }
    return $names
}

# Set the pins of every other signal net aside, and return them with each
# net's dont_touch mark for put_signals_back; held cells, the spares among
# them, lose their mark for as long
proc set_signals_aside {upper_names} {
    set set_aside {}
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[dict exists $upper_names [$net getName]] || [$net getSigType] in {POWER GROUND} || ![llength [$net getITerms]]} {
            continue
        }
        lappend set_aside $net [$net getITerms] [$net isDoNotTouch]
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst isDoNotTouch]} {
                $inst setDoNotTouch 0
                lappend held $inst
            }
            $iterm disconnect
        }
    }
    return [list $set_aside $held]
}

proc put_signals_back {aside} {
    lassign $aside set_aside held
    foreach {net iterms touch} $set_aside {
        foreach iterm $iterms {
            $iterm connect $net
        }
        $net setDoNotTouch $touch
    }
    foreach inst $held {
        $inst setDoNotTouch 1
    }
}

proc route_clock_alone {options {call "clock alone"}} {
    puts "route call: $call"
    if {![router_step route_clock_alone {*}$options]} {
        detailed_route {*}$options
    }
}

# Put a diode beside each clock pin that the clock's own wires leave over the
# antenna ratio and route those nets again, still alone, since the full route
# cures such a net by moving it onto met1 and met2; return the diodes
proc add_clock_diodes {antenna_file options} {
    set block [ord::get_db_block]
    set diodes {}
    if {![check_antennas -report_file $antenna_file]} {
        puts "clock first: 0 diodes beside clock pins over the antenna ratio"
        return $diodes
    }
    set channel [open $antenna_file]
    set lines [split [read $channel] "\n"]
    close $channel
    # Take only the pins with a layer over the ratio, since the report lists
    # every pin of a net that has one
    foreach line $lines {
        if {[regexp {^Net:\s+(\S+)} $line -> name]} {
            set net [$block findNet $name]
            odb::dbWire_destroy [$net getWire]
        } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> inst_name pin_name]} {
            set inst [$block findInst $inst_name]
            set over 0
        } elseif {[string match {*(VIOLATED)*} $line] && !$over} {
            set over 1
            set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::diode_cell] clock_diode[llength $diodes]]
            [$diode findITerm DIODE] connect $net
            $diode setLocation {*}[$inst getLocation]
            $diode setPlacementStatus PLACED
            lappend diodes $diode
        }
    }

    # Place the diodes with every other cell held where it is
    set moved {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend moved $inst
        }
    }
    detailed_placement
    foreach inst $moved {
        $inst setPlacementStatus PLACED
    }
    global_connect
    puts "clock first: [llength $diodes] diodes beside clock pins over the antenna ratio"
    route_clock_alone $options "clock diodes"

    # A diode that the router joins to the net only through the top clock
    # layer leaves the wire below at the gate unprotected: route each net
    # that is still over the ratio again alone, with that layer kept off its
    # diodes and the cells over the ratio, so that the diode joins lower down
    set top_layer [[ord::get_db_tech] findLayer [lindex [split $::clock_layers -] end]]
    set grow [ord::microns_to_dbu $::clock_diode_keepout]
    for {set round 1} {$round <= $::clock_diode_rounds} {incr round} {
        set again_file "[file rootname $antenna_file]_again.rpt"
        if {![check_antennas -report_file $again_file]} {
            break
        }
        set keepouts {}
        set channel [open $again_file]
        set lines [split [read $channel] "\n"]
        close $channel
        set nets {}
        foreach line $lines {
            if {[regexp {^Net:\s+(\S+)} $line -> name]} {
                set net [$block findNet $name]
            } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> inst_name pin_name]} {
                set inst [$block findInst $inst_name]
                set over 0
            } elseif {[string match {*(VIOLATED)*} $line] && !$over} {
                set over 1
                set net_diodes [lmap iterm [$net getITerms] {
                    expr {[lsearch -exact $diodes [$iterm getInst]] >= 0 ? [$iterm getInst] : [continue]}
                }]
                if {![llength $net_diodes]} {
                    continue
                }
                if {[lsearch -exact $nets $net] < 0} {
                    lappend nets $net
                }
                foreach cell [concat [list $inst] $net_diodes] {
                    set box [$cell getBBox]
                    lappend keepouts [odb::dbObstruction_create $block $top_layer \
                        [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
                }
            }
        }
        if {![llength $nets]} {
            break
        }
        foreach net $nets {
            puts "clock first: round $round, routing [$net getName] again with [$top_layer getName] kept off its diodes"
            odb::dbWire_destroy [$net getWire]
        }
        route_clock_alone $options "clock diodes, round $round"
        foreach keepout $keepouts {
            odb::dbObstruction_destroy $keepout
        }
    }
    return $diodes
}

# Tapered pieces of a net's wire, those that the router wrote without the
# net's wide rule, and pieces off the rule's layers, that do not lie wholly
# within reach um of a pin of the net, as a list of {layer x1 y1 x2 y2} in
# database units: the clock rule check allows either only within that reach
proc far_tapered_pieces {net reach} {
    if {[$net getNonDefaultRule] eq "NULL"} {
        return {}
    }
    set reach [ord::microns_to_dbu $reach]
    set pins [clock_metal::pin_boxes $net]
    set far {}
    foreach piece [lindex [clock_metal::pieces $net] 0] {
        lassign $piece layer ruled x1 y1 x2 y2
        if {(!$ruled || $layer ni $::long_life(clock_rule_layers))
            && ![clock_metal::near_pin [list $x1 $y1 $x2 $y2] $pins $reach]} {
            lappend far [list $layer $x1 $y1 $x2 $y2]
        }
    }
    return $far
}

# Route again, alone, each clock net above the leaves that the clock route
# left with tapered wire away from its pins, where the router could not keep
# the wide rule's spacing: the piece's place, grown by margin um, is kept off
# its layer for that route, so that the net finds another way past; return
# every net of upper_names that carries such wire afterwards, since the route
# can push a neighbour into taper
proc reroute_tapered_clock {upper_names reach margin options} {
    set block [ord::get_db_block]
    set tapered [dict create]
    foreach name [dict keys $upper_names] {
        set net [$block findNet $name]
        set pieces [far_tapered_pieces $net $reach]
        if {[llength $pieces]} {
            dict set tapered $name $pieces
        }
    }
    puts "clock first: [dict size $tapered] nets above the leaves with tapered wire beyond $reach um of a pin"
    if {![dict size $tapered]} {
        return {}
    }
    set grow [ord::microns_to_dbu $margin]
    set keepouts {}
    dict for {name pieces} $tapered {
        puts "clock first: routing $name again, away from [llength $pieces] tapered pieces"
        odb::dbWire_destroy [[$block findNet $name] getWire]
        foreach piece $pieces {
            lassign $piece layer x1 y1 x2 y2
            lappend keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
                [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
        }
    }
    route_clock_alone $options "clock taper"
    foreach keepout $keepouts {
        odb::dbObstruction_destroy $keepout
    }
    set left {}
    foreach name [dict keys $upper_names] {
        if {[llength [far_tapered_pieces [$block findNet $name] $reach]]} {
            lappend left $name
        }
    }
    puts "clock first: [llength $left] nets still with tapered wire beyond $reach um of a pin"
    return $left
}

# Hold nets as special wiring, and return them with their marks for set_free
proc hold_nets {nets} {
    set held {}
    foreach net $nets {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lappend held $net [$net isDoNotTouch]
        $net setDoNotTouch 1
        $net setSpecial
    }
    return $held
}

proc set_free {held} {
    foreach {net touch} $held {
        $net clearSpecial
        $net setDoNotTouch $touch
    }
}

# Route the given clock nets again as the route stage does, clock first,
# within their guides and pins grown by the rule's spacing and the taper
# reach. Other nets with wire on the rule's layers there lose it and have
# their pins set aside; the clock nets are routed alone among the other
# clock nets above the leaves, with every other net held as special wiring
# and the supply, SRAM and cell metal near their pins kept out, and again
# where tapered away from their pins; the cleared nets are then routed
# around the clock held wider, with the router's contacts kept off the set
# scan flops' set ports as in the route stage. Return the clock nets still
# tapered away from their pins
proc route_clock_again {touched options} {
    set block [ord::get_db_block]
    set rule_layers $::long_life(clock_rule_layers)
    set rule_spacing [clock_metal::rule_spacing]
    set upper_names [upper_clock_names]

    # Guides of the new pins
    global_route -start_incremental
    dict for {name net} $touched {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental

    # Boxes around the nets, wide enough for the detours of the taper rounds,
    # and boxes around their pins, grown by the taper keep-out, where wire on
    # any routing layer may shut a changed cell's pin off from the router
    set grow [expr {[tcl::mathfunc::max {*}[dict values $rule_spacing]] + [ord::microns_to_dbu $::clock_taper_reach]}]
    set pin_grow [ord::microns_to_dbu $::clock_taper_keepout]
    set regions {}
    set pin_regions {}
    dict for {name net} $touched {
        set boxes [lmap guide [$net getGuides] {
            set box [$guide getBox]
            list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
        foreach box [concat $boxes [clock_metal::pin_boxes $net]] {
            lassign $box x1 y1 x2 y2
            lappend regions [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
        }
        foreach box [clock_metal::pin_boxes $net] {
            lassign $box x1 y1 x2 y2
            lappend pin_regions [list [expr {$x1 - $pin_grow}] [expr {$y1 - $pin_grow}] [expr {$x2 + $pin_grow}] [expr {$y2 + $pin_grow}]]
        }
    }
    set tech [ord::get_db_tech]
    set lowest [[$tech findLayer $::bottom_layer] getRoutingLevel]
    set highest [[$tech findLayer $::top_layer] getRoutingLevel]
    set routing_layers [lmap layer [$tech getLayers] {
        expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest
            ? [$layer getName] : [continue]}
    }]

    # Take the other nets' wires there away and set their pins aside, with
    # the cells that they hold, the spares among them, free for as long
    set cleared {}
    set held_cells {}
    foreach net [$block getNets] {
        if {[dict exists $upper_names [$net getName]] || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        foreach box [clock_metal::wire_boxes $net $routing_layers] {
            lassign $box layer x1 y1 x2 y2
            set near 0
            foreach region [expr {$layer in $rule_layers ? [concat $regions $pin_regions] : $pin_regions}] {
                lassign $region rx1 ry1 rx2 ry2
                if {$x1 < $rx2 && $x2 > $rx1 && $y1 < $ry2 && $y2 > $ry1} {
                    set near 1
                    break
                }
            }
            if {$near} {
                odb::dbWire_destroy [$net getWire]
                lappend cleared $net [$net getITerms] [$net isDoNotTouch]
                $net setDoNotTouch 0
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[$inst isDoNotTouch]} {
                        $inst setDoNotTouch 0
                        lappend held_cells $inst
                    }
                    $iterm disconnect
                }
                break
            }
        }
    }

    # Route the clock nets alone
    set held [hold_nets [lmap net [$block getNets] {expr {[dict exists $upper_names [$net getName]] ? [continue] : $net}}]]
    set keepouts [clock_metal::keepouts [clock_metal::fixed_near_pins $touched $rule_layers \
        [ord::microns_to_dbu $::clock_taper_reach]] $rule_spacing]
    puts "clock balance: routing [dict size $touched] clock nets again, [expr {[llength $cleared] / 3}] nets cleared around them,\
        [expr {[llength $held] / 2}] held, [llength $keepouts] keep-outs near their pins"
    route_clock_alone $options "clock balance"
    for {set round 1} {$round <= $::clock_taper_rounds} {incr round} {
        set left [reroute_tapered_clock $upper_names $::clock_taper_reach $::clock_taper_keepout $options]
        if {![llength $left]} {
            break
        }
    }
    clock_metal::remove_keepouts $keepouts
    set_free $held
    put_signals_back [list $cleared $held_cells]

    # Route the cleared nets around every clock net above the leaves held wider
    set held [hold_nets [dict values [dict map {name value} $upper_names {$block findNet $name}]]]
    set widened [clock_metal::hold_wider [lmap {net touch} $held {set net}] $rule_layers $rule_spacing]
    set contact_keepouts [add_contact_keepouts]
    puts "route call: cleared nets"
    detailed_route -output_drc [file join $::env(STAGE_DIR) violations.rpt] -bottom_routing_layer $::bottom_layer \
        -top_routing_layer $::top_layer -verbose 1
    foreach keepout $contact_keepouts {
        odb::dbObstruction_destroy $keepout
    }
    clock_metal::release $widened
    set_free $held
    return $left
}

# Route again, clock first, each clock net above the leaves that other metal
# comes within the rule's spacing of beyond the allowed reach of its pins, and
# the clock net above the leaves on the other side of such a place, for up to
# clock_spacing_rounds rounds. The router keeps only the kit's spacing where it
# tapers the wide wire at a pin, and a signal route can come that close to
# such a taper (run record 34). Return the places left
proc route_spacing_again {upper_nets rule_layers rule_spacing options} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set every_clock [lindex [clock_metal::clock_nets] 1]
    for {set round 1} {1} {incr round} {
        set near {}
        foreach place [clock_metal::places $upper_nets $every_clock $rule_layers $rule_spacing] {
            if {[dict get $place reach] > $::clock_spacing_pin_reach * $units} {
                lappend near $place
            }
        }
        if {![llength $near] || $round > $::clock_spacing_rounds} {
            return $near
        }
        set touched [dict create]
        foreach place $near {
            foreach name [list [dict get $place clock] [dict get $place owner]] {
                if {[dict exists $upper_nets $name]} {
                    dict set touched $name [dict get $upper_nets $name]
                }
            }
        }
        puts "clock spacing: round $round, [llength $near] places, routing [dict size $touched] clock nets again"
        route_clock_again $touched $options
    }
}
