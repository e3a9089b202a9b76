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
