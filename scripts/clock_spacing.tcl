# Clock wire spacing check

source flow/settings.tcl
source flow/clock_network.tcl
source flow/clock_metal.tcl

proc say {message} {
    puts "clock_spacing: $message"
}

proc stop {message} {
    say "FAIL, $message"
    exit 1
}

# Read the layout
foreach name {SPACING_DEF SPACING_REPORT SETUP_DIR TECH_LEF CELL_LEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach path [list $::env(SPACING_DEF) [file join $::env(SETUP_DIR) long_life.tcl] $::env(TECH_LEF) $::env(CELL_LEF)] {
    if {![file exists $path]} {
        stop "$path is missing"
    }
}
source [file join $::env(SETUP_DIR) long_life.tcl]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach abstract [lsort [glob [file join $::env(SETUP_DIR) sram *.lef]]] {
    read_lef $abstract
}
read_def $::env(SPACING_DEF)
set units [[ord::get_db_block] getDbUnitsPerMicron]
set layers $long_life(clock_rule_layers)

# Find the clock nets above the leaves
lassign [clock_metal::clock_nets] upper every
if {![dict size $upper]} {
    stop "no clock net above the leaves in $::env(SPACING_DEF)"
}

# Before detailed routing, give the global router's guides of these nets
# instead of their wires: each guide box with its reach from the net's pins
# and its distance from the nearest pin, and stop there
if {[info exists ::env(SPACING_GUIDES)] && $::env(SPACING_GUIDES) ne ""} {
    if {![info exists ::env(SPACING_FACTS)] || $::env(SPACING_FACTS) eq ""} {
        stop "SPACING_FACTS is not set"
    }
    set guide_path $::env(SPACING_GUIDES)
    if {![file exists $guide_path]} {
        stop "$guide_path is missing"
    }

    # Read the guide boxes of the nets above the leaves
    set guides [dict create]
    set name ""
    set inside 0
    set channel [open $guide_path]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$line eq "("} {
            set inside 1
        } elseif {$line eq ")"} {
            set inside 0
        } elseif {$inside} {
            if {![regexp {^(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)$} $line -> x1 y1 x2 y2 layer]} {
                close $channel
                stop "$guide_path: unparsed guide line '$line'"
            }
            if {[dict exists $upper $name]} {
                dict lappend guides $name [list $layer $x1 $y1 $x2 $y2]
            }
        } elseif {$line ne ""} {
            set name $line
        }
    }
    close $channel
    dict for {name net} $upper {
        if {![dict exists $guides $name]} {
            stop "clock net $name has no guides in $guide_path"
        }
    }
    say "[llength [concat {*}[dict values $guides]]] guide boxes of [dict size $upper] clock nets above the leaves in $guide_path"

    # Write each net and its guide boxes, for the cause table
    set channel [open $::env(SPACING_FACTS) w]
    puts $channel "units $units"
    puts $channel "reach $clock_spacing_pin_reach"
    puts $channel "stub_reach $clock_taper_reach"
    puts $channel "places 0"
    set leaves 0
    foreach port [list $core_clock_port $fabric_clock_port] {
        set network [clock_network $port]
        incr leaves [llength [dict get $network leaf_nets]]
        foreach net [dict get $network upper_nets] {
            set name [$net getName]
            set rule [$net getNonDefaultRule]
            puts $channel [join [list net $name $port [expr {$rule eq "NULL" ? "-" : [$rule getName]}] 0 - - - -] "\t"]
            set pins [clock_metal::pin_boxes $net]
            foreach guide [dict get $guides $name] {
                lassign $guide layer x1 y1 x2 y2
                set box [list $x1 $y1 $x2 $y2]
                puts $channel [join [list guide $name $layer $x1 $y1 $x2 $y2 \
                    [format %.3f [expr {[clock_metal::pin_reach $box $pins] / $units}]] \
                    [format %.3f [expr {[clock_metal::pin_distance $box $pins] / $units}]]] "\t"]
            }
        }
    }
    puts $channel "leaves $leaves"
    puts $channel "end"
    close $channel
    say "wrote $::env(SPACING_FACTS)"
    exit 0
}

# Hold the rest to a routed layout
set routed 0
dict for {name net} $upper {
    if {[llength [clock_metal::wire_boxes $net $layers]]} {
        incr routed
    }
}
if {!$routed} {
    stop "none of the [dict size $upper] clock nets above the leaves has wire on $layers, so the layout is not routed"
}
say "$routed of [dict size $upper] clock nets above the leaves have wire on $layers"

# Measure every place within twice the rule's spacing, for each net's
# nearest metal, and keep those under the rule's spacing as places
set spacing [clock_metal::rule_spacing]
set wider [dict map {layer value} $spacing {expr {2 * $value}}]
set places {}
set nearest [dict create]
foreach place [clock_metal::places $upper $every $layers $wider] {
    set clock [dict get $place clock]
    set distance [dict get $place distance]
    if {![dict exists $nearest $clock] || $distance < [lindex [dict get $nearest $clock] 0]} {
        dict set nearest $clock [list $distance [dict get $place layer] [dict get $place class] [dict get $place owner]]
    }
    if {$distance < [dict get $spacing [dict get $place layer]]} {
        lappend places $place
    }
}
lassign [clock_metal::report $places $::env(SPACING_REPORT) $::env(SPACING_DEF) $clock_spacing_pin_reach] table beyond
foreach line $table {
    say $line
}
say "wrote $::env(SPACING_REPORT)"

# Write each net's rule, wire pieces with their reach from its pins, and
# nearest other metal, for the clock rule check
if {[info exists ::env(SPACING_FACTS)]} {
    set channel [open $::env(SPACING_FACTS) w]
    puts $channel "units $units"
    puts $channel "reach $clock_spacing_pin_reach"
    puts $channel "stub_reach $clock_taper_reach"
    puts $channel "places [llength $places]"
    foreach layer $layers {
        puts $channel "spacing $layer [expr {double([dict get $spacing $layer]) / $units}]"
    }
    set leaves 0
    foreach port [list $core_clock_port $fabric_clock_port] {
        set network [clock_network $port]
        incr leaves [llength [dict get $network leaf_nets]]
        foreach net [dict get $network upper_nets] {
            set name [$net getName]
            set rule [$net getNonDefaultRule]
            set rule_name [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
            lassign [clock_metal::pieces $net] pieces vias
            lassign [expr {[dict exists $nearest $name] ? [dict get $nearest $name] : {- - - -}}] distance layer class owner
            puts $channel [join [list net $name $port $rule_name $vias \
                [expr {$distance eq "-" ? "-" : [format %.3f [expr {$distance / $units}]]}] $layer \
                [string map {" " _} $class] $owner] "\t"]
            if {$rule ne "NULL"} {
                foreach layer_rule [$rule getLayerRules] {
                    puts $channel [join [list rule $name [[$layer_rule getLayer] getName] \
                        [expr {double([$layer_rule getWidth]) / $units}] [expr {double([$layer_rule getSpacing]) / $units}]] "\t"]
                }
            }
            set pins [clock_metal::pin_boxes $net]
            foreach piece $pieces {
                lassign $piece layer ruled x1 y1 x2 y2
                set box [list $x1 $y1 $x2 $y2]
                puts $channel [join [list piece $name $layer $ruled $x1 $y1 $x2 $y2 \
                    [format %.3f [expr {[clock_metal::pin_reach $box $pins] / $units}]] \
                    [format %.3f [expr {[clock_metal::pin_distance $box $pins] / $units}]]] "\t"]
            }
        }
    }
    puts $channel "leaves $leaves"
    puts $channel "end"
    close $channel
    say "wrote $::env(SPACING_FACTS)"
}

# Judge: the rule gives way only within the allowed reach of a clock pin
set rule_text [join [lmap layer $layers {format "%s %.2f um" $layer [expr {double([dict get $spacing $layer]) / $units}]}] ", "]
say "[llength $places] places under the rule's spacing ($rule_text), [llength $beyond] of them farther than\
    $clock_spacing_pin_reach um from a pin of the clock net"
if {[llength $beyond]} {
    set worst [lindex [lsort -real -index 1 [lmap place $beyond {list $place [dict get $place distance]}]] 0 0]
    lassign [dict get $worst gap] x1 y1
    stop [format "%s %s on %s lies %.3f um from clock net %s at (%.2f, %.2f) um, %.2f um from its nearest pin" \
        [dict get $worst class] [dict get $worst owner] [dict get $worst layer] [expr {[dict get $worst distance] / $units}] \
        [dict get $worst clock] [expr {double($x1) / $units}] [expr {double($y1) / $units}] \
        [expr {[dict get $worst reach] / $units}]]
}
say "PASS, no other metal lies within the rule's spacing of a clock net above the leaves beyond the allowed reach"
