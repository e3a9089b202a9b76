# Clock diode check

set check_dir $::env(STAGE_DIR)
set factor [expr {[info exists ::env(ANTENNA_FACTOR)] ? $::env(ANTENNA_FACTOR) : ""}]
set diode_reach 10.0
set stub_reach 5.0
set strict_layers {met1 met2 met3 met4 met5}

proc say {message} {
    puts "clock_diode_check: $message"
    flush stdout
}

proc stop {message} {
    say "FAIL, $message"
    exit 1
}

# Check the inputs
set stage_db [file join $::env(FLOW_DIR) global_route global_route.odb]
foreach path [list $stage_db $::env(TECH_LEF)] {
    if {![file readable $path]} {
        stop "$path is missing"
    }
}
if {![string is double -strict $factor] || $factor <= 1.0} {
    stop "ANTENNA_FACTOR is $factor, not a number above 1"
}
file mkdir $check_dir

# Load the global route stage as the route stage does
set timing_corners {slow fast}
source flow/setup.tcl
source flow/clock_network.tcl
source flow/clock_first.tcl
if {[info exists ::env(CLOCK_DIODE_STEP)] && $::env(CLOCK_DIODE_STEP) eq "off"} {
    say "the diode step is turned off"
    proc add_clock_diodes {antenna_file options} {
        return {}
    }
}
set ::clock_tree_built 1
say "loading $stage_db"
open_stage $stage_db
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Divide the side-area ratio that the technology LEF allows a metal layer
# over a gate without diffusion (each table's first points, up to where the
# ratio first rises) by the factor. With a diode or a driver on the wire the
# kit's ratios hold. Contacts and li1 keep the kit's ratios, since a diode
# beside the pin joins the wire above them and cannot cure a stricter one
set channel [open $::env(TECH_LEF)]
set text [read $channel]
close $channel
set strict_rules 0
foreach {- layer_name body} [regexp -all -inline -line -- {^LAYER (\S+)\n((?:.*\n)*?)END \1$} $text] {
    foreach line [split $body "\n"] {
        if {![regexp {^\s*(ANTENNA\S*RATIO)\s} $line -> keyword]} {
            continue
        }
        if {![regexp {^\s*ANTENNADIFF(SIDE)?AREARATIO PWL \(((?:\s*\(\s*[0-9.]+\s+[0-9.]+\s*\))+)\s*\)\s*;\s*$} $line -> side points]} {
            stop "$::env(TECH_LEF) layer $layer_name: $keyword line does not parse: $line"
        }
        if {$side eq "" || $layer_name ni $strict_layers} {
            continue
        }
        set areas {}
        set ratios {}
        set plateau ""
        foreach {area ratio} [string map {( "" ) ""} $points] {
            if {$plateau eq ""} {
                set plateau $ratio
            } elseif {$ratio != $plateau} {
                set plateau -1
            }
            lappend areas $area
            lappend ratios [expr {$ratio == $plateau ? double($ratio) / $factor : $ratio}]
        }
        [[$tech findLayer $layer_name] getDefaultAntennaRule] setDiffPSR $areas $ratios
        say "$layer_name side-area ratio by diffusion area [join [lmap area $areas ratio $ratios {list $area $ratio}] {, }]"
        incr strict_rules
    }
}
if {$strict_rules != [llength $strict_layers]} {
    stop "$strict_rules side-area ratios of [join $strict_layers {, }] found in $::env(TECH_LEF)"
}

# Route the nets above the leaves alone, as the route stage does
set upper_names [upper_clock_names]
set set_aside [set_signals_aside $upper_names]
say "[dict size $upper_names] nets above the leaves, [expr {[llength [lindex $set_aside 0]] / 3}] nets set aside"
set clock_options [list -output_drc [file join $check_dir clock_violations.rpt] \
    -bottom_routing_layer [lindex [split $clock_layers -] 0] -top_routing_layer [lindex [split $clock_layers -] end] -verbose 1]
route_clock_alone $clock_options

# Read the nets of an antenna report, each with its pins that have a layer
# over the ratio; a line that fits no part of the report stops the check
proc read_antennas {path} {
    set found [dict create]
    set channel [open $path]
    set number 0
    foreach line [split [read $channel] "\n"] {
        incr number
        if {[regexp {^Net:\s+(\S+)$} $line -> net_name]} {
            dict set found $net_name {}
        } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\(\S+\)$} $line -> pin_name]} {
            set listed 0
        } elseif {[regexp {^\s+Required ratio:.*\(VIOLATED\)} $line]} {
            if {!$listed} {
                dict lappend found $net_name $pin_name
                set listed 1
            }
        } elseif {![regexp {^\s*$|^\s+Layer:\s+\S+$|^\s+(Partial|Cumulative) area ratio:\s+[0-9.]+$|^\s+Required ratio:\s+[0-9.]+ \([A-Za-z ]+\)\s*$} $line]} {
            close $channel
            stop "$path line $number does not parse: $line"
        }
    }
    close $channel
    return $found
}

# List the clock pins over the ratio before the step
set before_file [file join $check_dir antennas_before.rpt]
check_antennas -report_file $before_file
set over [read_antennas $before_file]
set over_pins [concat {*}[dict values $over]]
foreach net_name [dict keys $over] {
    if {![dict exists $upper_names $net_name]} {
        stop "$before_file lists $net_name, which is not a clock net above the leaves"
    }
}
say "[llength $over_pins] clock pins over the ratio on [dict size $over] nets"
if {![llength $over_pins]} {
    stop "no clock pin is over the ratio at a factor of $factor, so the step is not exercised"
}

# Run the step, and take the diodes that it added
set before_names [dict create]
foreach inst [$block getInsts] {
    dict set before_names [$inst getName] 1
}
add_clock_diodes [file join $check_dir clock_antennas.rpt] $clock_options
set added [lmap inst [$block getInsts] {
    expr {[dict exists $before_names [$inst getName]] || [[$inst getMaster] getType] ne "CORE_ANTENNACELL" ? [continue] : $inst}
}]
say "the step put [llength $added] diodes"

# Distance in um between two boxes, zero where they touch
proc box_distance {first second} {
    set dx [expr {max(0, max([$first xMin], [$second xMin]) - min([$first xMax], [$second xMax]))}]
    set dy [expr {max(0, max([$first yMin], [$second yMin]) - min([$first yMax], [$second yMax]))}]
    ord::dbu_to_microns [expr {max($dx, $dy)}]
}

# Find a diode on the pin's net beside each pin over the ratio
set faults {}
set farthest 0.0
foreach net_name [dict keys $over] {
    set net [$block findNet $net_name]
    set net_diodes [lmap iterm [$net getITerms] {
        expr {[lsearch -exact $added [$iterm getInst]] >= 0 ? [$iterm getInst] : [continue]}
    }]
    foreach pin_name [dict get $over $net_name] {
        set inst [$block findInst [join [lrange [split $pin_name /] 0 end-1] /]]
        set nearest ""
        foreach diode $net_diodes {
            set distance [box_distance [$inst getBBox] [$diode getBBox]]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest eq "" || $nearest > $diode_reach} {
            lappend faults "$pin_name on $net_name has no diode within $diode_reach um"
        } else {
            set farthest [expr {max($farthest, $nearest)}]
        }
    }
}

# Hold each net over the ratio to met3 and met4, other layers only near its
# cells, and to a wire that reaches each of its diodes
set clock_layer_names [list [lindex [split $clock_layers -] 0] [lindex [split $clock_layers -] end]]
set reach [ord::microns_to_dbu $stub_reach]
set stub_length 0.0
foreach net_name [dict keys $over] {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend faults "$net_name has no wire after the step"
        continue
    }
    set boxes [concat [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
    set pending [lmap iterm [$net getITerms] {
        expr {[lsearch -exact $added [$iterm getInst]] >= 0 ? $iterm : [continue]}
    }]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        set pending [lmap iterm $pending {
            set box [$iterm getBBox]
            expr {[$shape xMax] >= [$box xMin] && [$shape xMin] <= [$box xMax]
                && [$shape yMax] >= [$box yMin] && [$shape yMin] <= [$box yMax] ? [continue] : $iterm}
        }]
        if {![llength [lmap layer $layers {expr {$layer in $clock_layer_names ? [continue] : $layer}}]]} {
            continue
        }
        set near 0
        foreach box $boxes {
            if {[$shape xMin] >= [$box xMin] - $reach && [$shape xMax] <= [$box xMax] + $reach
                && [$shape yMin] >= [$box yMin] - $reach && [$shape yMax] <= [$box yMax] + $reach} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend faults "$net_name has wire on [join $layers /] away from its cells"
        } elseif {![$shape isVia]} {
            set stub_length [expr {$stub_length + [ord::dbu_to_microns [expr {max([$shape getDX], [$shape getDY])}]]}]
        }
    }
    foreach iterm $pending {
        lappend faults "$net_name has no wire to its diode [[$iterm getInst] getName]"
    }
}

# Check the antennas again
set after_file [file join $check_dir antennas_after.rpt]
check_antennas -report_file $after_file
set left [read_antennas $after_file]
set left_pins 0
foreach net_name [dict keys $left] {
    if {[dict exists $over $net_name]} {
        lappend faults "$net_name is still over the ratio at [join [dict get $left $net_name] {, }]"
        incr left_pins [llength [dict get $left $net_name]]
    }
}
set other_nets [llength [lmap net_name [dict keys $left] {expr {[dict exists $over $net_name] ? [continue] : $net_name}}]]

# Report
say [format "pins over the ratio %d, diodes %d, farthest diode %.2f um from its pin, off-layer wire near cells %.1f um" \
    [llength $over_pins] [llength $added] $farthest $stub_length]
say "after the step: $left_pins pins over the ratio on the nets of the step, [dict size $left] nets over the ratio in all ($other_nets others)"
if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
        say "FAULT $fault"
    }
    stop "[llength $faults] faults"
}
say "PASS, every clock pin over the ratio has a diode and its net is routed again on met3 and met4 with none left"
exit 0
