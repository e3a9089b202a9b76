# ECO legalization among held cells and wires

# Place a cell on the free site nearest to it: over fill, decap or a
# swept cell, and under no first-metal wire of a net that stays routed, since
# the router may not move those wires to reach its pins
proc eco_free_spans {window held_nets} {
    set block [ord::get_db_block]
    lassign $window left bottom right top
    set spans [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $bottom && [$box yMin] <= $top && [$box xMax] > $left && [$box xMin] < $right} {
            dict set spans [$box yMin] [list [$row getOrient] [[$row getSite] getWidth] [$box xMin] [$box xMax] {} {} {}]
        }
    }

    # Block standing cells, and note fill and decap
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {![dict exists $spans [$box yMin]] || [$box xMax] < $left || [$box xMin] > $right} {
            continue
        }
        lassign [dict get $spans [$box yMin]] orient site x_min x_max blocked fillers metal
        if {[[$inst getMaster] getName] in [concat $::fill_cells $::decap_cells]} {
            lappend fillers [list [$inst getName] [$box xMin] [$box xMax]]
        } elseif {![dict exists $::eco_moving [$inst getName]]} {
            lappend blocked [list [$box xMin] [$box xMax]]
        }
        dict set spans [$box yMin] [list $orient $site $x_min $x_max $blocked $fillers $metal]
    }

    # Note the first and second metal of held wires over each row
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set clearance [ord::microns_to_dbu $::eco_metal_clearance]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $held_nets [$net getName]] == 0 || [$net getWire] eq "NULL"} {
            continue
        }
        set bounds [[$net getWire] getBBox]
        if {$bounds eq "NULL" || [$bounds xMax] < $left || [$bounds xMin] > $right} {
            continue
        }
        $itr begin [$net getWire]
        while {[$itr next $shape]} {
            set boxes {}
            if {[$shape isVia]} {
                lassign [$shape getViaXY] via_x via_y
                foreach via_box [[$shape getTechVia] getBoxes] {
                    set layer [$via_box getTechLayer]
                    if {$layer ne "NULL" && [$layer getName] in {met1 met2}} {
                        lappend boxes [list [$layer getName] [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
                            [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}]]
                    }
                }
            } elseif {[[$shape getTechLayer] getName] in {met1 met2}} {
                lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            foreach box $boxes {
                lassign $box layer box_left box_bottom box_right box_top
                dict for {y row} $spans {
                    if {$box_top > $y - $clearance && $box_bottom < $y + $row_height + $clearance} {
                        lassign $row orient site x_min x_max blocked fillers metal
                        lappend metal [list $layer [expr {$box_left - $clearance}] [expr {$box_bottom - $clearance}] \
                            [expr {$box_right + $clearance}] [expr {$box_top + $clearance}]]
                        dict set spans $y [list $orient $site $x_min $x_max $blocked $fillers $metal]
                    }
                }
            }
        }
    }
    return $spans
}

# Tell whether some pin of the cell at x, y has no point where a contact's
# first-metal pad and a via's second-metal pad both keep clear of held wires
proc eco_box_free {left bottom right top boxes} {
    foreach box $boxes {
        lassign $box box_left box_bottom box_right box_top
        if {$box_left < $right && $box_right > $left && $box_bottom < $top && $box_top > $bottom} {
            return 0
        }
    }
    return 1
}

# Tell whether the cell's own metal at x, y comes too near held wires
proc eco_metal_clash {blockages x y orient height metal} {
    foreach blockage $blockages {
        lassign $blockage layer left bottom right top
        if {$orient in {FS MX}} {
            lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top
        }
        set boxes [lmap box $metal {if {[lindex $box 0] eq $layer} {lrange $box 1 end} else {continue}}]
        if {![eco_box_free [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}] $boxes]} {
            return 1
        }
    }
    return 0
}

proc eco_pins_covered {pins x y orient height metal} {
    lassign $::eco_pad_met1 pad1_x pad1_y
    lassign $::eco_pad_met2 pad2_x pad2_y
    set step 85
    foreach shapes $pins {
        set reachable 0
        foreach shape $shapes {
            lassign $shape left bottom right top
            if {$orient in {FS MX}} {
                lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top
            }
            set left [expr {$x + $left}]
            set right [expr {$x + $right}]
            set bottom [expr {$y + $bottom}]
            set top [expr {$y + $top}]
            set near [lmap box $metal {
                lassign $box layer box_left box_bottom box_right box_top
                if {$box_left < $right + $pad2_x && $box_right > $left - $pad2_x && $box_bottom < $top + $pad2_y && $box_top > $bottom - $pad2_y} {
                    set box
                } else {
                    continue
                }
            }]
            set first [lmap box $near {if {[lindex $box 0] eq "met1"} {lrange $box 1 end} else {continue}}]
            set second [lmap box $near {if {[lindex $box 0] eq "met2"} {lrange $box 1 end} else {continue}}]
            for {set point_x [expr {$left + $step}]} {$point_x <= $right - $step} {incr point_x $step} {
                for {set point_y [expr {$bottom + $step}]} {$point_y <= $top - $step} {incr point_y $step} {
                    if {[eco_box_free [expr {$point_x - $pad1_x}] [expr {$point_y - $pad1_y}] \
                            [expr {$point_x + $pad1_x}] [expr {$point_y + $pad1_y}] $first]
                        && [eco_box_free [expr {$point_x - $pad2_x}] [expr {$point_y - $pad2_y}] \
                            [expr {$point_x + $pad2_x}] [expr {$point_y + $pad2_y}] $second]} {
                        set reachable 1
                        break
                    }
                }
                if {$reachable} {
                    break
                }
            }
            if {$reachable} {
                break
            }
        }
        if {!$reachable} {
            return 1
        }
    }
    return 0
}

proc eco_place_cell {inst target spansVar} {
    upvar $spansVar spans
    lassign $target target_x target_y
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "li1"} {
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        lappend pins $shapes
    }
    set blockages {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in {met1 met2}} {
            lappend blockages [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set best {}
    set nearest {{target a b} {
        expr {abs($a - $target) - abs($b - $target)}
    }}
    foreach y [lsort -integer -command [list apply $nearest $target_y] [dict keys $spans]] {
        if {[llength $best] && abs($y - $target_y) >= [lindex $best 0]} {
            break
        }
        lassign [dict get $spans $y] orient site x_min x_max blocked fillers metal
        set edges [lsort -integer -index 0 $blocked]
        set from $x_min
        set candidates {}
        foreach edge [concat $edges [list [list $x_max $x_max]]] {
            lassign $edge block_left block_right
            set first [expr {$x_min + (($from - $x_min + $site - 1) / $site) * $site}]
            set last [expr {$x_min + (($block_left - $width - $x_min) / $site) * $site}]
            for {set x $first} {$x <= $last} {incr x $site} {
                lappend candidates $x
            }
            set from [expr {max($from, $block_right)}]
        }
        foreach x [lsort -integer -command [list apply $nearest $target_x] $candidates] {
            set cost [expr {abs($x - $target_x) + abs($y - $target_y)}]
            if {[llength $best] && $cost >= [lindex $best 0]} {
                break
            }
            set avoided 0
            if {[dict exists $::eco_avoid [$inst getName]]} {
                foreach place [dict get $::eco_avoid [$inst getName]] {
                    if {[lindex $place 1] == $y && abs([lindex $place 0] - $x) < $width} {
                        set avoided 1
                    }
                }
            }
            if {!$avoided && ![eco_metal_clash $blockages $x $y $orient $height $metal]
                    && ![eco_pins_covered $pins $x $y $orient $height $metal]} {
                set best [list $cost $x $y $orient]
                break
            }
        }
    }
    if {![llength $best]} {
        stop_flow "eco: no free site for [$inst getName]"
    }
    lassign $best cost x y orient
    lappend ::eco_moves [ord::dbu_to_microns $cost]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    # Take out the fill under it, and block its sites
    set right [expr {$x + $width}]
    lassign [dict get $spans $y] orient site x_min x_max blocked fillers metal
    set kept {}
    foreach filler $fillers {
        lassign $filler name filler_left filler_right
        if {$filler_left < $right && $filler_right > $x} {
            lappend ::eco_covered $name
            odb::dbInst_destroy [[ord::get_db_block] findInst $name]
        } else {
            lappend kept $filler
        }
    }
    lappend blocked [list $x $right]
    dict set spans $y [list $orient $site $x_min $x_max $blocked $kept $metal]
}

proc eco_legalize {cells targets held_nets} {
    set reach [ord::microns_to_dbu $::eco_place_reach]
    set xs [lmap cell $cells {lindex [dict get $targets $cell] 0}]
    set ys [lmap cell $cells {lindex [dict get $targets $cell] 1}]
    set window [list [expr {[::tcl::mathfunc::min {*}$xs] - $reach}] [expr {[::tcl::mathfunc::min {*}$ys] - $reach}] \
        [expr {[::tcl::mathfunc::max {*}$xs] + $reach}] [expr {[::tcl::mathfunc::max {*}$ys] + $reach}]]
    set ::eco_moving [dict create]
    foreach cell $cells {
        dict set ::eco_moving $cell 1
    }
    set spans [eco_free_spans $window $held_nets]
    set block [ord::get_db_block]
    set ::eco_moves {}
    foreach cell [lsort -command {apply {{a b} {
        expr {[[[[ord::get_db_block] findInst $b] getMaster] getWidth] - [[[[ord::get_db_block] findInst $a] getMaster] getWidth]}
    }}} $cells] {
        eco_place_cell [$block findInst $cell] [dict get $targets $cell] spans
    }
    set moves [lsort -real $::eco_moves]
    puts "eco: [llength $cells] cells placed in [dict size $spans] rows, moved [lindex $moves 0] to [lindex $moves end] um,\
        median [lindex $moves [expr {[llength $moves] / 2}]] um"
}
