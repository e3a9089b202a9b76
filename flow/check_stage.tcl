# Flow checks on a saved stage

source flow/setup.tcl
read_db $::env(STAGE_DB)
set constraint_faults [read_constraints $::env(SDC)]
set_wire_models
source flow/checks.tcl
