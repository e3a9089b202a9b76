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

# Slow corner; the SRAMs have only their typical view
read_liberty $::env(SLOW_LIB)
foreach view [lsort [glob [file join $setup_dir sram *.lib]]] {
    read_liberty $view
}

set_dont_use $dont_use_cells

proc stop_flow {message} {
    puts "ERROR: $message"
    exit 1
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

# Estimate wires on the middle layers, clocks on their own layers
proc set_wire_models {} {
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock -layers {met3 met4}
}

# Open a saved stage
proc open_stage {path} {
    read_db $path
    if {[read_constraints $::env(SDC)]} {
        stop_flow "constraints name objects that the design lacks"
    }
    set_wire_models
}

# Save a stage as database and DEF
proc save_stage {name} {
    set folder $::env(STAGE_DIR)
    write_db [file join $folder $name.odb]
    write_def [file join $folder $name.def]
    puts "saved [file join $folder $name.odb]"
}
