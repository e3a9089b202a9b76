# Clock network queries

# Output pin of an instance, or NULL
proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# Driving pin of a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Input pins on a net
proc net_loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}
}

# Walk a clock from its port through buffers, inverters and gates to its sinks
# and return a dict: sinks (clock pins of registers and macros), gates, buffers,
# leaf and upper nets, and for each sink and net the gate that it sits behind
proc clock_network {port} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $port] getNet]
    set network [dict create sinks {} gates {} buffers {} leaf_nets {} upper_nets {} behind {} net_gate {}]
    set todo [list [list $root ""]]
    while {[llength $todo]} {
        lassign [lindex $todo 0] net gate
        set todo [lrange $todo 1 end]
        set leaf 0
        dict set network net_gate $net $gate
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set output [output_pin $inst]
            if {[$master isBlock] || [$inst findITerm $::register_output] ne "NULL"} {
                dict lappend network sinks $iterm
                dict set network behind $iterm $gate
                set leaf 1
            } elseif {$output eq "NULL"} {
                continue
            } elseif {[$inst findITerm $::clock_gate_output] ne "NULL"} {
                dict lappend network gates $inst
                lappend todo [list [$output getNet] $inst]
            } else {
                dict lappend network buffers $inst
                lappend todo [list [$output getNet] $gate]
            }
        }
        dict lappend network [expr {$leaf ? "leaf_nets" : "upper_nets"}] $net
    }
    return $network
}

# Full name of an instance pin for the timer
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Late arrival of the rising clock edge at a pin, the worst corner
proc late_arrival {iterm} {
    get_property [get_pins [pin_name $iterm]] arrival_max_rise
}

# Worst transition on a pin
proc late_slew {iterm} {
    set pin [get_pins [pin_name $iterm]]
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# Insertion, skew and transition of one clock, with the spread behind each gate
proc clock_figures {port} {
    set network [clock_network $port]
    set earliest 1e9
    set latest -1e9
    set branches [dict create]
    foreach sink [dict get $network sinks] {
        set arrival [late_arrival $sink]
        if {$arrival < $earliest} {
            set earliest $arrival
            set first [pin_name $sink]
        }
        if {$arrival > $latest} {
            set latest $arrival
            set last [pin_name $sink]
        }
        set gate [dict get $network behind $sink]
        set branch [expr {$gate eq "" ? "ungated" : [$gate getName]}]
        if {![dict exists $branches $branch]} {
            dict set branches $branch [list $arrival $arrival 0]
        }
        lassign [dict get $branches $branch] low high count
        dict set branches $branch [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [incr count]]
    }

    # Transition over every pin of the clock nets
    set slew 0.0
    set slow_pin ""
    foreach net [concat [dict get $network leaf_nets] [dict get $network upper_nets]] {
        foreach iterm [$net getITerms] {
            set pin_slew [late_slew $iterm]
            if {$pin_slew > $slew} {
                set slew $pin_slew
                set slow_pin [pin_name $iterm]
            }
        }
    }
    dict create sinks [llength [dict get $network sinks]] gates [llength [dict get $network gates]] \
        buffers [llength [dict get $network buffers]] insertion $latest skew [expr {$latest - $earliest}] \
        earliest_pin $first latest_pin $last slew $slew slow_pin $slow_pin branches $branches \
        upper_nets [llength [dict get $network upper_nets]]
}

# Halve a list of pins along the longer side of their spread
proc halve_by_place {pins} {
    set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
    set ys [lmap pin $pins {lindex [$pin getAvgXY] 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$wide >= $tall ? 1 : 2}]
    set keyed [lmap pin $pins {list [lindex [$pin getAvgXY] $axis] $pin}]
    set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set half [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

# Next larger size of a cell in its library, or NULL
proc larger_master {master} {
    if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> family size]} {
        return NULL
    }
    foreach larger {2 3 4 6 8 12 16 20 24 32} {
        if {$larger > $size} {
            set found [[ord::get_db] findMaster $family$larger]
            if {$found ne "NULL"} {
                return $found
            }
        }
    }
    return NULL
}

# Distance in microns from a driver to the middle of its loads, along the rows
# and columns
proc clock_loads_reach {driver loads} {
    lassign [$driver getAvgXY] - x y
    lassign [mean_load_point $loads] mx my
    ord::dbu_to_microns [expr {abs($mx - $x) + abs($my - $y)}]
}

# Half perimeter in microns of the box around loads
proc clock_loads_spread {loads} {
    set xs [lmap load $loads {lindex [$load getAvgXY] 1}]
    set ys [lmap load $loads {lindex [$load getAvgXY] 2}]
    ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc mean_load_point {loads} {
    set x 0
    set y 0
    foreach load $loads {
        lassign [$load getAvgXY] - load_x load_y
        incr x $load_x
        incr y $load_y
    }
    list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
}

# Put a repeater of the trunk's cell halfway from a trunk cell to the middle of
# its loads, and move the loads to it; where that point lies on a macro, slide
# it back towards the driver until it is clear of the macro and its halo
proc repeat_clock_net {inst driver net loads} {
    set block [ord::get_db_block]
    lassign [$driver getAvgXY] - x y
    lassign [mean_load_point $loads] mx my
    set step [ord::microns_to_dbu 10]
    set halo [ord::microns_to_dbu $::clock_repeat_macro_clearance]
    set fraction 0.5
    while {1} {
        set px [expr {round($x + $fraction * ($mx - $x))}]
        set py [expr {round($y + $fraction * ($my - $y))}]
        set clear 1
        foreach macro [$block getInsts] {
            if {![[$macro getMaster] isBlock]} {
                continue
            }
            set box [$macro getBBox]
            if {$px > [$box xMin] - $halo && $px < [$box xMax] + $halo && $py > [$box yMin] - $halo && $py < [$box yMax] + $halo} {
                set clear 0
                break
            }
        }
        if {$clear || $fraction <= 0.0} {
            break
        }
        set fraction [expr {max(0.0, $fraction - 0.05)}]
    }
    set name [$inst getName]_repeat[incr ::clock_repeats]
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_trunk_buffer] $name]
    set repeated [odb::dbNet_create $block ${name}_clock]
    $repeated setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $repeated setNonDefaultRule [$net getNonDefaultRule]
    }
    foreach load $loads {
        $load disconnect
        $load connect $repeated
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $repeated
    place_at $repeater $px $py
}

# Speed up tree cells whose edge reads slower than a limit on the present wire
# estimate, one limit for the leaves and one above them: give each the next
# larger size, or where it has the largest already, a copy beside it that
# takes half of its loads, the half on one side; a clock gate above the leaves
# is not copied, since the tree's copies of it are planned; return the count
proc speed_up_slow_clock_cells {leaf_limit upper_limit} {
    set block [ord::get_db_block]
    if {![info exists ::clock_halves]} {
        set ::clock_halves 0
    }
    if {![info exists ::clock_repeats]} {
        set ::clock_repeats 0
    }
    set changed 0
    foreach port [list $::core_clock_port $::fabric_clock_port] {
        set network [clock_network $port]
        set limits [dict create]
        foreach net [dict get $network leaf_nets] {
            dict set limits $net $leaf_limit
        }
        foreach net [dict get $network upper_nets] {
            dict set limits $net $upper_limit
        }
        dict for {net limit} $limits {
            set driver [net_driver $net]
            set loads [net_loads $net]
            if {$driver eq "NULL" || ![llength $loads]} {
                continue
            }
            set trunk [regexp {_(root|upper_[0-9]+)(_middle)?(_(half|repeat)[0-9]+)*$} [[$driver getInst] getName]]
            if {!$trunk && [llength $loads] < 2} {
                continue
            }
            if {$trunk} {
                set limit $::clock_trunk_slew
            }
            if {[tcl::mathfunc::max {*}[lmap load $loads {late_slew $load}]] <= $limit} {
                continue
            }
            set inst [$driver getInst]
            set larger [larger_master [$inst getMaster]]
            if {$::clock_speed_up_verbose} {
                puts [format "clock tree: %s (%s) reads %.3f ns over %d loads" [$inst getName] [[$inst getMaster] getName] \
                    [tcl::mathfunc::max {*}[lmap load $loads {late_slew $load}]] [llength $loads]]
            }
            if {$larger ne "NULL"} {
                $inst swapMaster $larger
            } elseif {$trunk && [tcl::mathfunc::max {*}[lmap load $loads {late_slew $load}]] > $::clock_repeat_slew
                && [set reach [clock_loads_reach $driver $loads]] > $::clock_repeat_reach
                && ([llength $loads] < 2 || [clock_loads_spread $loads] < $reach)} {
                repeat_clock_net $inst $driver $net $loads
            } elseif {[llength $loads] < 2} {
                continue
            } elseif {[$inst findITerm $::clock_gate_output] ne "NULL" && [lsearch -exact [dict get $network leaf_nets] $net] < 0} {
                continue
            } else {
                set copy_name [$inst getName]_half[incr ::clock_halves]
                set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
                set copy_net [odb::dbNet_create $block ${copy_name}_clock]
                $copy_net setSigType CLOCK
                if {[$net getNonDefaultRule] ne "NULL"} {
                    $copy_net setNonDefaultRule [$net getNonDefaultRule]
                }
                foreach pin [$inst getITerms] {
                    if {[$pin getNet] ne "NULL" && ![$pin isOutputSignal] && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
                        [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
                    }
                }
                [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
                foreach pin [lindex [halve_by_place $loads] 1] {
                    $pin disconnect
                    $pin connect $copy_net
                }
                lassign [$inst getLocation] x y
                $copy setLocation $x $y
                $copy setPlacementStatus PLACED

                # Give a copied gate a head of its own beside it, copied from
                # the original's head
                if {[$copy findITerm $::clock_gate_output] ne "NULL"} {
                    set clock_pin [$copy findITerm CLK]
                    set head [[net_driver [$clock_pin getNet]] getInst]
                    set head_copy [odb::dbInst_create $block [$head getMaster] ${copy_name}_head]
                    set head_net [odb::dbNet_create $block ${copy_name}_head_clock]
                    $head_net setSigType CLOCK
                    [$head_copy findITerm A] connect [[$head findITerm A] getNet]
                    [$head_copy findITerm X] connect $head_net
                    $clock_pin disconnect
                    $clock_pin connect $head_net
                    $head_copy setLocation {*}[$head getLocation]
                    $head_copy setPlacementStatus PLACED
                    lappend ::clock_gate_heads $head_copy $copy
                    lappend ::clock_leaves $head_copy
                }

                # Move both halves of a leaf to the middle of their registers,
                # so that each drives the shorter wire
                if {[lsearch -exact [dict get $network leaf_nets] $net] >= 0} {
                    foreach cell [list $inst $copy] {
                        set x 0
                        set y 0
                        set loads [net_loads [[output_pin $cell] getNet]]
                        foreach load $loads {
                            lassign [$load getAvgXY] - load_x load_y
                            incr x $load_x
                            incr y $load_y
                        }
                        $cell setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
                    }
                }
            }
            incr changed
        }
    }
    return $changed
}
