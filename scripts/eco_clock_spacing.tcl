# Spacing of new wires from the clock wires above the leaves

source flow/settings.tcl
source [file join $::env(SETUP_DIR) long_life.tcl]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach abstract [lsort [glob [file join $::env(SETUP_DIR) sram *.lef]]] {
    read_lef $abstract
}
read_def $::env(SPACING_DEF)
set block [ord::get_db_block]

proc say {message} {
    puts "eco_clock_spacing: $message"
}

proc stop {message} {
    say "FAIL, $message"
    exit 1
}

# Read the nets to measure
set names {}
set channel [open $::env(SPACING_NETS)]
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne ""} {
        lappend names [lindex $line end]
    }
}
close $channel
if {![llength $names]} {
    stop "$::env(SPACING_NETS) names no net"
}

# Collect each net's metal on the layers of the clock rule
proc layer_boxes {net layers} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $boxes
    }
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            foreach box [[$shape getTechVia] getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] in $layers} {
                    lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
        } elseif {[[$shape getTechLayer] getName] in $layers} {
            lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $boxes
}

# Gather the clock wires above the leaves: the nets under the clock rule
set layers $long_life(clock_rule_layers)
set clock_boxes {}
set rule_spacing [dict create]
set clock_nets 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        continue
    }
    incr clock_nets
    foreach layer $layers {
        set layer_rule [$rule getLayerRule [[ord::get_db_tech] findLayer $layer]]
        if {$layer_rule ne "NULL"} {
            dict set rule_spacing $layer [$layer_rule getSpacing]
        }
    }
    foreach box [layer_boxes $net $layers] {
        lappend clock_boxes [list [$net getName] {*}$box]
    }
}

# Bucket the clock wires by a coarse grid, each under every cell it touches
set cell [expr {10 * [$block getDbUnitsPerMicron]}]
set buckets [dict create]
foreach clock $clock_boxes {
    lassign $clock clock_net layer left bottom right top
    for {set column [expr {$left / $cell}]} {$column <= $right / $cell} {incr column} {
        for {set row [expr {$bottom / $cell}]} {$row <= $top / $cell} {incr row} {
            dict lappend buckets "$layer $column $row" $clock
        }
    }
}
if {!$clock_nets || ![llength $clock_boxes]} {
    stop "the layout has no clock net with a rule, or no wire of one on $layers"
}

# Measure each new wire against the clock wires on its layer within a grid cell
set smallest {}
set under [dict create]
set side_pairs 0
set corner_pairs 0
set measured 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        stop "the layout has no net $name"
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
        stop "net $name is itself under the clock rule"
    }
    foreach box [layer_boxes $net $layers] {
        incr measured
        lassign $box layer left bottom right top
        set near {}
        for {set column [expr {$left / $cell - 1}]} {$column <= $right / $cell + 1} {incr column} {
            for {set row [expr {$bottom / $cell - 1}]} {$row <= $top / $cell + 1} {incr row} {
                if {[dict exists $buckets "$layer $column $row"]} {
                    lappend near {*}[dict get $buckets "$layer $column $row"]
                }
            }
        }
        foreach clock $near {
            lassign $clock clock_net clock_layer clock_left clock_bottom clock_right clock_top
            if {$clock_layer ne $layer} {
                continue
            }
            set dx [expr {max(0, $clock_left - $right, $left - $clock_right)}]
            set dy [expr {max(0, $clock_bottom - $top, $bottom - $clock_top)}]
            set distance [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
            if {![llength $smallest] || $distance < [lindex $smallest 0]} {
                set smallest [list $distance $name $clock_net $layer $left $bottom]
            }
            if {$distance < [dict get $rule_spacing $layer]} {
                if {$dx == 0 || $dy == 0} {
                    incr side_pairs
                } else {
                    incr corner_pairs
                }
                set key [list $name $clock_net $layer [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
                if {![dict exists $under $key] || $distance < [dict get $under $key]} {
                    dict set under $key $distance
                }
            }
        }
    }
}

# List each place under the rule's spacing with its distance from the clock
# net's nearest pin, since the route stage tapers clock wire near pins
set units [$block getDbUnitsPerMicron]
set beyond 0
set lines {}
dict for {key distance} $under {
    lassign $key name clock_net layer x y
    set nearest {}
    foreach iterm [[$block findNet $clock_net] getITerms] {
        set box [$iterm getBBox]
        set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
        set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
        set reach [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
        if {![llength $nearest] || $reach < $nearest} {
            set nearest $reach
        }
    }
    if {[llength $nearest] && $nearest > $clock_taper_reach * $units} {
        incr beyond
    }
    lappend lines [format "%s %s %s %.3f %.3f %.3f %s" $name $clock_net $layer [expr {double($x) / $units}] \
        [expr {double($y) / $units}] [expr {$distance / $units}] [expr {[llength $nearest] ? $nearest / $units : "none"}]]
}
if {[info exists ::env(SPACING_REPORT)]} {
    set channel [open $::env(SPACING_REPORT) w]
    puts $channel "# net clock_net layer x_um y_um spacing_um clock_pin_um"
    puts $channel [join [lsort $lines] "\n"]
    close $channel
}

# Judge the smallest spacing against the rule's
say "[llength $names] nets, $measured of their shapes on $layers, $clock_nets clock nets under the rule"
say "[dict size $under] places under the rule's spacing ($side_pairs pairs of shapes side by side, $corner_pairs corner\
    to corner), $beyond of them farther than $clock_taper_reach um from every pin of the clock net"
if {!$measured} {
    say "PASS, no new wire runs on $layers, so none comes near a clock wire there"
    exit 0
}
if {![llength $smallest]} {
    say "PASS, no clock wire on $layers lies within a grid cell of a new wire"
    exit 0
}
lassign $smallest distance name clock_net layer x y
set distance_um [expr {$distance / [$block getDbUnitsPerMicron]}]
set limit_um [expr {double([dict get $rule_spacing $layer]) / [$block getDbUnitsPerMicron]}]
say [format "smallest spacing %.3f um on %s, net %s to clock net %s near (%.2f, %.2f) um; the rule asks %.3f um" \
    $distance_um $layer $name $clock_net [expr {double($x) / 1000}] [expr {double($y) / 1000}] $limit_um]
if {$distance_um < $limit_um - 1e-6} {
    stop [format "net %s runs %.3f um from clock net %s on %s, under the rule's %.3f um" \
        $name $distance_um $clock_net $layer $limit_um]
}
say "PASS"
