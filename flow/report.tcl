# Timing and size report

set folder $::env(STAGE_DIR)

# Estimate wires from the placement unless the stage has better ones
if {![info exists wire_source]} {
    set wire_source placement
}
if {$wire_source ne "extracted"} {
    estimate_parasitics -$wire_source
}

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > [file join $folder setup_paths.txt]
report_checks -path_delay min -group_path_count 10 -digits 3 > [file join $folder hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $folder electrical.txt]

# Sum cells, taps and macros over the core; fill and decap fill the rest
set block [ord::get_db_block]
set cell_area 0
set macro_area 0
set cells 0
set taps 0
set fillers 0
set decaps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        incr fillers
        continue
    }
    if {[$master getName] in $decap_cells} {
        incr decaps
        continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
    } else {
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set die [$block getDieArea]

# Outline that would hold the target utilization at this area and aspect
set aspect [expr {double([$die dx]) / [$die dy]}]
set needed [expr {($cell_area + $macro_area) / ($utilization_target / 100.0)}]
set needed_height [expr {sqrt($needed / $aspect) + 2 * $core_margin_y}]
set needed_width [expr {sqrt($needed * $aspect) + 2 * $core_margin_x}]

set summary [list "stage [file tail $folder]" "wires $wire_source"]
if {[info exists timing_corners]} {
    foreach corner $timing_corners {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            lappend summary [format "%s_wns_%s_ns %.3f" $check $corner [expr {1e9 * [sta::worst_slack_scene $scene $side]}]] \
                [format "%s_tns_%s_ns %.3f" $check $corner [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
        }
    }
} else {
    lappend summary "corner [file rootname [file tail $::env(SLOW_LIB)]]" \
        [format "setup_wns_ns %.3f" [sta::worst_slack -max]] \
        [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]] \
        [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
}

# Clock insertion, skew and transition behind the tree, at the worst corner
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set branch_lines {}
    foreach port [list $core_clock_port $fabric_clock_port] {
        set clock [clock_figures $port]
        lappend summary [format "%s_sinks %d" $port [dict get $clock sinks]] \
            [format "%s_tree_buffers %d" $port [dict get $clock buffers]] \
            [format "%s_insertion_ns %.3f" $port [dict get $clock insertion]] \
            [format "%s_skew_ns %.3f" $port [dict get $clock skew]] \
            [format "%s_transition_ns %.3f" $port [dict get $clock slew]]
        lappend branch_lines "$port: earliest [dict get $clock earliest_pin], latest [dict get $clock latest_pin], slowest edge at [dict get $clock slow_pin]"
        dict for {branch figures} [dict get $clock branches] {
            lassign $figures low high count
            lappend branch_lines [format "  %-48s %5d sinks, late arrival %.3f to %.3f ns" $branch $count $low $high]
        }
    }
    set channel [open [file join $folder clock_branches.txt] w]
    puts $channel [join $branch_lines "\n"]
    close $channel
}

# Count limit violators and the scan enable tree
sta::with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
lappend summary "limit_violations [regexp -all -line {\(VIOLATED\)$} $limits]"
set block [ord::get_db_block]
set enable_drivers 0
set enable_loads 0
set todo [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    incr enable_drivers
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        # Follow buffers, inverters and delay cells: one signal in, one out
        set signals [lmap mterm [[[$iterm getInst] getMaster] getMTerms] {expr {[$mterm getSigType] eq "SIGNAL" ? $mterm : [continue]}}]
        set outputs [lmap mterm $signals {expr {[$mterm getIoType] eq "OUTPUT" ? $mterm : [continue]}}]
        if {[llength $signals] == 2 && [llength $outputs] == 1} {
            set out [[$iterm getInst] findITerm [[lindex $outputs 0] getName]]
            if {[$out getNet] ne "NULL"} {
                lappend todo [$out getNet]
            }
        } else {
            incr enable_loads
        }
    }
}
lappend summary "scan_enable_tree [expr {$enable_drivers - 1}] buffers for $enable_loads pins"
lappend summary \
    "cells $cells" \
    "taps $taps" \
    "fillers $fillers" \
    "decaps $decaps" \
    [format "cell_and_tap_area_um2 %.0f" $cell_area] \
    [format "macro_area_um2 %.0f" $macro_area] \
    [format "die_um %.2f x %.2f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]] \
    [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    [format "die_for_%.0f_pct_um %.0f x %.0f" $utilization_target $needed_width $needed_height]
set channel [open [file join $folder summary.txt] w]
puts $channel [join $summary "\n"]
close $channel
puts [join $summary "\n"]
