# Implementation constraints

# Take the functional clocks and leave scan enable and test mode free, so that
# synthesis and layout time and repair the shift paths alongside the functional ones
set core_period 12.5
set fabric_period 20.0
source constraints/clocks.sdc

set sample_budget 5.0
set decoded_budget 6.0
set bus_budget 9.0
source constraints/ports.sdc

# The core reset is asynchronous into its two-flop synchronizer, so bound its
# wire to one core period; in test mode the bypass reaches every core register
# within the same bound. Its hold stays timed, since scan shift times it at the
# port and only the layout can repair it
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]

# The scan enable gates each scan output and is timed against both clocks. Its
# clk_core timing against the fabric chain's output is no real path: the two
# clocks run from one source in shift, and in functional mode the output is held
# low, so only the clk_fabric timing of that gate is kept
set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_ports {scan_out[7]}]
