# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set bin [ord::microns_to_dbu $spare_bin]
set cell_reach [ord::microns_to_dbu [expr {$spare_cell_reach - $spare_reach_margin}]]
set flop_reach [ord::microns_to_dbu [expr {$spare_flop_reach - $spare_reach_margin}]]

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

proc in_wall {x y} {
    foreach wall $::walls {
        lassign $wall left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            return 1
        }
    }
    return 0
}

# Cut the rows into bins. The clusters must reach every bin, not only those
# that hold logic now: the incremental placement after the scan stitch moved
# the logic by 31 um (median) and up to 750 um from the first placement
set area [dict create]
dict for {y segments} $rows {
    foreach segment $segments {
        lassign $segment start end
        for {set x [expr {$start + $site_width / 2}]} {$x < $end} {incr x $site_width} {
            set key [list [expr {$x / $bin}] [expr {($y + $row_height / 2) / $bin}]]
            if {![dict exists $area $key] && ![in_wall $x [expr {$y + $row_height / 2}]]} {
                dict set area $key 0
            }
        }
    }
}

# Weigh each bin by the synthesized cells that the first placement put there,
# and note the bins of each clock's registers
set registers(core) [dict create]
set registers(fabric) [dict create]
set logic_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $synthesized_cells [$inst getName]]} {
        continue
    }
    lassign [centre $inst] x y
    set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
    if {[dict exists $area $key]} {
        dict incr area $key
    }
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
        dict set registers(core) $key 1
    } elseif {$port eq $fabric_clock_port} {
        dict set registers(fabric) $key 1
    }
}
# Keep the bins of rows within spare_logic_spread um of logic
set spread [expr {int(ceil($spare_logic_spread / $spare_bin))}]
set near_logic [dict create]
dict for {key count} $area {
    if {$count < 1} {
        continue
    }
    lassign $key i j
    for {set di -$spread} {$di <= $spread} {incr di} {
        for {set dj -$spread} {$dj <= $spread} {incr dj} {
            set near [list [expr {$i + $di}] [expr {$j + $dj}]]
            if {$di * $di + $dj * $dj <= $spread * $spread && [dict exists $area $near]} {
                dict set near_logic $near 1
            }
        }
    }
}
set area [dict filter $area script {key count} {dict exists $near_logic $key}]

set covers [dict create]
set points [lmap {key count} $area {
    lassign $key i j
    list [expr {($i + 0.5) * $bin}] [expr {($j + 0.5) * $bin}] [expr {$count + $spare_empty_weight}] $key
}]
puts [format "spares: %d synthesized cells over %d bins of %.0f um of rows" $logic_cells [llength $points] $spare_bin]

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
# centre, keeping the centres that rows are nearest to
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
foreach point $points {
    dict set kept [lindex [nearest $lattice {*}[lrange $point 0 1]] 0] 1
}
set centres [lmap index [lsort -integer [dict keys $kept]] {lindex $lattice $index}]

# Draw each centre towards the middle of the logic nearest to it, only so far
# that all its bins stay in reach, so that dense logic gets its cluster inside it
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
                set total 0.0
                set sum_x 0.0
                set sum_y 0.0
                foreach point $group {
                    lassign $point x y weight
                    set total [expr {$total + $weight}]
                    set sum_x [expr {$sum_x + $x * $weight}]
                    set sum_y [expr {$sum_y + $y * $weight}]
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
set centres [settle $centres $points $cell_reach $spare_settle_rounds]

# Drop each centre whose bins all lie in reach of another, those with the
# least logic first
set reaching [dict create]
set index 0
foreach centre $centres {
    lassign $centre cx cy
    set weight 0.0
    set keys {}
    foreach point $points {
        lassign $point x y count key
        if {hypot($x - $cx, $y - $cy) <= $cell_reach} {
            lappend keys $key
            dict incr covers $key
            set weight [expr {$weight + $count}]
        }
    }
    dict set reaching $index [list $weight $keys]
    incr index
}
set dropped {}
foreach entry [lsort -real -index 1 [lmap {index value} $reaching {list $index [lindex $value 0]}]] {
    set keys [lindex [dict get $reaching [lindex $entry 0]] 1]
    if {[llength [lmap key $keys {expr {[dict get $covers $key] > 1 ? [continue] : $key}}]]} {
        continue
    }
    foreach key $keys {
        dict incr covers $key -1
    }
    lappend dropped [lindex $entry 0]
}
set centres [lmap centre $centres index [lsort -integer [dict keys $reaching]] {
    expr {$index in $dropped ? [continue] : [list $centre]}
}]
set centres [lmap centre $centres {lindex $centre 0}]
puts "spares: [llength $dropped] centres dropped, whose rows others reach"
set worst_distance 0.0
foreach point $points {
    set worst_distance [expr {max($worst_distance, [lindex [nearest $centres {*}[lrange $point 0 1]] 1])}]
}
if {$worst_distance > $cell_reach} {
    stop_flow "spare clusters leave rows [ord::dbu_to_microns [expr {round($worst_distance)}]] um from a centre"
}
puts [format "spares: %d clusters, every bin of rows at most %.1f um from a centre" [llength $centres] [ord::dbu_to_microns [expr {round($worst_distance)}]]]

# Give spare flops of each clock to the fewest clusters that reach the bins
# where its registers may stand, taking first the cluster that reaches most:
# clk_core's registers may stand on any row, clk_fabric's near where they are
set bins(core) [dict keys $area]
set spread [expr {int(ceil($spare_fabric_spread / $spare_bin))}]
set bins(fabric) {}
foreach key [dict keys $registers(fabric)] {
    lassign $key i j
    for {set di -$spread} {$di <= $spread} {incr di} {
        for {set dj -$spread} {$dj <= $spread} {incr dj} {
            set near [list [expr {$i + $di}] [expr {$j + $dj}]]
            if {$di * $di + $dj * $dj <= $spread * $spread && [dict exists $area $near]} {
                lappend bins(fabric) $near
            }
        }
    }
}
foreach clock {core fabric} {
    set left [dict create]
    foreach key $bins($clock) {
        dict set left $key 1
    }
    set reached [lmap centre $centres {
        lassign $centre cx cy
        lmap key [dict keys $left] {
            lassign $key i j
            expr {hypot(($i + 0.5) * $bin - $cx, ($j + 0.5) * $bin - $cy) <= $flop_reach ? $key : [continue]}
        }
    }]
    set flop_clusters($clock) {}
    while {[dict size $left]} {
        set best -1
        set best_count 0
        set index 0
        foreach keys $reached {
            set count 0
            foreach key $keys {
                incr count [dict exists $left $key]
            }
            if {$count > $best_count} {
                set best $index
                set best_count $count
            }
            incr index
        }
        if {$best < 0} {
            stop_flow "no spare cluster reaches the registers of $clock"
        }
        lappend flop_clusters($clock) $best
        foreach key [lindex $reached $best] {
            dict unset left $key
        }
    }
    puts [format "spares: %s flops in %d clusters" $clock [llength $flop_clusters($clock)]]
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
