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
# wire to one core period and take no hold relation; in test mode the bypass
# reaches every core register within the same bound
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
