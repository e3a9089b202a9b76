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
# net's dont_touch mark for put_signals_back
proc set_signals_aside {upper_names} {
    set set_aside {}
    foreach net [[ord::get_db_block] getNets] {
        if {[dict exists $upper_names [$net getName]] || [$net getSigType] in {POWER GROUND} || ![llength [$net getITerms]]} {
            continue
        }
        lappend set_aside $net [$net getITerms] [$net isDoNotTouch]
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            $iterm disconnect
        }
    }
    return $set_aside
}

proc put_signals_back {set_aside} {
    foreach {net iterms touch} $set_aside {
        foreach iterm $iterms {
            $iterm connect $net
        }
        $net setDoNotTouch $touch
    }
}

proc route_clock_alone {options} {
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
    route_clock_alone $options
    return $diodes
}
