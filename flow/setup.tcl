# Libraries, constraints and wire models

source flow/settings.tcl
set setup_dir $::env(SETUP_DIR)
source [file join $setup_dir long_life.tcl]

# Technology, cells and SRAM abstracts with gate areas
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach abstract [lsort [glob [file join $setup_dir sram *.lef]]] {
    read_lef $abstract
}

# Slow corner up to placement, slow and fast from the clock tree on, as a stage
# asks by timing_corners; the SRAMs have only their typical view, in every corner
set sram_views [lsort [glob [file join $setup_dir sram *.lib]]]
if {[info exists timing_corners]} {
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        read_liberty -corner $corner $::env([string toupper $corner]_LIB)
        foreach view $sram_views {
            read_liberty -corner $corner $view
        }
    }
} else {
    read_liberty $::env(SLOW_LIB)
    foreach view $sram_views {
        read_liberty $view
    }
}

set_dont_use $dont_use_cells

proc stop_flow {message} {
    puts "ERROR: $message"
    exit 1
}

# Follow a clock net back through gates, buffers and inverters to its port,
# and note the first clock gate on the way
proc clock_source {net} {
    set gate ""
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $gate]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {$gate eq "" && [[$driver getMTerm] getName] eq $::clock_gate_output} {
            set gate [$inst getName]
        }
        set entry NULL
        foreach pin {CLK A} {
            set entry [$inst findITerm $pin]
            if {$entry ne "NULL"} {
                break
            }
        }
        if {$entry eq "NULL" || [$entry getNet] eq "NULL"} {
            return ""
        }
        set net [$entry getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Read constraints and list every name or pattern that matches nothing
proc read_constraints {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    set ::unmatched {}
    foreach query $queries {
        rename ::$query ::flow_plain_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::flow_plain_QUERY {*}$args]
            set options {}
            set patterns {}
            for {set index 0} {$index < [llength $args]} {incr index} {
                set word [lindex $args $index]
                if {$word in {-filter -of_objects}} {
                    lappend options $word [lindex $args [incr index]]
                } elseif {[string match -* $word]} {
                    lappend options $word
                } else {
                    lappend patterns {*}$word
                }
            }
            if {"-quiet" in $options} {
                return $found
            }
            if {[llength $patterns] && "-of_objects" ni $options} {
                foreach pattern $patterns {
                    if {![llength [::flow_plain_QUERY -quiet {*}$options $pattern]]} {
                        lappend ::unmatched "QUERY $pattern"
                    }
                }
            } elseif {![llength $found]} {
                lappend ::unmatched "QUERY $args"
            }
            return $found
        }]
    }
    read_sdc $sdc
    foreach query $queries {
        rename ::$query {}
        rename ::flow_plain_$query ::$query
    }
    foreach miss $::unmatched {
        puts "ERROR: constraint matches nothing: $miss"
    }
    return [llength $::unmatched]
}

# Estimate wires on the middle layers, clocks on their own layers, with the
# values that the kit's extraction rules give for each corner
proc set_wire_models {} {
    set corners [expr {[info exists ::timing_corners] ? $::timing_corners : {slow}}]
    foreach corner $corners {
        set scope [expr {[info exists ::timing_corners] ? [list -corner $corner] : {}}]
        dict for {layer values} $::wire_values($corner) {
            lassign $values capacitance resistance
            set_layer_rc {*}$scope -layer $layer -capacitance $capacitance -resistance [expr {$resistance / 1000.0}]
        }
        foreach via $::wire_vias {
            set_layer_rc {*}$scope -via $via -resistance [expr {$::via_resistance($corner) / 1000.0}]
        }
        set_wire_rc {*}$scope -signal -layers {met2 met3}
        set_wire_rc {*}$scope -clock -layers {met3 met4}
    }
}

# Open a saved stage
proc open_stage {path} {
    read_db $path
    if {[read_constraints $::env(SDC)]} {
        stop_flow "constraints name objects that the design lacks"
    }
    set_wire_models
}

# Keep the nets of the data ports as they are, so that repairs leave the
# buffers at the ports in place
proc keep_port_buffers {} {
    set clocks [list $::core_clock_port $::fabric_clock_port]
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getName] ni $clocks && [$bterm getNet] ne "NULL" && [$bterm getSigType] eq "SIGNAL"} {
            lappend nets [[$bterm getNet] getName]
        }
    }
    set_dont_touch $nets
}

# Run a router step beyond OpenROAD's commands where the router offers one;
# OpenROAD itself keeps clock nets to their layers by set_routing_layers alone
proc router_step {name args} {
    if {![info exists ::env(ROUTER_STEPS)]} {
        puts "router step $name: none in this router"
        return 0
    }
    source $::env(ROUTER_STEPS)
    puts "router step $name"
    ::step_$name {*}$args
    return 1
}

# Extract routed wires for each corner from the kit's rules: the slow corner
# takes the maximum and the fast one the minimum resistance and capacitance
proc extract_corners {} {
    foreach corner $::timing_corners {
        set spef [file join $::env(STAGE_DIR) $corner.spef]
        extract_parasitics -ext_model_file $::env([string toupper $corner]_RC)
        write_spef $spef
        read_spef -corner $corner $spef
    }
}

# Save a stage as database, DEF and netlist
proc save_stage {name} {
    set folder $::env(STAGE_DIR)
    write_db [file join $folder $name.odb]
    write_def [file join $folder $name.def]
    write_verilog [file join $folder $name.v]
    puts "saved [file join $folder $name.odb]"
}

# Keep the router's contacts off the pin ports that the kit's abstract gives
# without the contact that the cell has there (the first set port of the set
# scan flops, contact_keepout_pins): a contact of the router beside it merges
# with the cell's into one too long for the contact rule. Each port's li1
# shape, placed with its cell's orientation, becomes an obstruction on mcon;
# return the obstructions, for every route that may reach such a pin
proc add_contact_keepouts {} {
    set block [ord::get_db_block]
    set mcon_layer [[ord::get_db_tech] findLayer mcon]
    set keepouts {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        foreach {pattern pin_name} $::contact_keepout_pins {
            if {![string match $pattern [$master getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            set width [$master getWidth]
            set height [$master getHeight]
            set orient [$inst getOrient]
            foreach mpin [[$master findMTerm $pin_name] getMPins] {
                set boxes [$mpin getGeometry]
                if {[llength [lmap box $boxes {expr {[[$box getTechLayer] getName] eq "mcon" ? $box : [continue]}}]]} {
                    continue
                }
                foreach box $boxes {
                    if {[[$box getTechLayer] getName] ne "li1"} {
                        continue
                    }
                    set left [$box xMin]
                    set right [$box xMax]
                    set bottom [$box yMin]
                    set top [$box yMax]
                    if {$orient in {MY R180}} {
                        lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right
                    }
                    if {$orient in {MX R180}} {
                        lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top
                    }
                    lappend keepouts [odb::dbObstruction_create $block $mcon_layer \
                        [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
                }
            }
        }
    }
    return $keepouts
}
