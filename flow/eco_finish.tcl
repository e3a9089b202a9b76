# Change in metal alone: the spliced layout checked, saved and timed on a fresh extraction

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

# Mark the spares again as the changed database had them
set channel [open $::env(ECO_SPARES)]
foreach line [split [string trim [read $channel]] "\n"] {
    lassign $line name cluster role status hold use
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        stop_flow "eco finish: no spare $name in the spliced layout"
    }
    odb::dbStringProperty_create $inst spare_cluster $cluster
    odb::dbStringProperty_create $inst spare_role $role
    if {$use ne ""} {
        odb::dbStringProperty_create $inst spare_use $use
    }
    $inst setPlacementStatus $status
    $inst setDoNotTouch $hold
}
close $channel
foreach net [$block getNets] {
    if {[string match spare_*_tie_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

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

# Give the worst slack at the register pins that the change feeds
set channel [open $::env(ECO_ENDPOINTS)]
set pins [lmap name [split [string trim [read $channel]] "\n"] {get_pins $name}]
close $channel
set changed_setup [::tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
set changed_hold [::tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]]
report_checks -path_delay max -to $pins -group_path_count 4 -digits 3 -fields {slew cap fanout} \
    > [file join $folder changed_setup_paths.txt]
report_checks -path_delay min -to $pins -group_path_count 4 -digits 3 -fields {slew cap fanout} \
    > [file join $folder changed_hold_paths.txt]

set channel [open [file join $folder summary.txt] a]
puts $channel [format "changed_setup_slack_ns %.3f" $changed_setup]
puts $channel [format "changed_hold_slack_ns %.3f" $changed_hold]
puts $channel "router_violations $violations"
puts $channel "antenna_violations $antennas"
close $channel
puts [format "changed_setup_slack_ns %.3f changed_hold_slack_ns %.3f" $changed_setup $changed_hold]
puts "router_violations $violations"
puts "antenna_violations $antennas"
if {$violations || $antennas} {
    stop_flow "eco finish: the changed layout has $violations rule and $antennas antenna violations"
}
