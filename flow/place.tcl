# Placement repair and legalization stage

source flow/setup.tcl
open_stage [file join $::env(FLOW_DIR) global_place global_place.odb]
estimate_parasitics -placement

# Let timing repair give the slack beyond its margin back for area and power.
# The setting stays with the saved design, so the repairs of the repair and
# global route stages spend it too: with it the global route stage's repair
# sized fewer cells up and rebuilt less logic (attempts G, I and L2, run
# records 19 and 21)
router_step spend_slack

# Buffer the ports and repair slew, load and fan-out, the scan enable tree among them
buffer_ports
repair_design
repair_timing -setup

# Give tie cells room, since some neighbours break a spacing rule beside them
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

source flow/report.tcl
save_stage place
