# Clock balancing on detailed routes

set timing_corners {slow fast}
source flow/setup.tcl
source flow/clock_network.tcl
source flow/clock_first.tcl
source flow/clock_metal.tcl
set ::clock_tree_built 1
open_stage [file join $::env(FLOW_DIR) route route.odb]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
foreach corner $timing_corners {
    read_spef -corner $corner [file join $::env(FLOW_DIR) route $corner.spef]
}

# Late arrival of a sink's active edge, from the rising edge at the port
proc sink_arrival {iterm} {
    set pin [get_pins [pin_name $iterm]]
    if {[[$iterm getMTerm] getName] eq "CLK_N"} {
        return [expr {[get_property $pin arrival_max_fall] - [get_property [get_clocks $::core_clock_port] period] / 2.0}]
    }
    get_property $pin arrival_max_rise
}

# Earliest and latest late arrival over sinks
proc arrival_range {sinks} {
    set arrivals [lmap sink $sinks {sink_arrival $sink}]
    list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# Driving instance of the net on an instance's clock input
proc clock_driver {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set driver [net_driver [$iterm getNet]]
            return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
        }
    }
    return NULL
}

# Group the sinks of a clock by branch, with the cells that may change its
# delay: behind a gate, the branch buffer; else the second buffer behind the
# head, and the branch buffer too where the second buffer drives only one.
# The output net of each such cell belongs to its branch alone, and only the
# input net of a gate's branch buffer is shared, with the other branch
# buffers of the same gate. The head before the gate or second buffer, where
# it drives nothing else, moves the branches behind it together. Return a
# dict from the first cell of each branch to its cells, head and sinks
proc branch_cells {port} {
    set branches [dict create]
    foreach sink [dict get [clock_network $port] sinks] {
        set leaf [[net_driver [$sink getNet]] getInst]
        set branch [clock_driver $leaf]
        set middle [expr {$branch eq "NULL" ? "NULL" : [clock_driver $branch]}]
        if {$middle eq "NULL"} {
            stop_flow "[pin_name $sink] has no branch above its leaf"
        }
        if {[$middle findITerm $::clock_gate_output] ne "NULL"} {
            set cells [list $branch]
        } elseif {[llength [net_loads [[output_pin $middle] getNet]]] == 1} {
            set cells [list $middle $branch]
        } else {
            set cells [list $middle]
        }
        set head [clock_driver $middle]
        if {$head ne "NULL" && [llength [net_loads [[output_pin $head] getNet]]] != 1} {
            set head NULL
        }
        set first [lindex $cells 0]
        set sinks [expr {[dict exists $branches $first] ? [dict get $branches $first sinks] : {}}]
        dict set branches $first [dict create cells $cells head $head sinks [lappend sinks $sink]]
    }
    return $branches
}

# Arrival range of every branch, plain, as the tree's own spread is read
proc branch_ranges {branches} {
    unset_timing_derate
    set ranges [dict create]
    dict for {first branch} $branches {
        dict set ranges $first [arrival_range [dict get $branch sinks]]
    }
    return $ranges
}

proc spread_of {ranges} {
    set lows [lmap range [dict values $ranges] {lindex $range 0}]
    set highs [lmap range [dict values $ranges] {lindex $range 1}]
    list [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] \
        [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]
}

# Worst setup and hold slack at the other pins of a branch's registers and
# SRAMs, with the derates
proc branch_slack {sinks} {
    set setup 1e9
    set hold 1e9
    foreach sink $sinks {
        foreach iterm [[$sink getInst] getITerms] {
            set net [$iterm getNet]
            if {$iterm eq $sink || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [get_pins [pin_name $iterm]]
            foreach {property name} {slack_max setup slack_min hold} {
                set slack [get_property $pin $property]
                if {[string is double -strict $slack] && $slack < [set $name]} {
                    set $name $slack
                }
            }
        }
    }
    list $setup $hold
}

# Filler cells on both sides of each given cell in its row, up to the next
# other cells, which a wider master may take: the span's left and right
# edges and the fillers
proc filler_room {cells fillers} {
    set rows [dict create]
    foreach cell $cells {
        dict lappend rows [lindex [$cell getLocation] 1] $cell
    }
    set row_cells [dict create]
    foreach inst [$::block getInsts] {
        set y [lindex [$inst getLocation] 1]
        if {[dict exists $rows $y]} {
            dict lappend row_cells $y [list [lindex [$inst getLocation] 0] $inst]
        }
    }
    set room [dict create]
    dict for {y row} $row_cells {
        set sorted [lmap entry [lsort -integer -index 0 $row] {lindex $entry 1}]
        foreach cell [dict get $rows $y] {
            set index [lsearch -exact $sorted $cell]
            set right [[$cell getBBox] xMax]
            set taken {}
            foreach next [lrange $sorted [expr {$index + 1}] end] {
                if {[lindex [$next getLocation] 0] != $right || [[$next getMaster] getName] ni $fillers} {
                    break
                }
                lappend taken $next
                set right [[$next getBBox] xMax]
            }
            set left [[$cell getBBox] xMin]
            foreach next [lreverse [lrange $sorted 0 [expr {$index - 1}]]] {
                if {[[$next getBBox] xMax] != $left || [[$next getMaster] getName] ni $fillers} {
                    break
                }
                lappend taken $next
                set left [[$next getBBox] xMin]
            }
            dict set room $cell [list $left $right $taken]
        }
    }
    return $room
}

# Whether a master fits in a cell's room
proc fits_room {room cell master} {
    lassign [dict get $room $cell] left right
    expr {[$master getWidth] <= $right - $left}
}

# Give a cell a master in its room: keep its left edge where the master fits
# to the right, else move it left as far as needed, and take the fillers
# that it then covers
proc place_in_room {room_var cell master} {
    upvar 1 $room_var room
    lassign [dict get $room $cell] left right fillers
    set x [lindex [$cell getLocation] 0]
    if {$x + [$master getWidth] > $right} {
        set x [expr {$right - [$master getWidth]}]
    }
    set end [expr {$x + [$master getWidth]}]
    set kept {}
    foreach filler $fillers {
        set box [$filler getBBox]
        if {[$box xMin] < $end && [$box xMax] > $x} {
            odb::dbInst_destroy $filler
        } else {
            lappend kept $filler
        }
    }
    dict set room $cell [list $left $right $kept]
    $cell swapMaster $master
    $cell setLocation $x [lindex [$cell getLocation] 1]
}

# Try each slowing cell on each cell of a branch with the wires as routed,
# where it fits and keeps its edge: the cell, the master and the branch's
# arrival range, plain; the branch as it is comes first. Then, with the derates,
# drop every change that takes the worst setup or hold slack at the branch's
# registers below the given floors, or below what it was where it lies
# under them already
proc branch_options {branches ranges room floors} {
    lassign $floors setup_floor hold_floor
    set options [dict create]
    unset_timing_derate
    dict for {first branch} $branches {
        lassign [dict get $ranges $first] low high
        set sinks [dict get $branch sinks]
        set fits [list [list $first [[$first getMaster] getName] $low $high]]
        foreach cell [dict get $branch cells] {
            set original [$cell getMaster]
            set loads [net_loads [[output_pin $cell] getNet]]
            foreach name $::clock_slowing_cells {
                set master [$::db findMaster $name]
                if {$master eq $original || ![fits_room $room $cell $master]} {
                    continue
                }
                $cell swapMaster $master
                if {[tcl::mathfunc::max {*}[lmap load $loads {late_slew $load}]] <= $::clock_balance_slew} {
                    lappend fits [list $cell $name {*}[arrival_range $sinks]]
                }
            }
            $cell swapMaster $original
        }
        dict set options $first $fits
    }
    if {[read_constraints $::env(SDC)]} {
        stop_flow "constraints name objects that the design lacks"
    }
    dict for {first fits} $options {
        set sinks [dict get $branches $first sinks]
        lassign [branch_slack $sinks] setup hold
        set setup_least [expr {min($setup, $setup_floor)}]
        set hold_least [expr {min($hold, $hold_floor)}]
        set kept [lrange $fits 0 0]
        foreach fit [lrange $fits 1 end] {
            lassign $fit cell name
            set original [$cell getMaster]
            $cell swapMaster [$::db findMaster $name]
            lassign [branch_slack $sinks] new_setup new_hold
            $cell swapMaster $original
            if {$new_setup >= $setup_least && $new_hold >= $hold_least} {
                lappend kept $fit
            }
        }
        dict set options $first $kept
    }
    return $options
}

# Try each slowing cell on the head of every group of branches behind one
# head, as branch_options does: the head, the master and each branch's shift
# of its earliest and latest arrival; the head as it is comes first. A
# group without a head of its own keeps its branches' first cell as its key
proc head_options {branches ranges room floors} {
    lassign $floors setup_floor hold_floor
    set groups [dict create]
    dict for {first branch} $branches {
        set head [dict get $branch head]
        dict lappend groups [expr {$head eq "NULL" ? $first : $head}] $first
    }
    set heads [dict create]
    unset_timing_derate
    dict for {key firsts} $groups {
        set still [dict create {*}[concat {*}[lmap first $firsts {list $first {0.0 0.0}}]]]
        set fits [list [list $key "" $still]]
        set head [dict get $branches [lindex $firsts 0] head]
        if {$head ne "NULL"} {
            set original [$head getMaster]
            set loads [net_loads [[output_pin $head] getNet]]
            foreach name $::clock_slowing_cells {
                set master [$::db findMaster $name]
                if {$master eq $original || ![fits_room $room $head $master]} {
                    continue
                }
                $head swapMaster $master
                if {[tcl::mathfunc::max {*}[lmap load $loads {late_slew $load}]] > $::clock_balance_slew} {
                    continue
                }
                set shifts [dict create]
                foreach first $firsts {
                    lassign [dict get $ranges $first] low high
                    lassign [arrival_range [dict get $branches $first sinks]] new_low new_high
                    dict set shifts $first [list [expr {$new_low - $low}] [expr {$new_high - $high}]]
                }
                lappend fits [list $head $name $shifts]
            }
            $head swapMaster $original
        }
        dict set heads $key [dict create firsts $firsts fits $fits]
    }
    if {[read_constraints $::env(SDC)]} {
        stop_flow "constraints name objects that the design lacks"
    }
    dict for {key group} $heads {
        set fits [dict get $group fits]
        if {[llength $fits] < 2} {
            continue
        }
        set sinks [concat {*}[lmap first [dict get $group firsts] {dict get $branches $first sinks}]]
        lassign [branch_slack $sinks] setup hold
        set setup_least [expr {min($setup, $setup_floor)}]
        set hold_least [expr {min($hold, $hold_floor)}]
        set kept [lrange $fits 0 0]
        foreach fit [lrange $fits 1 end] {
            lassign $fit head name
            set original [$head getMaster]
            $head swapMaster [$::db findMaster $name]
            lassign [branch_slack $sinks] new_setup new_hold
            $head swapMaster $original
            if {$new_setup >= $setup_least && $new_hold >= $hold_least} {
                lappend kept $fit
            }
        }

        # Order the changes by the least shift first
        set ranked [lmap fit [lrange $kept 1 end] {
            list [tcl::mathfunc::max {*}[lmap shift [dict values [lindex $fit 2]] {expr {abs([lindex $shift 1])}}]] $fit
        }]
        dict set heads $key fits [concat [lrange $kept 0 0] [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]]
    }
    return $heads
}

# The best change of one branch within a window, its arrivals shifted by a
# head's change: the branch as it is where it fits, else a change at its
# first cell before one at its branch buffer, and the one that leaves most
# room to both ends; or nothing
proc best_fit {first fits shift top width} {
    lassign $shift shift_low shift_high
    set best ""
    set best_rank {}
    foreach fit $fits {
        lassign $fit cell name low high
        set low [expr {$low + $shift_low}]
        set high [expr {$high + $shift_high}]
        if {$high > $top + 1e-6 || $low < $top - $width - 1e-6} {
            continue
        }
        if {$fit eq [lindex $fits 0]} {
            return $fit
        }
        set rank [list [expr {$cell eq $first}] [expr {min($low - ($top - $width), $top - $high)}]]
        if {$best eq "" || [lindex $rank 0] > [lindex $best_rank 0]
            || ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] > [lindex $best_rank 1])} {
            set best $fit
            set best_rank $rank
        }
    }
    return $best
}

# Pick for every group of branches either one change or none for each of
# its branches, or, where that cannot do, one change at its head alone, so
# that every branch lies within a window of the given width below the
# latest arrival; try tops from the least that every group can keep up to
# clock_detail_top_reach above it; return the window's top, the head picks
# and the branch picks, or nothing
proc pick_changes {options heads width} {
    set floor 0.0
    set tops {}
    dict for {key group} $heads {
        set least 1e9
        foreach head_fit [dict get $group fits] {
            set worst 0.0
            foreach first [dict get $group firsts] {
                set shift [lindex [dict get [lindex $head_fit 2] $first] 1]
                set highs [lmap fit [dict get $options $first] {expr {[lindex $fit 3] + $shift}}]
                set worst [expr {max($worst, [tcl::mathfunc::min {*}$highs])}]
                lappend tops {*}$highs
            }
            set least [expr {min($least, $worst)}]
        }
        set floor [expr {max($floor, $least)}]
    }
    foreach top [lsort -real -unique $tops] {
        if {$top < $floor - 1e-9} {
            continue
        }
        if {$top > $floor + $::clock_detail_top_reach} {
            break
        }
        set head_picks [dict create]
        set picks [dict create]
        set missing ""
        foreach key $::pick_order {
            set group [dict get $heads $key]
            set found 0
            foreach head_fit [dict get $group fits] {
                set group_picks [dict create]
                set changed_head [expr {[lindex $head_fit 1] ne ""}]
                foreach first [dict get $group firsts] {
                    set fits [dict get $options $first]
                    if {$changed_head} {
                        set fits [lrange $fits 0 0]
                    }
                    set fit [best_fit $first $fits [dict get [lindex $head_fit 2] $first] $top $width]
                    if {$fit eq ""} {
                        break
                    }
                    dict set group_picks $first $fit
                }
                if {[dict size $group_picks] == [llength [dict get $group firsts]]} {
                    dict set head_picks $key $head_fit
                    set picks [dict merge $picks $group_picks]
                    set found 1
                    break
                }
            }
            if {!$found} {
                set missing $key
                break
            }
        }
        if {$missing eq ""} {
            return [list $top $head_picks $picks]
        }

        # Try the group that failed first from now on
        set ::pick_order [concat [list $missing] [lsearch -all -inline -exact -not $::pick_order $missing]]
    }
    return {}
}

# Read the clock on the route stage's extraction
set branches [branch_cells $core_clock_port]
set ranges [branch_ranges $branches]
set first_ranges $ranges
lassign [spread_of $ranges] earliest latest spread
puts [format "clock balance: %d branches, late arrival %.3f to %.3f ns, spread %.3f ns on the detailed routes" \
    [dict size $branches] $earliest $latest $spread]
set all_cells {}
dict for {first branch} $branches {
    lappend all_cells {*}[dict get $branch cells]
    if {[dict get $branch head] ne "NULL"} {
        lappend all_cells [dict get $branch head]
    }
}
set room [filler_room $all_cells [concat $decap_cells $decap_gap_cells $fill_cells]]
set clock_options [list -output_drc [file join $::env(STAGE_DIR) clock_violations.rpt] \
    -bottom_routing_layer [lindex [split $clock_layers -] 0] -top_routing_layer [lindex [split $clock_layers -] end] -verbose 1]

# Route again, clock first, any clock net that the route stage left tapered
# away from its pins
set tapered [lmap name [dict keys [upper_clock_names]] {
    expr {[llength [far_tapered_pieces [$block findNet $name] $clock_taper_reach]] ? $name : [continue]}
}]
if {[llength $tapered]} {
    puts "clock balance: [llength $tapered] nets tapered away from their pins after the route stage: [join $tapered {, }]"
    set tapered [route_clock_again [dict create {*}[concat {*}[lmap name $tapered {list $name [$block findNet $name]}]]] $clock_options]
    if {[llength $tapered]} {
        write_db [file join $::env(STAGE_DIR) balance_failed.odb]
        stop_flow "[llength $tapered] clock nets still carry tapered wire away from their pins: [join $tapered {, }]"
    }
    extract_corners
    set ranges [branch_ranges $branches]
    lassign [spread_of $ranges] earliest latest spread
}

# Keep the layout's worst setup slack, and hold slack above its floor
if {[read_constraints $::env(SDC)]} {
    stop_flow "constraints name objects that the design lacks"
}
set floors [list [sta::worst_slack -max] $clock_detail_hold_floor]
puts [format "clock balance: setup kept from %.3f ns and hold from %.3f ns" {*}$floors]

# Balance in rounds: read each branch's arrivals on the extraction, pick a
# window that every branch can reach, change the cells that it asks for and
# route their nets again, since a branch's arrival moves with the route of
# its own nets, and a head's change with the route of the net into it
set changed_total 0
for {set round 1} {$round <= $clock_detail_rounds} {incr round} {
    if {$round > 1} {
        extract_corners
        set ranges [branch_ranges $branches]
        lassign [spread_of $ranges] earliest latest spread
        puts [format "clock balance: round %d, late arrival %.3f to %.3f ns, spread %.3f ns" $round $earliest $latest $spread]
    }
    if {$spread <= $clock_detail_spread} {
        break
    }
    set options [branch_options $branches $ranges $room $floors]
    set heads [head_options $branches $ranges $room $floors]
    set ::pick_order [dict keys $heads]

    # Take the budget's window, with the fewest changes, where every branch
    # can reach it, else the narrowest window on a 5 ps grid, found by halving
    set width $clock_detail_spread
    set choice [pick_changes $options $heads $width]
    if {![llength $choice]} {
        set low_step 0
        set high_step [expr {int(ceil(($spread - $clock_detail_spread_least) / 0.005))}]
        while {$low_step < $high_step} {
            set step [expr {($low_step + $high_step) / 2}]
            set found [pick_changes $options $heads [expr {$clock_detail_spread_least + 0.005 * $step}]]
            if {[llength $found]} {
                set choice $found
                set width [expr {$clock_detail_spread_least + 0.005 * $step}]
                set high_step $step
            } else {
                set low_step [expr {$step + 1}]
            }
        }
    }
    if {![llength $choice]} {
        puts "clock balance: round $round, no narrower window that every branch can reach"
        break
    }
    set channel [open [file join $::env(STAGE_DIR) clock_balance_round$round.txt] w]
    dict for {first fits} $options {
        puts $channel "[$first getName] [lmap fit $fits {list [[lindex $fit 0] getName] {*}[lrange $fit 1 end]}]"
    }
    dict for {key group} $heads {
        foreach fit [lrange [dict get $group fits] 1 end] {
            lassign $fit head name shifts
            puts $channel "head [$head getName] $name [lmap {first shift} $shifts {list [$first getName] {*}$shift}]"
        }
    }
    close $channel
    lassign $choice top head_picks picks
    set changes [dict filter $picks script {first fit} {expr {$fit ne [lindex [dict get $options $first] 0]}}]
    set head_changes [dict filter $head_picks script {key fit} {expr {[lindex $fit 1] ne ""}}]
    puts [format "clock balance: round %d, window %.3f ns below %.3f ns, %d branches and %d heads changed" \
        $round $width $top [dict size $changes] [dict size $head_changes]]

    # Swap the masters, taking the fillers that a wider one covers, with the
    # room read again since a neighbour may have taken it
    set swaps {}
    dict for {first fit} $changes {
        lassign $fit cell name low high
        lappend swaps $cell $name [format "%.3f-%.3f to %.3f-%.3f ns" {*}[dict get $ranges $first] $low $high]
    }
    dict for {key fit} $head_changes {
        lassign $fit head name shifts
        set text [lmap {first shift} $shifts {
            lassign [dict get $ranges $first] low high
            format "%.3f-%.3f to %.3f-%.3f ns" $low $high [expr {$low + [lindex $shift 0]}] [expr {$high + [lindex $shift 1]}]
        }]
        lappend swaps $head $name "head of [llength $text] branches, [join $text {, }]"
    }
    set touched [dict create]
    set originals [dict create]
    set fillers [concat $decap_cells $decap_gap_cells $fill_cells]
    foreach {cell name text} $swaps {
        set master [$db findMaster $name]
        set room [dict merge $room [filler_room [list $cell] $fillers]]
        if {![fits_room $room $cell $master]} {
            puts "clock balance: [$cell getName] keeps [[$cell getMaster] getName], since $name no longer fits beside it"
            continue
        }
        puts [format "clock balance: %-60s %s to %s, %s" [$cell getName] [[$cell getMaster] getName] $name $text]
        dict set originals $cell [$cell getMaster]
        place_in_room room $cell $master
        foreach iterm [$cell getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                dict set touched [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    incr changed_total [dict size $originals]
    set tapered [route_clock_again $touched $clock_options]

    # Give a cell whose nets stay tapered away from their pins its master back,
    # and route its nets and the other tapered nets again
    if {[llength $tapered]} {
        set touched [dict create]
        foreach name $tapered {
            dict set touched $name [$block findNet $name]
        }
        dict for {cell master} $originals {
            set nets [lmap iterm [$cell getITerms] {expr {[$iterm getNet] eq "NULL" ? [continue] : [$iterm getNet]}}]
            if {![llength [lmap net $nets {expr {[$net getName] in $tapered ? $net : [continue]}}]]} {
                continue
            }
            puts "clock balance: [$cell getName] back to [$master getName], since its nets stay tapered"
            set room [dict merge $room [filler_room [list $cell] $fillers]]
            place_in_room room $cell $master
            incr changed_total -1
            foreach net $nets {
                if {[$net getSigType] eq "CLOCK"} {
                    dict set touched [$net getName] $net
                }
            }
        }
        set tapered [route_clock_again $touched $clock_options]
    }
    if {[llength $tapered]} {
        write_db [file join $::env(STAGE_DIR) balance_failed.odb]
        stop_flow "[llength $tapered] clock nets still carry tapered wire away from their pins: [join $tapered {, }]"
    }
}
global_connect

# Route again, clock first, the clock nets that other metal comes too near, and
# cure the antenna faults that the cleared nets' new routes leave
set rule_layers $long_life(clock_rule_layers)
set rule_spacing [clock_metal::rule_spacing]
set upper_nets [dict map {name value} [upper_clock_names] {$block findNet $name}]
route_spacing_again $upper_nets $rule_layers $rule_spacing $clock_options
if {[check_antennas]} {
    puts "route call: antennas"
    set contact_keepouts [add_contact_keepouts]
    detailed_route -output_drc [file join $::env(STAGE_DIR) violations.rpt] -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
    foreach keepout $contact_keepouts {
        odb::dbObstruction_destroy $keepout
    }
}
global_connect

# Measure the clock wires' spacing from all other metal
set every_clock [lindex [clock_metal::clock_nets] 1]
set places [clock_metal::places $upper_nets $every_clock $rule_layers $rule_spacing]
lassign [clock_metal::report $places [file join $::env(STAGE_DIR) clock_spacing.txt] balance.odb $clock_spacing_pin_reach] \
    spacing_table spacing_beyond
foreach line $spacing_table {
    puts "clock spacing: $line"
}
save_stage balance

# Count what the router and the antenna check leave on the whole layout
set violations_file [file join $::env(STAGE_DIR) violations.rpt]
drt::check_drc -output_file $violations_file
set channel [open $violations_file]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file [file join $::env(STAGE_DIR) antennas.rpt]]

# Write each branch's arrivals before and after
extract_corners
set ranges [branch_ranges $branches]
lassign [spread_of $ranges] earliest latest spread
set channel [open [file join $::env(STAGE_DIR) clock_balance.txt] w]
dict for {first branch} $branches {
    puts $channel [format "%-64s %-48s %4d sinks, late arrival %.3f to %.3f ns before, %.3f to %.3f ns after" \
        [$first getName] [join [lmap cell [dict get $branch cells] {[$cell getMaster] getName}] /] \
        [llength [dict get $branch sinks]] {*}[dict get $first_ranges $first] {*}[dict get $ranges $first]]
}
close $channel
puts [format "clock balance: %d branches changed, late arrival %.3f to %.3f ns, spread %.3f ns" \
    $changed_total $earliest $latest $spread]

# Time the layout with the long-life derates again
if {[read_constraints $::env(SDC)]} {
    stop_flow "constraints name objects that the design lacks"
}
set wire_source extracted
source flow/report.tcl
set channel [open [file join $::env(STAGE_DIR) summary.txt] a]
puts $channel "router_violations $violations"
puts $channel "antenna_violations $antennas"
puts $channel "clock_spacing_places [llength $places]"
puts $channel "clock_spacing_places_beyond_pin_reach [llength $spacing_beyond]"
puts $channel [format "clk_core_spread_ns %.3f" $spread]
puts $channel "clock_balance_changes $changed_total"
close $channel
puts "router_violations $violations"
puts "antenna_violations $antennas"
puts "clock_spacing_places [llength $places], [llength $spacing_beyond] farther than $clock_spacing_pin_reach um from a clock pin"

# Fail on other metal within the clock wire rule's spacing, keeping the
# database for a look
if {[llength $spacing_beyond]} {
    file rename -force [file join $::env(STAGE_DIR) balance.odb] [file join $::env(STAGE_DIR) balance_failed.odb]
    stop_flow "[llength $spacing_beyond] places of other metal lie within the clock wire rule's spacing, listed in\
        [file join $::env(STAGE_DIR) clock_spacing.txt]"
}
