# Scan shift mode

set core_period 40.0
set fabric_period 40.0
source constraints/clocks.sdc

# Hold the chains in shift, with clock gates open and the reset synchronizer bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Every port gets a quarter period in shift
set sample_budget [expr {0.25 * $core_period}]
set decoded_budget [expr {0.25 * $core_period}]
set bus_budget [expr {0.25 * $fabric_period}]
source constraints/ports.sdc
