# ECO edit, logic alone, on the base's placed netlist for the equivalence chain

source flow/setup.tcl
source flow/eco_edit.tcl
open_stage [file join $::env(BASE_DIR) global_place global_place.odb]
set edit [apply_eco_cone $::env(ECO_CONE)]
puts "eco logic: [llength [dict get $edit added]] cells added, [llength [dict get $edit removed]] removed,\
    [llength [dict get $edit nets]] nets with other pins"
write_db [file join $::env(STAGE_DIR) placed.odb]
write_verilog [file join $::env(STAGE_DIR) placed.v]
