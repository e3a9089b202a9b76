# Finish stage: fill, final database, DEF, netlist and parasitics

set timing_corners {slow fast}
source flow/setup.tcl
source flow/clock_network.tcl
set ::clock_tree_built 1
open_stage [file join $::env(FLOW_DIR) balance balance.odb]

# Fill the gaps in the rows and join the fill to the supplies
filler_placement $fill_cells
global_connect
check_placement

# Check the routes against the rules with the fill in place
set violations_file [file join $::env(STAGE_DIR) violations.rpt]
drt::check_drc -output_file $violations_file
set channel [open $violations_file]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file [file join $::env(STAGE_DIR) antennas.rpt]]
save_stage $design

# Time the final layout on extracted wires, and keep the parasitics
extract_corners
set wire_source extracted
source flow/report.tcl
set channel [open [file join $::env(STAGE_DIR) summary.txt] a]
puts $channel "router_violations $violations"
puts $channel "antenna_violations $antennas"
close $channel
puts "router_violations $violations"
puts "antenna_violations $antennas"
