# Clock wire spacing and pin distance

namespace eval clock_metal {}

# Gap between two boxes {x1 y1 x2 y2}: the box between their nearest edges,
# and the straight-line distance across it, corner to corner where the boxes
# lie diagonally apart
proc clock_metal::gap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    if {$ax2 < $bx1} {
        set x1 $ax2
        set x2 $bx1
    } elseif {$bx2 < $ax1} {
        set x1 $bx2
        set x2 $ax1
    } else {
        set x1 [expr {max($ax1, $bx1)}]
        set x2 [expr {min($ax2, $bx2)}]
    }
    if {$ay2 < $by1} {
        set y1 $ay2
        set y2 $by1
    } elseif {$by2 < $ay1} {
        set y1 $by2
        set y2 $ay1
    } else {
        set y1 [expr {max($ay1, $by1)}]
        set y2 [expr {min($ay2, $by2)}]
    }
    return [list [clock_metal::distance $a $b] [list $x1 $y1 $x2 $y2]]
}

proc clock_metal::distance {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {max(0, $bx1 - $ax2, $ax1 - $bx2)}]
    set dy [expr {max(0, $by1 - $ay2, $ay1 - $by2)}]
    return [expr {hypot($dx, $dy)}]
}

# Every shape of every pin of a net, on any layer: cell pins as the cell's
# abstract draws them and ports as placed
proc clock_metal::pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set transform [$inst getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set rect [odb::Rect]
                $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                $transform apply $rect
                lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $boxes
}

# Reach of a box from a net's pins: the least, over the pins, of the distance
# from that pin to the box's farthest corner. A box lies near a pin when it
# lies wholly within the given reach of one pin shape
proc clock_metal::pin_reach {box pins} {
    lassign $box x1 y1 x2 y2
    set reach Inf
    foreach pin $pins {
        set farthest 0.0
        foreach point [list [list $x1 $y1 $x1 $y1] [list $x1 $y2 $x1 $y2] [list $x2 $y1 $x2 $y1] [list $x2 $y2 $x2 $y2]] {
            set farthest [expr {max($farthest, [clock_metal::distance $point $pin])}]
        }
        set reach [expr {min($reach, $farthest)}]
    }
    return $reach
}

# Distance from a box to the nearest pin shape
proc clock_metal::pin_distance {box pins} {
    set nearest Inf
    foreach pin $pins {
        set nearest [expr {min($nearest, [clock_metal::distance $box $pin])}]
    }
    return $nearest
}

proc clock_metal::near_pin {box pins reach} {
    expr {[clock_metal::pin_reach $box $pins] <= $reach}
}

# Shapes of a net's regular wiring on the given layers, via pads included, as
# {layer x1 y1 x2 y2 via} with via 1 for a pad
proc clock_metal::wire_boxes {net layers} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $boxes
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] in $layers} {
                    lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] 1]
                }
            }
        } else {
            set layer [[$shape getTechLayer] getName]
            if {$layer in $layers} {
                lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
            }
        }
    }
    return $boxes
}

# Shapes of a net's special wiring on the given layers, with 1 for a via pad
proc clock_metal::special_boxes {net layers} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                foreach box [$sbox getViaBoxes] {
                    set layer [[$box getTechLayer] getName]
                    if {$layer in $layers} {
                        lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1]
                    }
                }
            } else {
                set layer [[$sbox getTechLayer] getName]
                if {$layer in $layers} {
                    lappend boxes [list $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] 0]
                }
            }
        }
    }
    return $boxes
}

# Pin and obstruction shapes of an instance on the given layers, placed with
# its orientation, as {layer x1 y1 x2 y2 pin} with the pin's name or empty
proc clock_metal::instance_boxes {inst layers} {
    set boxes {}
    set transform [$inst getTransform]
    set master [$inst getMaster]
    set shapes {}
    foreach shape [$master getObstructions] {
        lappend shapes $shape ""
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                lappend shapes $shape [$mterm getName]
            }
        }
    }
    foreach {shape pin} $shapes {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $layers} {
            continue
        }
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $rect
        lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $pin]
    }
    return $boxes
}

# Whether a master has pin or obstruction shapes on the given layers
proc clock_metal::reaches {master layers} {
    set key "[$master getName] $layers"
    if {![info exists ::clock_metal::reaching($key)]} {
        set hit 0
        set shapes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend shapes {*}[$mpin getGeometry]
            }
        }
        foreach shape $shapes {
            if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] in $layers} {
                set hit 1
                break
            }
        }
        set ::clock_metal::reaching($key) $hit
    }
    return $::clock_metal::reaching($key)
}

# Names of the clock nets above the leaves and of every clock net, as dicts
proc clock_metal::clock_nets {} {
    set upper [dict create]
    set every [dict create]
    foreach port [list $::core_clock_port $::fabric_clock_port] {
        set network [clock_network $port]
        foreach net [dict get $network upper_nets] {
            dict set upper [$net getName] $net
            dict set every [$net getName] 1
        }
        foreach net [dict get $network leaf_nets] {
            dict set every [$net getName] 1
        }
    }
    return [list $upper $every]
}

# Measure one shape of other metal against the clock shapes around it, from
# within clock_metal::places
proc clock_metal::measure {layer box class owner} {
    upvar 1 buckets buckets bucket_size bucket_size spacing spacing clock_pins clock_pins upper upper
    lassign $box x1 y1 x2 y2
    set limit [dict get $spacing $layer]
    set seen {}
    for {set column [expr {($x1 - $limit) / $bucket_size}]} {$column <= ($x2 + $limit) / $bucket_size} {incr column} {
        for {set row [expr {($y1 - $limit) / $bucket_size}]} {$row <= ($y2 + $limit) / $bucket_size} {incr row} {
            if {![dict exists $buckets "$layer $column $row"]} {
                continue
            }
            foreach entry [dict get $buckets "$layer $column $row"] {
                set clock [lindex $entry 0]
                # Take each pair of clock nets above the leaves once
                if {$clock eq $owner || [dict exists $seen $entry] || ([dict exists $upper $owner] && $owner < $clock)} {
                    continue
                }
                dict set seen $entry 1
                set clock_box [lrange $entry 1 4]
                lassign [clock_metal::gap $clock_box $box] distance gap_box
                if {$distance < $limit} {
                    set reach [clock_metal::pin_reach $gap_box [dict get $clock_pins $clock]]
                    lappend ::clock_metal::found [dict create clock $clock layer $layer class $class owner $owner \
                        distance $distance reach $reach gap $gap_box other $box clock_box $clock_box]
                }
            }
        }
    }
}

# Every place where other metal comes within the rule's spacing of a clock
# net above the leaves, on the rule's layers. Other metal is every shape on
# those layers that is not the clock net's own: regular wiring of every other
# net, special wiring, the pins and obstructions of cells and SRAMs, ports and
# fill. Each place is a dict: clock, layer, class, owner, distance and reach
# (from the clock net's nearest pin to the farthest corner of the gap), in
# database units, and the gap's box
proc clock_metal::places {upper every layers spacing} {
    set block [ord::get_db_block]
    set bucket_size [expr {20 * [$block getDbUnitsPerMicron]}]

    # Bucket the clock shapes by a coarse grid
    set buckets [dict create]
    set clock_pins [dict create]
    set count 0
    dict for {name net} $upper {
        dict set clock_pins $name [clock_metal::pin_boxes $net]
        foreach box [clock_metal::wire_boxes $net $layers] {
            lassign $box layer x1 y1 x2 y2
            set entry [list $name $x1 $y1 $x2 $y2]
            for {set column [expr {$x1 / $bucket_size}]} {$column <= $x2 / $bucket_size} {incr column} {
                for {set row [expr {$y1 / $bucket_size}]} {$row <= $y2 / $bucket_size} {incr row} {
                    dict lappend buckets "$layer $column $row" $entry
                }
            }
            incr count
        }
    }
    puts "clock metal: $count shapes of [dict size $upper] clock nets above the leaves on $layers"

    set ::clock_metal::found {}

    # Regular and special wiring of every other net
    foreach net [$block getNets] {
        set name [$net getName]
        set class [expr {[dict exists $every $name] ? "other clock" : "signal"}]
        foreach box [clock_metal::wire_boxes $net $layers] {
            clock_metal::measure [lindex $box 0] [lrange $box 1 4] $class $name
        }
        foreach box [clock_metal::special_boxes $net $layers] {
            set kind [expr {[lindex $box 5] ? "supply via stack" : "supply strap"}]
            if {[$net getSigType] ni {POWER GROUND}} {
                set kind "special wiring"
            }
            clock_metal::measure [lindex $box 0] [lrange $box 1 4] $kind $name
        }
    }

    # Pins and obstructions of cells and SRAMs that reach the layers
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![clock_metal::reaches $master $layers]} {
            continue
        }
        set kind [expr {[$master isBlock] ? "SRAM" : "cell"}]
        foreach box [clock_metal::instance_boxes $inst $layers] {
            set pin [lindex $box 5]
            set owner [$inst getName]
            if {$pin ne ""} {
                set net [[$inst findITerm $pin] getNet]
                if {$net ne "NULL" && [dict exists $upper [$net getName]]} {
                    set owner [$net getName]
                } else {
                    append owner /$pin
                }
            }
            clock_metal::measure [lindex $box 0] [lrange $box 1 4] \
                "$kind [expr {$pin eq {} ? {obstruction} : {pin}}]" $owner
        }
    }

    # Ports of other nets, and fill
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set owner [expr {$net eq "NULL" ? [$bterm getName] : [$net getName]}]
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                set layer [[$shape getTechLayer] getName]
                if {$layer in $layers} {
                    clock_metal::measure $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] port $owner
                }
            }
        }
    }
    foreach fill [$block getFills] {
        set layer [[$fill getTechLayer] getName]
        if {$layer in $layers} {
            set rect [$fill getRect]
            clock_metal::measure $layer [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] fill fill
        }
    }
    return $::clock_metal::found
}

# The rule's spacing on each of its layers, in database units
proc clock_metal::rule_spacing {} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set spacing [dict create]
    foreach layer $::long_life(clock_rule_layers) {
        dict set spacing $layer [expr {round([lindex $::long_life(clock_rule,$layer) 1] * $units)}]
    }
    return $spacing
}

# Fixed metal on the rule's layers within reach of a pin of the given clock
# nets, where the router tapers the clock wire and keeps only the kit's
# spacing: supply wiring, and the pins and obstructions of cells and SRAMs
# other than the clock nets' own pins
proc clock_metal::fixed_near_pins {upper layers reach} {
    set bucket_size [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set buckets [dict create]
    dict for {name net} $upper {
        foreach pin [clock_metal::pin_boxes $net] {
            lassign $pin x1 y1 x2 y2
            for {set column [expr {($x1 - $reach) / $bucket_size}]} {$column <= ($x2 + $reach) / $bucket_size} {incr column} {
                for {set row [expr {($y1 - $reach) / $bucket_size}]} {$row <= ($y2 + $reach) / $bucket_size} {incr row} {
                    dict lappend buckets "$column $row" $pin
                }
            }
        }
    }
    set near {}
    foreach box [clock_metal::fixed_boxes $upper $layers] {
        lassign $box layer x1 y1 x2 y2
        set found 0
        for {set column [expr {$x1 / $bucket_size}]} {$column <= $x2 / $bucket_size && !$found} {incr column} {
            for {set row [expr {$y1 / $bucket_size}]} {$row <= $y2 / $bucket_size && !$found} {incr row} {
                if {![dict exists $buckets "$column $row"]} {
                    continue
                }
                foreach pin [dict get $buckets "$column $row"] {
                    if {[clock_metal::distance $pin [list $x1 $y1 $x2 $y2]] <= $reach} {
                        set found 1
                        break
                    }
                }
            }
        }
        if {$found} {
            lappend near $box
        }
    }
    return $near
}

proc clock_metal::fixed_boxes {upper layers} {
    set block [ord::get_db_block]
    set boxes {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            lappend boxes {*}[clock_metal::special_boxes $net $layers]
        }
    }
    foreach inst [$block getInsts] {
        if {![clock_metal::reaches [$inst getMaster] $layers]} {
            continue
        }
        foreach box [clock_metal::instance_boxes $inst $layers] {
            set pin [lindex $box 5]
            if {$pin ne ""} {
                set net [[$inst findITerm $pin] getNet]
                if {$net ne "NULL" && [dict exists $upper [$net getName]]} {
                    continue
                }
            }
            lappend boxes $box
        }
    }
    return $boxes
}

# Keep other metal out of the rule's spacing of the given shapes while the
# router works, since it holds fixed and special metal to the kit's spacing
# only: grow each shape by the rule's spacing less the kit's as an
# obstruction on its layer, and return the obstructions
proc clock_metal::keepouts {boxes spacing} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set keepouts {}
    foreach box $boxes {
        lassign $box layer_name x1 y1 x2 y2
        set layer [$tech findLayer $layer_name]
        set grow [expr {[dict get $spacing $layer_name] - [$layer getSpacing]}]
        lappend keepouts [odb::dbObstruction_create $block $layer \
            [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
    }
    return $keepouts
}

# Growth of one side of a box, as {from to grow} pieces along that side: the
# full growth, less where a neighbour of another net faces that side closer
# than the rule's spacing plus twice the growth; there each grows by half the
# room beyond the rule's spacing, since no signal fits between them
proc clock_metal::side_growth {from to grow caps} {
    set cuts [list $from $to]
    foreach cap $caps {
        lassign $cap start end
        lappend cuts [expr {max($from, min($to, $start))}] [expr {max($from, min($to, $end))}]
    }
    set cuts [lsort -integer -unique $cuts]
    set pieces {}
    foreach start [lrange $cuts 0 end-1] end [lrange $cuts 1 end] {
        set amount $grow
        foreach cap $caps {
            lassign $cap cap_start cap_end room
            if {$cap_start < $end && $cap_end > $start} {
                set amount [expr {min($amount, $room)}]
            }
        }
        if {$amount > 0} {
            lappend pieces [list $start $end $amount]
        }
    }
    return $pieces
}

# Hold nets' wires wider while the router works around them, since it keeps
# special wiring to the kit's spacing only: add special wiring around each
# shape, grown by the rule's spacing less the kit's, and return it for
# clock_metal::release. Where two of the nets come closer than the rule's
# spacing plus twice that growth, each grows toward the other only by half
# the room beyond the rule's spacing, since the router asks the rule's
# spacing between them and no signal fits there anyway
proc clock_metal::hold_wider {nets layers spacing} {
    set tech [ord::get_db_tech]
    set bucket_size [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set boxes {}
    set buckets [dict create]
    foreach net $nets {
        foreach box [clock_metal::wire_boxes $net $layers] {
            lassign $box layer x1 y1 x2 y2
            set index [llength $boxes]
            lappend boxes [list $net $layer $x1 $y1 $x2 $y2]
            for {set column [expr {$x1 / $bucket_size}]} {$column <= $x2 / $bucket_size} {incr column} {
                for {set row [expr {$y1 / $bucket_size}]} {$row <= $y2 / $bucket_size} {incr row} {
                    dict lappend buckets "$layer $column $row" $index
                }
            }
        }
    }
    set swires [dict create]
    foreach box $boxes {
        lassign $box net layer_name x1 y1 x2 y2
        set layer [$tech findLayer $layer_name]
        set rule [dict get $spacing $layer_name]
        set grow [expr {$rule - [$layer getSpacing]}]
        set reach [expr {$rule + 2 * $grow}]

        # Find the neighbours of other nets that face each side or corner
        set caps [dict create left {} right {} bottom {} top {}]
        set corners [dict create {left bottom} $grow {right bottom} $grow {left top} $grow {right top} $grow]
        set seen [dict create]
        for {set column [expr {($x1 - $reach) / $bucket_size}]} {$column <= ($x2 + $reach) / $bucket_size} {incr column} {
            for {set row [expr {($y1 - $reach) / $bucket_size}]} {$row <= ($y2 + $reach) / $bucket_size} {incr row} {
                if {![dict exists $buckets "$layer_name $column $row"]} {
                    continue
                }
                foreach index [dict get $buckets "$layer_name $column $row"] {
                    lassign [lindex $boxes $index] other_net other_layer ox1 oy1 ox2 oy2
                    if {$other_net eq $net || [dict exists $seen $index]} {
                        continue
                    }
                    dict set seen $index 1
                    set dx [expr {max($ox1 - $x2, $x1 - $ox2)}]
                    set dy [expr {max($oy1 - $y2, $y1 - $oy2)}]
                    if {$dx >= $reach || $dy >= $reach} {
                        continue
                    }
                    set horizontal [expr {$ox1 >= $x2 ? "right" : "left"}]
                    set vertical [expr {$oy1 >= $y2 ? "top" : "bottom"}]
                    if {$dy >= 0 && $dx < $rule} {
                        dict lappend caps $vertical [list [expr {$ox1 - $rule}] [expr {$ox2 + $rule}] \
                            [expr {max(0, ($dy - $rule) / 2)}]]
                    }
                    if {$dx >= 0 && $dy < $rule} {
                        dict lappend caps $horizontal [list [expr {$oy1 - $rule}] [expr {$oy2 + $rule}] \
                            [expr {max(0, ($dx - $rule) / 2)}]]
                    }
                    if {$dx >= 0 && $dy >= 0} {
                        dict set corners [list $horizontal $vertical] 0
                    }
                }
            }
        }

        # Add the sides and corners as special wiring of the net
        if {![dict exists $swires $net]} {
            dict set swires $net [odb::dbSWire_create $net ROUTED]
        }
        set swire [dict get $swires $net]
        set shapes {}
        foreach piece [clock_metal::side_growth $x1 $x2 $grow [dict get $caps bottom]] {
            lassign $piece start end amount
            lappend shapes [list $start [expr {$y1 - $amount}] $end $y1]
        }
        foreach piece [clock_metal::side_growth $x1 $x2 $grow [dict get $caps top]] {
            lassign $piece start end amount
            lappend shapes [list $start $y2 $end [expr {$y2 + $amount}]]
        }
        foreach piece [clock_metal::side_growth $y1 $y2 $grow [dict get $caps left]] {
            lassign $piece start end amount
            lappend shapes [list [expr {$x1 - $amount}] $start $x1 $end]
        }
        foreach piece [clock_metal::side_growth $y1 $y2 $grow [dict get $caps right]] {
            lassign $piece start end amount
            lappend shapes [list $x2 $start [expr {$x2 + $amount}] $end]
        }
        dict for {corner amount} $corners {
            lassign $corner horizontal vertical
            set amount [expr {min($amount, [clock_metal::end_growth $grow [dict get $caps $horizontal] [expr {$vertical eq "top" ? $y2 : $y1}]], \
                [clock_metal::end_growth $grow [dict get $caps $vertical] [expr {$horizontal eq "right" ? $x2 : $x1}]])}]
            if {$amount <= 0} {
                continue
            }
            set cx [expr {$horizontal eq "right" ? $x2 : $x1 - $amount}]
            set cy [expr {$vertical eq "top" ? $y2 : $y1 - $amount}]
            lappend shapes [list $cx $cy [expr {$cx + $amount}] [expr {$cy + $amount}]]
        }
        foreach shape $shapes {
            odb::dbSBox_create $swire $layer {*}$shape NONE
        }
    }
    return [dict values $swires]
}

# Growth of a side at one of its ends, for the corner there
proc clock_metal::end_growth {grow caps at} {
    foreach cap $caps {
        lassign $cap start end room
        if {$start <= $at && $end >= $at} {
            set grow [expr {min($grow, $room)}]
        }
    }
    return $grow
}

proc clock_metal::release {swires} {
    foreach swire $swires {
        odb::dbSWire_destroy $swire
    }
}

proc clock_metal::remove_keepouts {keepouts} {
    foreach keepout $keepouts {
        odb::dbObstruction_destroy $keepout
    }
}

# Write every place to a file, with a table by class, layer and pin reach,
# and return the table's lines and the places beyond the allowed pin reach
proc clock_metal::report {places path source allowed_um} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set classes {signal "other clock" "supply via stack" "supply strap" "special wiring" "SRAM pin" \
        "SRAM obstruction" "cell pin" "cell obstruction" port fill}
    set bands [list 0.5 1 2 5 Inf]

    # Count the places
    set counts [dict create]
    set smallest [dict create]
    set beyond {}
    foreach place $places {
        set class [dict get $place class]
        set layer [dict get $place layer]
        set reach [expr {[dict get $place reach] / $units}]
        set distance [expr {[dict get $place distance] / $units}]
        foreach band $bands {
            if {$reach <= $band} {
                break
            }
        }
        dict incr counts "$class|$layer|$band"
        dict incr counts "$class|$layer|all"
        if {![dict exists $smallest "$class|$layer"] || $distance < [dict get $smallest "$class|$layer"]} {
            dict set smallest "$class|$layer" $distance
        }
        if {$reach > $allowed_um} {
            lappend beyond $place
        }
    }

    # Lay out the table
    set table [list [format "%-18s %-5s %6s %6s %6s %6s %6s %6s %8s" class layer places "<=0.5" "<=1" "<=2" "<=5" ">5" nearest]]
    foreach class $classes {
        foreach layer $::long_life(clock_rule_layers) {
            if {![dict exists $counts "$class|$layer|all"]} {
                continue
            }
            set row [format "%-18s %-5s %6d" $class $layer [dict get $counts "$class|$layer|all"]]
            foreach band $bands {
                set key "$class|$layer|$band"
                append row [format " %6d" [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]]
            }
            lappend table [append row [format " %8.3f" [dict get $smallest "$class|$layer"]]]
        }
    }
    if {![llength $places]} {
        lappend table "none"
    }

    # Write the places, nearest first
    set rows {}
    foreach place $places {
        lassign [dict get $place gap] x1 y1 x2 y2
        lappend rows [list [dict get $place distance] [join [list [dict get $place clock] [dict get $place layer] \
            [string map {" " _} [dict get $place class]] [dict get $place owner] \
            {*}[lmap value [list $x1 $y1 $x2 $y2] {format %.3f [expr {double($value) / $units}]}] \
            [format %.3f [expr {[dict get $place distance] / $units}]] \
            [format %.3f [expr {[dict get $place reach] / $units}]]] "\t"]]
    }
    set channel [open $path w]
    puts $channel "# Other metal within the clock wire rule's spacing of the clock nets above the leaves in $source."
    puts $channel "# Written by flow/clock_metal.tcl. Each place is a pair of shapes, with the box of the gap between"
    puts $channel "# them and the reach from the clock net's nearest pin to the gap's farthest corner, in um."
    foreach line $table {
        puts $channel "# $line"
    }
    puts $channel "# clock_net\tlayer\tclass\tother\tx1\ty1\tx2\ty2\tspacing\tpin_reach"
    foreach row [lsort -real -index 0 $rows] {
        puts $channel [lindex $row 1]
    }
    close $channel
    return [list $table $beyond]
}

# Pieces of a net's regular wiring between the points of its paths, as
# {layer ruled x1 y1 x2 y2} with ruled 0 where the router wrote the wire
# without the net's rule (taper), and the count of vias
proc clock_metal::pieces {net} {
    set pieces {}
    set vias 0
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [list $pieces $vias]
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ruled 0
    set previous {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set ruled 0
            set previous {}
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            set ruled 1
        } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            incr vias
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous] && $point ne $previous} {
                lassign $previous x1 y1
                lassign $point x2 y2
                lappend pieces [list [[$decoder getLayer] getName] $ruled [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
                    [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
            }
            set previous $point
        }
    }
    return [list $pieces $vias]
}
