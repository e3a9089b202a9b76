# ECO placement and repair: the new cone on the base's final layout in the
# first round, and a repair of the new logic on the routed ECO layout after

set timing_corners {slow fast}
source flow/setup.tcl
source flow/eco_edit.tcl
source flow/eco_legalize.tcl
set ::clock_tree_built 1
set folder $::env(STAGE_DIR)
set round $::env(ECO_ROUND)

# Read the places where the router found no access to a new cell's pin
set eco_avoid [dict create]
if {[info exists ::env(ECO_AVOID)] && [file exists $::env(ECO_AVOID)]} {
    set channel [open $::env(ECO_AVOID)]
    foreach line [split [read $channel] "\n"] {
        if {[llength $line] == 3} {
            dict lappend eco_avoid [lindex $line 0] [lrange $line 1 2]
        }
    }
    close $channel
}

# Open the base's final layout, or the last round's
if {$round == 1} {
    open_stage [file join $::env(BASE_DIR) final $design.odb]
} else {
    open_stage [file join $::env(ECO_FROM) $design.odb]
}
set block [ord::get_db_block]

# Note each net's pins and each cell's master and place before the edit
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
                list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
            }]]
        }
    }
    return $pins
}
set before [net_pins]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set eco_cells [dict create]
if {$round > 1} {
    set channel [open $::env(ECO_CELLS)]
    foreach name [split [string trim [read $channel]] "\n"] {
        dict set eco_cells $name 1
    }
    close $channel
}

# Replace the cone of the changed registers, and start each new cell among
# the cells it joins, those that stand first
if {$round == 1} {
    set edit [apply_eco_cone $::env(ECO_CONE)]
} else {
    set edit [dict create registers [eco_cone_registers $::env(ECO_CONE)] added {} removed {} nets {} swept {}]
}
set registers [dict get $edit registers]
if {$round == 1} {
    global_connect
    set start [dict create]
    foreach name [dict get $edit added] {
        dict set eco_cells $name 1
    }
    for {set pass 0} {$pass < 4} {incr pass} {
        foreach name [dict get $edit added] {
            set points {}
            foreach iterm [[$block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [[$other getInst] getName]
                    if {$neighbour eq $name} {
                        continue
                    } elseif {[dict exists $start $neighbour]} {
                        lappend points [dict get $start $neighbour]
                    } elseif {![dict exists $eco_cells $neighbour]} {
                        lappend points [[$other getInst] getLocation]
                    }
                }
            }
            if {[llength $points]} {
                set x [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points])}]
                set y [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points])}]
                dict set start $name [list $x $y]
            }
        }
    }
    foreach name [dict get $edit added] {
        if {![dict exists $start $name]} {
            stop_flow "eco: new cell $name joins nothing that stands"
        }
    }
}

# Hold every cell of the base where it stands
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $eco_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend standing [$inst getName]
    }
}
proc open_nets {cells extra} {
    set nets [dict create]
    foreach name $extra {
        dict set nets $name 1
    }
    dict for {name flag} $cells {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                dict set nets [[$iterm getNet] getName] 1
            }
        }
    }
    return $nets
}
proc held_nets {open} {
    set held [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![dict exists $open [$net getName]]} {
            dict set held [$net getName] 1
        }
    }
    return $held
}
set eco_covered {}
if {$round == 1} {
    eco_legalize [dict get $edit added] $start [held_nets [open_nets $eco_cells [dict get $edit nets]]]
}

# Time the changed paths: in the first round on the sign-off's parasitics,
# the changed nets estimated; after, on the last round's extraction
proc time_changes {} {
    set changed [file join $::folder changed_nets.txt]
    set after [net_pins]
    set channel [open $changed w]
    dict for {name pins} $::before {
        if {![dict exists $after $name] || [dict get $after $name] ne $pins} {
            puts $channel $name
        }
    }
    close $channel
    estimate_parasitics -placement
    foreach {corner source} $::parasitics {
        set spef [file join $::folder spef_$corner.spef]
        exec scripts/spef_drop_nets --spef $source --nets $changed --out $spef >@ stdout
        read_spef -corner $corner $spef
    }
    set data_pins [lmap register $::registers {get_pins -of_objects [get_cells $register] -filter "name == D"}]
    report_checks -path_delay max -to $data_pins -group_path_count 3 -digits 3 -fields {slew cap fanout}
    report_checks -path_delay min -to $data_pins -group_path_count 3 -digits 3
    report_worst_slack -max
    report_worst_slack -min
}
if {$round == 1} {
    set parasitics [list slow [file join $::env(BASE_PARASITICS) ss_100C_1v60.spef] \
        fast [file join $::env(BASE_PARASITICS) ff_n40C_1v95.spef]]
} else {
    set parasitics [list slow [file join $::env(ECO_FROM) slow.spef] fast [file join $::env(ECO_FROM) fast.spef]]
}
time_changes

# Repair slew, setup and hold on the new logic alone
set open [open_nets $eco_cells [dict get $edit nets]]
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $eco_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $open [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin

# Aim setup repair further at the changed registers alone, by a larger
# uncertainty at their clock pins for this session, since the held paths
# elsewhere can't gain and would stop a repair with a margin
set clock_pins [lmap register $registers {get_pins -of_objects [get_cells $register] -filter "name == CLK"}]
set_clock_uncertainty -setup [expr {$eco_clock_uncertainty + $eco_setup_aim}] $clock_pins
repair_timing -setup -setup_margin 0
unset_clock_uncertainty -setup $clock_pins
repair_timing -hold -hold_margin $hold_margin
foreach object $held {
    $object setDoNotTouch 0
}

# Legalize the cells that repair added or resized
set targets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        dict set eco_cells $name 1
        dict set targets $name [$inst getLocation]
    } elseif {[dict exists $eco_cells $name] && [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        dict set targets $name [$inst getLocation]
    }
}
if {[dict size $targets]} {
    eco_legalize [dict keys $targets] $targets [held_nets [open_nets $targets [dict get $edit nets]]]
}
foreach name $standing {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
time_changes

# Fill the gaps that new, moved and swept cells leave, and join the supplies
filler_placement -prefix ECO${round}_FILL_ [concat $decap_cells $fill_cells]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER" && [$iterm getNet] eq "NULL"} {
            $iterm connect [$block findNet $power_net]
        } elseif {$type eq "GROUND" && [$iterm getNet] eq "NULL"} {
            $iterm connect [$block findNet $ground_net]
        }
    }
}
check_placement

# Take the wires off every net whose pins changed, moved or were resized, for the router
set moved [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
            && [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        dict set moved $name 1
    }
}
set after [net_pins]
set rerouted {}
dict for {name pins} $after {
    set changed [expr {![dict exists $before $name] || [dict get $before $name] ne $pins}]
    foreach pin $pins {
        if {[dict exists $moved [lindex $pin 0]]} {
            set changed 1
        }
    }
    if {$changed} {
        lappend rerouted $name
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Write the round's changes, and the cells that the ECO has added so far
set channel [open [file join $folder eco_cells.txt] w]
foreach name [lsort [dict keys $eco_cells]] {
    if {[$block findInst $name] ne "NULL"} {
        puts $channel $name
    }
}
close $channel
set channel [open [file join $folder eco_places.txt] w]
set channel_changes [open [file join $folder eco_changes.txt] w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        puts $channel [list $name {*}[$inst getLocation]]
        puts $channel_changes "added [[$inst getMaster] getName] $name"
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        puts $channel [list $name {*}[$inst getLocation]]
        puts $channel_changes "resized [[$inst getMaster] getName] $name"
    }
}
dict for {name place} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        puts $channel_changes "removed [lindex $place 0] $name"
    }
}
foreach name [lsort $rerouted] {
    puts $channel_changes "net $name"
}
close $channel
close $channel_changes
puts "eco: round $round, [llength $rerouted] nets to route"
save_stage eco_place
