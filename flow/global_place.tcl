# Global placement stage

source flow/setup.tcl
open_stage [file join $::env(FLOW_DIR) floorplan floorplan.odb]

# Note the synthesized cells before the placer's timing repair adds its own
set synthesized_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        dict set synthesized_cells [$inst getName] 1
    }
}

global_placement -timing_driven -density $place_density

# Make the spare clusters where the logic landed, then stitch the chains by
# where the flops landed, spares among them, and let the placer follow
source flow/spares.tcl
source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density

# Free the units from their regions before legalizing: a buffer that a later
# repair adds joins its driver's region and stays in its box, which strung the
# reset and test-mode nets along chains of buffers in run record 19
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Legalize, so that the floorplan check sees cells on rows
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

source flow/checks.tcl
save_stage global_place

# List the spares as they stand
set spare_source global_place.odb
set spare_map_file [file join $::env(STAGE_DIR) spare_map.csv]
source flow/spare_map.tcl
