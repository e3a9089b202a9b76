# ECO finish: the spliced layout checked, saved and timed on a fresh extraction

set timing_corners {slow fast}
source flow/setup.tcl
source flow/clock_network.tcl
set ::clock_tree_built 1
set folder $::env(STAGE_DIR)
read_def $::env(ECO_SPLICED_DEF)
if {[read_constraints $::env(SDC)]} {
    stop_flow "constraints name objects that the design lacks"
}
set_wire_models
set block [ord::get_db_block]
check_placement

# Check the routes against the rules, and the antennas
set violations_file [file join $folder violations.rpt]
drt::check_drc -output_file $violations_file
set channel [open $violations_file]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file [file join $folder antennas.rpt]]
save_stage $design

# Time the layout on extracted wires, and keep the parasitics
extract_corners
set wire_source extracted
source flow/report.tcl

# Give the worst slack at the changed registers, which decides another round
source flow/eco_edit.tcl
set data_pins [lmap register [eco_cone_registers $::env(ECO_CONE)] {
    get_pins -of_objects [get_cells $register] -filter "name == D"
}]
set eco_setup [::tcl::mathfunc::min {*}[lmap pin $data_pins {get_property $pin slack_max}]]
set eco_hold [::tcl::mathfunc::min {*}[lmap pin $data_pins {get_property $pin slack_min}]]
report_checks -path_delay max -to $data_pins -group_path_count 3 -digits 3 -fields {slew cap fanout} \
    > [file join $folder eco_setup_paths.txt]
report_checks -path_delay min -to $data_pins -group_path_count 3 -digits 3 > [file join $folder eco_hold_paths.txt]

# Count the slew, load and fanout violators on the new cells and their nets
set eco_cells [dict create]
set channel [open $::env(ECO_CELLS)]
foreach name [split [string trim [read $channel]] "\n"] {
    dict set eco_cells $name 1
}
close $channel
sta::with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set eco_limits {}
foreach line [split $limits "\n"] {
    if {![regexp {^\s*(\S+)/(\S+)\s.*\(VIOLATED\)$} $line -> instance pin]} {
        continue
    }
    set inst [$block findInst $instance]
    set near [dict exists $eco_cells $instance]
    if {!$near && $inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
        foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
            if {[dict exists $eco_cells [[$iterm getInst] getName]]} {
                set near 1
            }
        }
    }
    if {$near} {
        lappend eco_limits "$instance/$pin"
    }
}
set channel [open [file join $folder summary.txt] a]
puts $channel "eco_limit_violations [llength [lsort -unique $eco_limits]]"
puts $channel [format "eco_setup_slack_ns %.3f" $eco_setup]
puts $channel [format "eco_hold_slack_ns %.3f" $eco_hold]
puts $channel "router_violations $violations"
puts $channel "antenna_violations $antennas"
close $channel
puts [format "eco_setup_slack_ns %.3f eco_hold_slack_ns %.3f eco_limit_violations %d %s" $eco_setup $eco_hold \
    [llength [lsort -unique $eco_limits]] [lsort -unique $eco_limits]]
puts "router_violations $violations"
puts "antenna_violations $antennas"
