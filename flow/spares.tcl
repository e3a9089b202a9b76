# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set bin [ord::microns_to_dbu $spare_bin]
set cell_reach [ord::microns_to_dbu [expr {$spare_cell_reach - $spare_reach_margin}]]
set flop_reach [ord::microns_to_dbu [expr {$spare_flop_reach - $spare_reach_margin}]]

# Gather the logic and the registers of each clock into bins
proc add_to_bin {bins_name x y} {
    upvar $bins_name bins
    set key [list [expr {$x / $::bin}] [expr {$y / $::bin}]]
    if {[dict exists $bins $key]} {
        lassign [dict get $bins $key] count sum_x sum_y
        dict set bins $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    } else {
        dict set bins $key [list 1 $x $y]
    }
}

set logic [dict create]
set registers(core) [dict create]
set registers(fabric) [dict create]
set logic_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    lassign [centre $inst] x y
    add_to_bin logic $x $y
    incr logic_cells
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
    }
    set port [lindex [clock_source [$clock_pin getNet]] 0]
    if {$port eq $core_clock_port} {
        add_to_bin registers(core) $x $y
    } elseif {$port eq $fabric_clock_port} {
        add_to_bin registers(fabric) $x $y
    }
}

# Take each bin at the mean of its cells
proc bin_points {bins} {
    lmap {key value} $bins {
        lassign $value count sum_x sum_y
        list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count
    }
}
set logic_points [bin_points $logic]
puts [format "spares: %d cells of logic in %d bins of %.0f um" $logic_cells [llength $logic_points] $spare_bin]

proc nearest {centres x y} {
    set best -1
    set best_distance Inf
    set index 0
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    list $best $best_distance
}

# Start from a hexagonal lattice whose cells lie within the reach of their
# centre, keeping the centres that have logic nearest to them
set core [$block getCoreArea]
set pitch [expr {$cell_reach * sqrt(3.0)}]
set lattice {}
set row 0
for {set y [expr {[$core yMin] + $cell_reach / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch * sqrt(3.0) / 2}]} {
    set shift [expr {$row % 2 ? $pitch / 2 : 0.0}]
    for {set x [expr {[$core xMin] + $shift}]} {$x < [$core xMax] + $pitch / 2} {set x [expr {$x + $pitch}]} {
        lappend lattice [list $x $y]
    }
    incr row
}
set kept [dict create]
foreach point $logic_points {
    dict set kept [lindex [nearest $lattice {*}[lrange $point 0 1]] 0] 1
}
set centres [lmap index [lsort -integer [dict keys $kept]] {lindex $lattice $index}]

# Draw each centre towards the middle of its logic, only so far that all of
# it stays in reach, so that dense logic gets its cluster inside it
proc settle {centres points reach rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        set members [lmap centre $centres {list}]
        foreach point $points {
            set index [lindex [nearest $centres {*}[lrange $point 0 1]] 0]
            lset members $index [concat [lindex $members $index] [list $point]]
        }
        set centres [lmap centre $centres group $members {
            if {![llength $group]} {
                set centre
            } else {
                set total 0
                set sum_x 0.0
                set sum_y 0.0
                foreach point $group {
                    lassign $point x y count
                    incr total $count
                    set sum_x [expr {$sum_x + $x * $count}]
                    set sum_y [expr {$sum_y + $y * $count}]
                }
                lassign $centre cx cy
                set mx [expr {$sum_x / $total}]
                set my [expr {$sum_y / $total}]
                set step 1.0
                while {$step > 0.05} {
                    set nx [expr {$cx + ($mx - $cx) * $step}]
                    set ny [expr {$cy + ($my - $cy) * $step}]
                    set worst 0.0
                    foreach point $group {
                        set worst [expr {max($worst, hypot([lindex $point 0] - $nx, [lindex $point 1] - $ny))}]
                    }
                    if {$worst <= $reach} {
                        break
                    }
                    set step [expr {$step / 2}]
                }
                expr {$step > 0.05 ? [list $nx $ny] : $centre}
            }
        }]
    }
    return $centres
}
set centres [settle $centres $logic_points $cell_reach $spare_settle_rounds]
set worst_distance 0.0
foreach point $logic_points {
    set worst_distance [expr {max($worst_distance, [lindex [nearest $centres {*}[lrange $point 0 1]] 1])}]
}
if {$worst_distance > $cell_reach} {
    stop_flow "spare clusters leave logic [ord::dbu_to_microns [expr {round($worst_distance)}]] um from a centre"
}
puts [format "spares: %d clusters, logic at most %.1f um from a centre" [llength $centres] [ord::dbu_to_microns [expr {round($worst_distance)}]]]

# Give spare flops of each clock to the fewest clusters that reach its
# registers, taking first the cluster that reaches most of them
foreach clock {core fabric} {
    set points [bin_points $registers($clock)]
    set flop_clusters($clock) {}
    while {[llength $points]} {
        set best -1
        set best_count 0
        set index 0
        foreach centre $centres {
            lassign $centre cx cy
            set count 0
            foreach point $points {
                lassign $point x y weight
                if {hypot($x - $cx, $y - $cy) <= $flop_reach} {
                    incr count $weight
                }
            }
            if {$count > $best_count} {
                set best $index
                set best_count $count
            }
            incr index
        }
        if {$best < 0} {
            lappend centres [lrange [lindex $points 0] 0 1]
            set best [expr {[llength $centres] - 1}]
        }
        lappend flop_clusters($clock) $best
        lassign [lindex $centres $best] cx cy
        set points [lmap point $points {
            lassign $point x y
            expr {hypot($x - $cx, $y - $cy) <= $flop_reach ? [continue] : $point}
        }]
    }
    puts [format "spares: %s flops in %d clusters" $clock [llength $flop_clusters($clock)]]
}

# Note the rows and what stands on them already
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient]]
}
set taken [dict create]
set walls {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set halo [ord::microns_to_dbu $macro_halo]
        lappend walls [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend walls [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Find the free place nearest a point for a cell of some sites, with room on
# each side, on the rows within the search window
proc free_place {x y sites room {widen 1}} {
    set window [ord::microns_to_dbu [expr {$::spare_window * $widen}]]
    set best {}
    set best_cost Inf
    dict for {row_y segments} $::rows {
        if {abs($row_y + $::row_height / 2 - $y) > $window} {
            continue
        }
        set busy {}
        if {[dict exists $::taken $row_y]} {
            foreach span [dict get $::taken $row_y] {
                if {[lindex $span 0] < $x + $window && [lindex $span 1] > $x - $window} {
                    lappend busy $span
                }
            }
        }
        foreach wall $::walls {
            lassign $wall left bottom right top
            if {$bottom < $row_y + $::row_height && $top > $row_y} {
                lappend busy [list $left $right]
            }
        }
        foreach segment $segments {
            lassign $segment start end orient
            set first [expr {max(0, ($x - $window - $start) / $::site_width)}]
            set last [expr {min(($end - $start) / $::site_width, ($x + $window - $start) / $::site_width) - $sites - 2 * $room}]
            for {set site $first} {$site <= $last} {incr site} {
                set left [expr {$start + $site * $::site_width}]
                set right [expr {$left + ($sites + 2 * $room) * $::site_width}]
                set clear 1
                foreach span $busy {
                    if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} {
                    continue
                }
                set cost [expr {abs($left + ($right - $left) / 2 - $x) + abs($row_y + $::row_height / 2 - $y)}]
                if {$cost < $best_cost} {
                    set best [list [expr {$left + $room * $::site_width}] $row_y $orient $left $right]
                    set best_cost $cost
                }
            }
        }
    }
    if {$best eq "" && $widen < 8} {
        return [free_place $x $y $sites $room [expr {$widen * 2}]]
    }
    if {$best eq ""} {
        stop_flow "no free place for a spare cell near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    }
    dict lappend ::taken [lindex $best 1] [lrange $best 3 4]
    lrange $best 0 2
}

# Make, tie and mark one spare cell
proc add_spare {cluster role master_name x y room} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        stop_flow "no cell $master_name for spares"
    }
    set name [format "%s_%s_%d" $cluster [regsub {^sky130_fd_sc_hd__} $master_name {}] [incr ::spare_index]]
    set inst [odb::dbInst_create $::block $master $name]
    lassign [free_place $x $y [expr {[$master getWidth] / $::site_width}] $room] left bottom orient
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    odb::dbStringProperty_create $inst spare_cluster $cluster
    odb::dbStringProperty_create $inst spare_role $role
    return $inst
}

set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set spare_index 0
set counts [dict create]
set cluster_index 0
set plan {}
foreach centre $centres {
    set cluster [format "spare_%02d" $cluster_index]
    lassign $centre x y
    set x [expr {round($x)}]
    set y [expr {round($y)}]

    # Tie cell first, at the centre, with a site free on each side
    set tie [add_spare $cluster tie $spare_tie_cell $x $y 1]
    set low [odb::dbNet_create $block "${cluster}_tie_low"]
    [$tie findITerm LO] connect $low
    set high NULL
    set held [list $tie $low]

    # Gates with every input low and the output free, kept from repair
    foreach master_name $spare_gates {
        set gate [add_spare $cluster gate $master_name $x $y 0]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        lappend held $gate
        dict incr counts gate
    }

    # Scan flops on their clock's port net, data low, reset high, shift on the scan enable
    set mix gates
    foreach clock {core fabric} {
        if {$cluster_index ni $flop_clusters($clock)} {
            continue
        }
        if {$high eq "NULL"} {
            set high [odb::dbNet_create $block "${cluster}_tie_high"]
            [$tie findITerm HI] connect $high
            lappend held $high
        }
        set clock_net [[$block findBTerm [set ${clock}_clock_port]] getNet]
        for {set count 0} {$count < $spare_flops_per_cluster} {incr count} {
            set flop [add_spare $cluster flop $spare_flop_cell $x $y 0]
            [$flop findITerm D] connect $low
            [$flop findITerm RESET_B] connect $high
            [$flop findITerm SCE] connect $scan_enable_net
            [$flop findITerm CLK] connect $clock_net
            dict incr counts "$clock flop"
        }
        append mix " and $clock flops"
    }

    # Hold the gates, the tie cell and the tie nets once all is joined
    foreach object $held {
        $object setDoNotTouch 1
    }
    lappend plan [format "%s %9.1f %9.1f %s" $cluster [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $mix]
    incr cluster_index
}
dict for {kind count} $counts {
    puts [format "spares: %4d %s" $count $kind]
}

set listing [open [file join $::env(STAGE_DIR) spare_plan.txt] w]
puts $listing [join $plan "\n"]
close $listing
