# Change in metal alone: a gate-level patch mapped onto free spares

if {[info exists ::env(ECO_BEFORE_SPEF)]} {
    set timing_corners {slow fast}
}
source flow/setup.tcl
source flow/clock_network.tcl
set folder $::env(STAGE_DIR)
read_db $::env(ECO_DB)
set block [ord::get_db_block]

# The one instance of a register or cell, by its name without escapes and
# without the suffix that synthesis gives registers
proc find_inst {name} {
    if {![info exists ::plain_names]} {
        set ::plain_names [dict create]
        foreach inst [$::block getInsts] {
            dict lappend ::plain_names [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}] $inst
        }
    }
    set found [expr {[dict exists $::plain_names $name] ? [dict get $::plain_names $name] : {}}]
    if {[llength $found] != 1} {
        stop_flow "eco: [llength $found] instances are named $name, not one"
    }
    return [lindex $found 0]
}

# The net on a pin of the one instance that matches a pattern
proc pin_net {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        stop_flow "eco: $name has no net on $pin"
    }
    return [$iterm getNet]
}

# The single load of a net that is a cell of a given master
proc load_of_master {net master} {
    set found [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $master ? [$iterm getInst] : [continue]}
    }]
    if {[llength $found] != 1} {
        stop_flow "eco: [$net getName] has [llength $found] loads of $master, not one"
    }
    return [lindex $found 0]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {value} {
    return [format %.1f [ord::dbu_to_microns $value]]
}

proc property {inst name} {
    set found [odb::dbStringProperty_find $inst $name]
    return [expr {$found eq "NULL" ? "" : [$found getValue]}]
}

# Nearest pin of a net to a point, and its distance
proc nearest_pin {net point} {
    set best ""
    foreach iterm [$net getITerms] {
        set place [inst_centre [$iterm getInst]]
        if {$best eq "" || [distance $place $point] < [lindex $best 1]} {
            set best [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [distance $place $point]]
        }
    }
    return $best
}

# Read the change: its joined nets by query, its cells and the loads it moves
set joined [dict create]
set cells {}
set moves {}
proc join_net {signal net} {
    dict set ::joined $signal $net
}
proc patch_cell {signal master inputs use {beside ""}} {
    lappend ::cells [dict create signal $signal master $master inputs $inputs use $use beside $beside]
}
proc patch_register {signal master clock inputs use} {
    lappend ::cells [dict create signal $signal master $master clock $clock inputs $inputs use $use beside ""]
}
set endpoints {}
proc time_endpoint {name pin} {
    lappend ::endpoints [list $name $pin]
}
proc move_load {name pin signal} {
    lappend ::moves [list $name $pin $signal]
}
source $::env(ECO_CHANGE)

# Time the pins that the change will feed before the change, on the base's extraction
if {[info exists ::env(ECO_BEFORE_SPEF)]} {
    if {[read_constraints $::env(SDC)]} {
        stop_flow "constraints name objects that the design lacks"
    }
    foreach corner $timing_corners {
        read_spef -corner $corner [file join $::env(ECO_BEFORE_SPEF) $corner.spef]
    }
    set listing [open [file join $folder before.txt] w]
    foreach endpoint $endpoints {
        lassign $endpoint name pin
        set timed [get_pins "[[find_inst $name] getName]/$pin"]
        puts $listing [format "before %s/%s setup %.3f hold %.3f" $name $pin \
            [get_property $timed slack_max] [get_property $timed slack_min]]
    }
    close $listing
    report_checks -path_delay max -to [lmap endpoint $endpoints {
        get_pins "[[find_inst [lindex $endpoint 0]] getName]/[lindex $endpoint 1]"
    }] -digits 3 > [file join $folder before_setup_paths.txt]
}

# Free spares by master, and each flop's clock
set free [dict create]
foreach inst [$block getInsts] {
    set role [property $inst spare_role]
    if {$role ni {gate flop} || [property $inst spare_use] ne ""} {
        continue
    }
    set master [[$inst getMaster] getName]
    set clock ""
    if {$role eq "flop"} {
        set clock [lindex [clock_source [[$inst findITerm CLK] getNet]] 0]
    }
    dict lappend free "$master $clock" $inst
}

# Place each cell of the patch at the mean of what it joins: the drivers of
# joined nets, the loads that it takes over and the spares already chosen,
# or beside one cell where the patch asks
set anchors [dict create]
dict for {signal net} $joined {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        stop_flow "eco: joined net [$net getName] has no driver"
    }
    dict set anchors $signal [inst_centre [$driver getInst]]
}
set sinks [dict create]
foreach move $moves {
    lassign $move name pin signal
    dict lappend sinks $signal [inst_centre [find_inst $name]]
}
set all_points [dict values $anchors]
dict for {signal points} $sinks {
    lappend all_points {*}$points
}
set middle [list 0 0]
foreach point $all_points {
    set middle [list [expr {[lindex $middle 0] + [lindex $point 0]}] [expr {[lindex $middle 1] + [lindex $point 1]}]]
}
set middle [list [expr {[lindex $middle 0] / [llength $all_points]}] [expr {[lindex $middle 1] / [llength $all_points]}]]
set choice [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
    set taken [dict create]
    foreach cell $cells {
        set signal [dict get $cell signal]
        set points {}
        foreach {pin source} [dict get $cell inputs] {
            if {[dict exists $anchors $source]} {
                lappend points [dict get $anchors $source]
            }
        }
        if {[dict exists $sinks $signal]} {
            lappend points {*}[dict get $sinks $signal]
        }
        foreach other $cells {
            foreach {pin source} [dict get $other inputs] {
                if {$source eq $signal && [dict exists $anchors [dict get $other signal]]} {
                    lappend points [dict get $anchors [dict get $other signal]]
                }
            }
        }
        if {$points eq {}} {
            set points [list $middle]
        }

        # Keep a cell whose weak output must stay short beside the cell it drives
        set beside [dict get $cell beside]
        if {$beside ne "" && [dict exists $anchors $beside]} {
            set points [list [dict get $anchors $beside]]
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        set key "sky130_fd_sc_hd__[dict get $cell master] [expr {[dict exists $cell clock] ? [dict get $cell clock] : {}}]"
        set best NULL
        foreach inst [expr {[dict exists $free $key] ? [dict get $free $key] : {}}] {
            if {[dict exists $taken [$inst getName]]} {
                continue
            }
            set far [distance [inst_centre $inst] [list $x $y]]
            if {$best eq "NULL" || $far < $best_far || ($far == $best_far && [$inst getName] < [$best getName])} {
                set best $inst
                set best_far $far
            }
        }
        if {$best eq "NULL"} {
            stop_flow "eco: no free spare $key for $signal"
        }
        dict set taken [$best getName] 1
        dict set choice $signal $best
        dict set anchors $signal [inst_centre $best]
    }
}

# Clusters by distance from the middle of the patch, for the record
set clusters [lsort -unique [lmap inst [$block getInsts] {
    expr {[property $inst spare_role] eq "tie" ? [list [distance [inst_centre $inst] $middle] [property $inst spare_cluster]] : [continue]}
}]]
set cluster_rank [dict create]
set rank 0
foreach entry [lsort -integer -index 0 $clusters] {
    dict set cluster_rank [lindex $entry 1] [incr rank]
}

# Write the record of the choice before the change: each spare, its cluster and
# its distance from each net that it joins
set record [open [file join $folder spares_used.txt] w]
puts $record "# signal master spare cluster cluster_rank x_um y_um, then each input: pin signal nearest_pin distance_um"
set needed [dict create]
foreach cell $cells {
    set signal [dict get $cell signal]
    set inst [dict get $choice $signal]
    set cluster [property $inst spare_cluster]
    lassign [inst_centre $inst] x y
    dict lappend needed [dict get $cell master] [dict get $cluster_rank $cluster]
    set line [list $signal [dict get $cell master] [$inst getName] $cluster [dict get $cluster_rank $cluster] [microns $x] [microns $y]]
    foreach {pin source} [dict get $cell inputs] {
        if {[dict exists $joined $source]} {
            lassign [nearest_pin [dict get $joined $source] [list $x $y]] near far
        } else {
            set near [[dict get $choice $source] getName]
            set far [distance [inst_centre [dict get $choice $source]] [list $x $y]]
        }
        lappend line "$pin=$source" $near [microns $far]
    }
    puts $record $line
    puts "eco: $line"
}
dict for {master ranks} $needed {
    set line "eco: $master taken [llength $ranks] times, from clusters ranked [join $ranks {, }] from the patch's middle"
    if {[llength [lsort -unique $ranks]] < [llength $ranks] || [llength $ranks] > 1} {
        append line "; each cluster holds one, so the cells spread over [llength $ranks] clusters"
    }
    puts $record "# $line"
    puts $line
}
close $record

# Make the change: break each used input's tie, join the inputs and the output
set changed [dict create]
proc touch {net} {
    dict set ::changed [$net getName] 1
}
set nets [dict create]
dict for {signal net} $joined {
    dict set nets $signal $net
}
foreach cell $cells {
    set signal [dict get $cell signal]
    set inst [dict get $choice $signal]
    if {[dict exists $cell clock]} {
        dict set nets $signal [[$inst findITerm Q] getNet]
        continue
    }
    if {[$block findNet $signal] ne "NULL"} {
        stop_flow "eco: the design already has a net $signal"
    }
    dict set nets $signal [odb::dbNet_create $block $signal]
}
foreach cell $cells {
    set inst [dict get $choice [dict get $cell signal]]
    $inst setDoNotTouch 0
    foreach {pin source} [dict get $cell inputs] {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        if {$tie eq "NULL" || ![string match "spare_*_tie_*" [$tie getName]]} {
            stop_flow "eco: [$inst getName]/$pin is not on a tie net"
        }
        $tie setDoNotTouch 0
        touch $tie
        $iterm disconnect
        $iterm connect [dict get $nets $source]
        touch [dict get $nets $source]
        $tie setDoNotTouch 1
    }
    if {![dict exists $cell clock]} {
        set output NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        if {$output eq "NULL" || [$output getNet] ne "NULL"} {
            stop_flow "eco: the output of [$inst getName] is not free"
        }
        $output connect [dict get $nets [dict get $cell signal]]
        touch [dict get $nets [dict get $cell signal]]
    }
    odb::dbStringProperty_create $inst spare_use [dict get $cell use]
    $inst setDoNotTouch 1
}
foreach move $moves {
    lassign $move name pin signal
    set iterm [[find_inst $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $nets $signal]
}

# Check the change: every used input off its tie, every new net driven and read
foreach cell $cells {
    set inst [dict get $choice [dict get $cell signal]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match "spare_*_tie_*" [[$iterm getNet] getName]]} {
            stop_flow "eco: [$inst getName]/[[$iterm getMTerm] getName] is still tied"
        }
    }
}
dict for {signal net} $nets {
    if {[net_driver $net] eq "NULL" || [llength [net_loads $net]] == 0} {
        stop_flow "eco: net [$net getName] for $signal lacks a driver or a load"
    }
}

# Take the wires off the nets to route again, and save the changed database
set listing [open [file join $folder changes.txt] w]
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $listing "net $name [llength [$net getITerms]]"
}
close $listing

# Note the register data pins that the change feeds, whose paths it times
set listing [open [file join $folder endpoints.txt] w]
foreach cell $cells {
    if {[dict exists $cell clock]} {
        puts $listing "[[dict get $choice [dict get $cell signal]] getName]/D"
    }
}
foreach endpoint $endpoints {
    lassign $endpoint name pin
    puts $listing "[[find_inst $name] getName]/$pin"
}
close $listing
puts "eco: [llength $cells] spares used, [llength $moves] loads moved, [dict size $changed] nets to route again"

# Note each spare's cluster, role, status, hold and use, which the DEF does not carry
set listing [open [file join $folder spares.txt] w]
foreach inst [$block getInsts] {
    if {[property $inst spare_role] ne ""} {
        puts $listing [list [$inst getName] [property $inst spare_cluster] [property $inst spare_role] \
            [$inst getPlacementStatus] [$inst isDoNotTouch] [property $inst spare_use]]
    }
}
close $listing
write_db [file join $folder eco_edit.odb]
write_def [file join $folder eco_edit.def]
write_verilog [file join $folder eco_edit.v]
