# Clock tree construction

# Point of an instance pin: x and y in database units, then the pin
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] - x y
    list $x $y $iterm
}

proc mean_point {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Half perimeter of the box around points, in microns
proc point_span {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Cut points into count groups of near-equal size, halving along the longer
# side of their box each time
proc cut_points {points count} {
    if {$count <= 1 || [llength $points] <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $points]
    set first [expr {$count / 2}]
    set cut [expr {([llength $points] * $first + $count / 2) / $count}]
    set cut [expr {min(max($cut, 1), [llength $points] - 1)}]
    concat [cut_points [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [cut_points [lrange $sorted $cut end] [expr {$count - $first}]]
}

# Groups of at most most points, each no wider than span
proc group_points {points most span} {
    set count [expr {max(1, int(ceil([llength $points] / double($most))))}]
    set groups {}
    foreach group [cut_points $points $count] {
        if {[llength $group] > 1 && [point_span $group] > $span} {
            foreach half [cut_points $group 2] {
                lappend groups {*}[group_points $half $most $span]
            }
        } else {
            lappend groups $group
        }
    }
    return $groups
}

# Add a clock buffer at a point, fed from a net; return its output net
proc add_clock_buffer {master name point input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    place_at $inst {*}[lrange $point 0 1]
    lappend ::clock_tree_cells $inst
    return $net
}

proc move_loads {points net} {
    foreach point $points {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
    }
}

proc is_clock_gate {iterm} {
    expr {[[$iterm getInst] findITerm $::clock_gate_output] ne "NULL"}
}

# Drive the clock pins of registers from leaf buffers of at most
# clock_leaf_sinks pins each, and each gate at the leaves from a head of its own
proc build_leaves {net points name} {
    set sinks {}
    foreach point $points {
        set iterm [lindex $point 2]
        if {[is_clock_gate $iterm]} {
            set gate [$iterm getInst]
            $iterm disconnect
            $iterm connect [add_clock_buffer $::clock_gate_head_buffer [$gate getName]_head [lrange $point 0 1] $net]
            lappend ::clock_leaves [lindex $::clock_tree_cells end]
            lappend ::clock_gate_heads [lindex $::clock_tree_cells end] $gate
        } else {
            lappend sinks $point
        }
    }
    if {![llength $sinks]} {
        return
    }
    set index 0
    foreach cluster [group_points $sinks $::clock_leaf_sinks $::clock_leaf_span] {
        move_loads $cluster [add_clock_buffer $::clock_leaf_buffer ${name}_leaf[incr index] [mean_point $cluster] $net]
        lappend ::clock_leaves [lindex $::clock_tree_cells end]
    }
}

# Point a distance in microns out from the macro edge nearest to a point, so
# that the wide clock wires end clear of the macro's pins
proc away_from_macro {point macro distance} {
    set box [$macro getBBox]
    lassign $point x y
    set step [ord::microns_to_dbu $distance]
    set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
    lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2
}

# Copy a clock gate: same inputs, a new output net
proc copy_clock_gate {gate name} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isOutputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$copy findITerm $::clock_gate_output] connect $net
    return $copy
}

# Drive the heads from upper buffers of at most clock_upper_fanout loads, each
# drawn from the middle of the heads that it drives towards the centre by the
# share clock_upper_pull, so that the root's wires stay short of the die's
# edges and the upper buffers reach out from the middle. Each upper buffer is
# fed by a middle buffer of its own; the middle buffers stand together,
# clock_middle_share of the way from the root to the centre, so that the root
# drives one short wire and no trunk wire spans the whole way to the heads
proc build_upper {net points name centre root_point} {
    set groups [cut_points $points [expr {int(ceil([llength $points] / double($::clock_upper_fanout)))}]]
    set middle_point [list [expr {round([lindex $root_point 0] + $::clock_middle_share * ([lindex $centre 0] - [lindex $root_point 0]))}] \
        [expr {round([lindex $root_point 1] + $::clock_middle_share * ([lindex $centre 1] - [lindex $root_point 1]))}]]
    set index 0
    foreach group $groups {
        lassign [mean_point $group] x y
        set point [list [expr {round($x + $::clock_upper_pull * ([lindex $middle_point 0] - $x))}] \
            [expr {round($y + $::clock_upper_pull * ([lindex $middle_point 1] - $y))}]]
        set upper_name ${name}_[incr index]
        set middle [add_clock_buffer $::clock_trunk_buffer ${upper_name}_middle $middle_point $net]
        move_loads $group [add_clock_buffer $::clock_trunk_buffer $upper_name $point $middle]
    }
    return [llength $groups]
}

# Build the tree of one clock from its port: a root buffer at the port, upper
# buffers near the middle, and branches of a head buffer, the clock gate or a
# copy of it where the branch is gated, a branch buffer and leaf buffers
proc build_clock_tree {port name} {
    set block [ord::get_db_block]
    set root_net [[$block findBTerm $port] getNet]
    set network [clock_network $port]
    if {[llength [dict get $network buffers]]} {
        stop_flow "$port already has buffers on its tree"
    }
    set branch_inputs {}

    # Drive a small clock without gates or macros from a root buffer at the
    # port straight into its leaves
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set port_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set sinks [dict get $network sinks]
    if {![llength [dict get $network gates]] && [llength $sinks] <= $::clock_branch_sinks
        && ![llength [lmap sink $sinks {expr {[[[$sink getInst] getMaster] isBlock] ? $sink : [continue]}}]]} {
        set trunk [add_clock_buffer $::clock_trunk_buffer ${name}_root $port_point $root_net]
        build_leaves $trunk [lmap sink $sinks {pin_point $sink}] ${name}_root
        puts "clock tree: $port drives [llength $sinks] registers from its root"
        return
    }

    # Sort the loads of the port before the heads join it
    set ungated {}
    set leaf_gates {}
    set macros [dict create]
    foreach iterm [net_loads $root_net] {
        if {[$iterm getInst] ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
            dict lappend macros [$iterm getInst] [pin_point $iterm]
        } elseif {[is_clock_gate $iterm]} {
            continue
        } else {
            lappend ungated [pin_point $iterm]
        }
    }

    # Give each clock gate a group of its registers, with a copy for each
    # further group, and a branch buffer and leaves behind it; a gate of few
    # registers is copied into the leaves instead, a copy for each cluster of
    # them, in the ungated branches. A head buffer beside each gate feeds its
    # clock pin, since the global router takes a net into a gate's latch for a
    # leaf net and routes it on any layer
    foreach gate [dict get $network gates] {
        set output [output_pin $gate]
        set loads [lmap iterm [net_loads [$output getNet]] {pin_point $iterm}]
        foreach load $loads {
            if {[is_clock_gate [lindex $load 2]]} {
                stop_flow "[$gate getName] drives another clock gate"
            }
        }
        $gate swapMaster [[ord::get_db] findMaster $::clock_gate_cell]
        if {[llength $loads] <= $::clock_leaf_gate_most} {
            set clusters [group_points $loads $::clock_gate_leaf_sinks $::clock_leaf_span]
            set index 0
            foreach cluster $clusters {
                if {[incr index] == 1} {
                    set cell $gate
                } else {
                    set cell [copy_clock_gate $gate [$gate getName]_copy$index]
                    move_loads $cluster [[output_pin $cell] getNet]
                }
                place_at $cell {*}[mean_point $cluster]
                lappend leaf_gates [pin_point [$cell findITerm CLK]]
            }
            puts [format "clock tree: %-40s %5d registers in %d copies at the leaves" [$gate getName] [llength $loads] [llength $clusters]]
            continue
        }
        set groups [group_points $loads $::clock_gate_sinks $::clock_gate_span]
        set index 0
        foreach group $groups {
            if {[incr index] == 1} {
                set cell $gate
            } else {
                set cell [copy_clock_gate $gate [$gate getName]_copy$index]
                move_loads $group [[output_pin $cell] getNet]
            }
            place_at $cell {*}[mean_point $group]
            set clock_pin [$cell findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect [add_clock_buffer $::clock_gate_head_buffer [$cell getName]_head [mean_point $group] $root_net]
            lappend ::clock_heads [lindex $::clock_tree_cells end]
            lappend ::clock_gate_heads [lindex $::clock_tree_cells end] $cell
            lappend branch_inputs [pin_point [[lindex $::clock_tree_cells end] findITerm A]]
            set branch [add_clock_buffer $::clock_branch_buffer [$cell getName]_branch [mean_point $group] [[output_pin $cell] getNet]]
            lappend ::clock_branches [lindex $::clock_tree_cells end]
            lappend ::clock_gate_branches [lindex $::clock_tree_cells end] $cell
            build_leaves $branch $group [$cell getName]
        }
        puts [format "clock tree: %-40s %5d registers in %d copies" [$gate getName] [llength $loads] [llength $groups]]
    }

    # Give each SRAM clock pin a head, a second buffer, a branch and a leaf
    # buffer of its own
    dict for {macro pins} $macros {
        set macro_name [lindex [split [$macro getName] .] 0]
        foreach pin $pins {
            set pin_name ${macro_name}_[[[lindex $pin 2] getMTerm] getName]
            set point [away_from_macro $pin $macro $::sram_clock_offset]
            set head [add_clock_buffer $::clock_head_buffer ${pin_name}_head $point $root_net]
            lappend ::clock_heads [lindex $::clock_tree_cells end]
            lappend branch_inputs [pin_point [[lindex $::clock_tree_cells end] findITerm A]]
            set head [add_clock_buffer $::clock_head_buffer ${pin_name}_pre $point $head]
            lappend ::clock_heads [lindex $::clock_tree_cells end]
            lappend ::clock_pre_heads [lindex $::clock_tree_cells end] [[net_driver [[[lindex $::clock_tree_cells end] findITerm A] getNet]] getInst]
            set branch [add_clock_buffer $::clock_branch_buffer ${pin_name}_branch $point $head]
            lappend ::clock_branches [lindex $::clock_tree_cells end]
            move_loads [list $pin] [add_clock_buffer $::sram_clock_buffer ${pin_name}_buffer $point $branch]
            lappend ::clock_leaves [lindex $::clock_tree_cells end]
        }
    }

    # Gates at the leaves in branches of their own, whose branch buffer drives
    # the gates' own heads
    set index 0
    if {[llength $leaf_gates]} {
        foreach group [group_points $leaf_gates $::clock_leaf_gate_branch $::clock_branch_span] {
            set branch_name ${name}_gates[incr index]
            set head [add_clock_buffer $::clock_head_buffer ${branch_name}_head [mean_point $group] $root_net]
            lappend ::clock_heads [lindex $::clock_tree_cells end]
            lappend branch_inputs [pin_point [[lindex $::clock_tree_cells end] findITerm A]]
            set branch [add_clock_buffer $::clock_branch_buffer ${branch_name}_branch [mean_point $group] $head]
            lappend ::clock_branches [lindex $::clock_tree_cells end]
            build_leaves $branch $group $branch_name
        }
    }

    # Ungated registers in branches, with a second buffer behind the head where
    # a gated branch has its gate, so that every branch is as deep
    set index 0
    foreach group [group_points $ungated $::clock_branch_sinks $::clock_branch_span] {
        set branch_name ${name}_branch[incr index]
        set head [add_clock_buffer $::clock_head_buffer ${branch_name}_head [mean_point $group] $root_net]
        lappend ::clock_heads [lindex $::clock_tree_cells end]
        lappend branch_inputs [pin_point [[lindex $::clock_tree_cells end] findITerm A]]
        set head [add_clock_buffer $::clock_head_buffer ${branch_name}_pre [mean_point $group] $head]
        lappend ::clock_heads [lindex $::clock_tree_cells end]
        lappend ::clock_pre_heads [lindex $::clock_tree_cells end] [[net_driver [[[lindex $::clock_tree_cells end] findITerm A] getNet]] getInst]
        set branch [add_clock_buffer $::clock_branch_buffer $branch_name [mean_point $group] $head]
        lappend ::clock_branches [lindex $::clock_tree_cells end]
        build_leaves $branch $group $branch_name
    }

    # Root at the port, then the upper level around the middle of the heads
    set trunk [add_clock_buffer $::clock_trunk_buffer ${name}_root $port_point $root_net]
    set uppers [build_upper $trunk $branch_inputs ${name}_upper [mean_point $branch_inputs] $port_point]
    puts "clock tree: $port drives [llength $branch_inputs] branch cells through $uppers upper buffers"
}

# Sinks below a cell of the tree
proc sinks_below {inst} {
    set sinks {}
    set todo [list [[output_pin $inst] getNet]]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [net_loads $net] {
            set output [output_pin [$iterm getInst]]
            if {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getInst] findITerm $::register_output] ne "NULL" || $output eq "NULL"} {
                lappend sinks $iterm
            } else {
                lappend todo [$output getNet]
            }
        }
    }
    return $sinks
}

# Slow the cells of branches that arrive early: give each the slowest of
# clock_slowing_cells that keeps its latest register no later than
# clock_balance_margin before the latest of the whole clock, and its edge
# within limit; return the count of cells changed
proc balance_clock_cells {port cells limit} {
    set latest 0.0
    foreach sink [dict get [clock_network $port] sinks] {
        set latest [expr {max($latest, [late_arrival $sink])}]
    }
    set target [expr {$latest - $::clock_balance_margin}]
    set changed 0
    foreach cell $cells {
        set sinks [sinks_below $cell]
        set loads [net_loads [[output_pin $cell] getNet]]
        if {[tcl::mathfunc::max {*}[lmap sink $sinks {late_arrival $sink}]] > $target - $::clock_balance_margin} {
            continue
        }
        set original [$cell getMaster]
        foreach name $::clock_slowing_cells {
            set master [[ord::get_db] findMaster $name]
            $cell swapMaster $master
            if {$master eq $original} {
                break
            }
            if {[tcl::mathfunc::max {*}[lmap sink $sinks {late_arrival $sink}]] <= $target
                && [tcl::mathfunc::max {*}[lmap load $loads {late_slew $load}]] <= $limit} {
                incr changed
                break
            }
        }
    }
    return $changed
}

# Put each gate's head against the left of the gate and its branch buffer
# against the right once the rest is legal, since the net into the gate is
# routed as a leaf, on any layer, and the gate's own net is short; a second
# buffer goes against the right of its head, and the branch buffer that it
# drives against its right, so that its net runs on from the second buffer
# rather than back past the head's pins
proc place_gate_heads {heads branches pres} {
    foreach {head gate} $heads {
        lassign [$gate getLocation] x y
        $head setLocation [expr {$x - [[$head getMaster] getWidth]}] $y
    }
    foreach {branch gate} $branches {
        lassign [$gate getLocation] x y
        $branch setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
    }
    foreach {pre head} $pres {
        lassign [$head getLocation] x y
        set x [expr {$x + [[$head getMaster] getWidth]}]
        $pre setLocation $x $y
        set owner [regsub {_pre$} [$pre getName] {}]
        set branch [[ord::get_db_block] findInst $owner]
        if {$branch eq "NULL"} {
            set branch [[ord::get_db_block] findInst ${owner}_branch]
        }
        if {$branch ne "NULL"} {
            $branch setLocation [expr {$x + [[$pre getMaster] getWidth]}] $y
        }
    }
    detailed_placement
}

# Cells of the built tree by level, from the names that the builder and the
# slew pass give them: heads, branch buffers and leaves, the heads and branch
# buffers of gates paired with their gates, and second buffers with their heads
proc clock_tree_levels {} {
    set block [ord::get_db_block]
    set levels [dict create heads {} gate_heads {} pre_heads {} branches {} gate_branches {} leaves {}]
    foreach inst [$block getInsts] {
        set output [output_pin $inst]
        if {$output eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set name [$inst getName]
        if {[regexp {^(.*)_head$} $name -> owner] && [set gate [$block findInst $owner]] ne "NULL"
            && [$gate findITerm $::clock_gate_output] ne "NULL"} {
            dict lappend levels heads $inst
            dict lappend levels gate_heads $inst $gate
        } elseif {[regexp {^(.*)_pre$} $name -> owner] && [set head [$block findInst ${owner}_head]] ne "NULL"} {
            dict lappend levels heads $inst
            dict lappend levels pre_heads $inst $head
        } elseif {[regexp {_(head|pre)(_half[0-9]+)*$} $name]} {
            dict lappend levels heads $inst
        } elseif {[regexp {^(.*)_branch$} $name -> owner] && [set gate [$block findInst $owner]] ne "NULL"
            && [$gate findITerm $::clock_gate_output] ne "NULL"} {
            dict lappend levels branches $inst
            dict lappend levels gate_branches $inst $gate
        } elseif {[regexp {_branch[0-9]*(_half[0-9]+)*$} $name]} {
            dict lappend levels branches $inst
        } elseif {[regexp {_(leaf[0-9]+|buffer)(_half[0-9]+)*$} $name]} {
            dict lappend levels leaves $inst
        }
    }
    return $levels
}
