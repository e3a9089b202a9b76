# Functional mode

set core_period 12.5
set fabric_period 20.0
source constraints/clocks.sdc

# Hold scan and test inputs low, as the system does in operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set sample_budget 5.0
set decoded_budget 6.0
set bus_budget 9.0
source constraints/ports.sdc

# The core reset is asynchronous and enters only its two-flop synchronizer,
# so bound its wire to one core period and take no hold relation
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
