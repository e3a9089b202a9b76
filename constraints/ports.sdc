# Ports and crossings

# Drive and load the boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Measure port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set fabric_edge [at_mean_arrival clk_fabric]

# Channelizer stream, west
set sample_inputs [get_ports {smp_valid smp_data[*] smp_first smp_last}]
set_input_delay {*}$core_edge -max $sample_budget $sample_inputs
set_input_delay {*}$core_edge -min 0.0 $sample_inputs
set_output_delay {*}$core_edge -max $sample_budget [get_ports smp_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports smp_ready]

# Frame assembler stream, east
set decoded_outputs [get_ports {dec_valid dec_data[*] dec_first dec_last}]
set_input_delay {*}$core_edge -max $decoded_budget [get_ports dec_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports dec_ready]
set_output_delay {*}$core_edge -max $decoded_budget $decoded_outputs
set_output_delay {*}$core_edge -min 0.0 $decoded_outputs

# AHB-Lite, south
set bus_inputs [get_ports {hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*]}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$fabric_edge -max $bus_budget $bus_inputs
set_input_delay {*}$fabric_edge -min 0.0 $bus_inputs
set_output_delay {*}$fabric_edge -max $bus_budget $bus_outputs
set_output_delay {*}$fabric_edge -min 0.0 $bus_outputs

# Resets, a quarter period each
set core_quarter [expr {0.25 * $core_period}]
set fabric_quarter [expr {0.25 * $fabric_period}]
set_input_delay {*}$core_edge -max $core_quarter [get_ports rst_core_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$fabric_edge -max $fabric_quarter [get_ports rst_fabric_n]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports rst_fabric_n]

# Scan and test, north; chain 7 runs on the fabric clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $core_quarter $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max $core_quarter $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$fabric_edge -max $fabric_quarter [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_edge -max $fabric_quarter [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports {scan_out[7]}]

# Scan enable reaches registers of both clocks
set test_inputs [get_ports scan_en]
set_input_delay {*}$core_edge -max $core_quarter $test_inputs
set_input_delay {*}$core_edge -min 0.0 $test_inputs
set_input_delay {*}$fabric_edge -max $fabric_quarter -add_delay $test_inputs
set_input_delay {*}$fabric_edge -min 0.0 -add_delay $test_inputs

# Test mode selects only the core reset, so it belongs to the core clock
set_input_delay {*}$core_edge -max $core_quarter [get_ports test_mode]
set_input_delay {*}$core_edge -min 0.0 [get_ports test_mode]

# Request, acknowledge and held data cross the clocks as four-phase levels
# through two-flop synchronizers, so bound their skew to the shorter period,
# less than the two cycles that a synchronizer takes on either side
set crossing_bound [expr {min($core_period, $fabric_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# The clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
