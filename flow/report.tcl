# Timing and size report at the slow corner

set folder $::env(STAGE_DIR)
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > [file join $folder setup_paths.txt]
report_checks -path_delay min -group_path_count 10 -digits 3 > [file join $folder hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $folder electrical.txt]

# Sum cells, taps and macros over the core
set block [ord::get_db_block]
set cell_area 0
set macro_area 0
set cells 0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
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

set summary [list \
    "stage [file tail $folder]" \
    "corner [file rootname [file tail $::env(SLOW_LIB)]]" \
    [format "setup_wns_ns %.3f" [sta::worst_slack -max]] \
    [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]] \
    [format "hold_wns_ns %.3f" [sta::worst_slack -min]] \
    "cells $cells" \
    "taps $taps" \
    [format "cell_and_tap_area_um2 %.0f" $cell_area] \
    [format "macro_area_um2 %.0f" $macro_area] \
    [format "die_um %.2f x %.2f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]] \
    [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    [format "die_for_%.0f_pct_um %.0f x %.0f" $utilization_target $needed_width $needed_height]]
set channel [open [file join $folder summary.txt] w]
puts $channel [join $summary "\n"]
close $channel
puts [join $summary "\n"]
