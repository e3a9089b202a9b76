# Clocks and long-life limits

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Read the derived long-life set-up. Take it from SETUP_DIR when make gives
# one, so that a build folder other than build reads its own set-up
set long_life_file build/setup/long_life.tcl
if {[info exists ::env(SETUP_DIR)]} {
    set long_life_file [file join $::env(SETUP_DIR) long_life.tcl]
}
if {![file exists $long_life_file]} {
    error "$long_life_file is missing: run make setup first"
}
source $long_life_file

# Derate for variation and aging
set_timing_derate -early -cell_delay $long_life(early_cell)
set_timing_derate -late -cell_delay $long_life(late_cell)
set_timing_derate -early -net_delay $long_life(early_net)
set_timing_derate -late -net_delay $long_life(late_net)

# Derate the SRAMs more, since only their typical view exists
foreach macro $long_life(typical_only_macros) {
    set_timing_derate -early -cell_delay $long_life(early_macro) [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay $long_life(late_macro) [get_lib_cells */$macro]
}

# Limit transitions
set_max_transition $long_life(data_slew) [current_design]
set_max_transition -clock_path $long_life(clock_slew) [all_clocks]
