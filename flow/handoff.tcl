# Hand-off views

source flow/settings.tcl
set folder $::env(STAGE_DIR)
set final [file join $::env(FLOW_DIR) final $design.odb]
set setup_dir $::env(SETUP_DIR)

# Read the technology, the cells and the SRAM abstracts
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach abstract [lsort [glob [file join $setup_dir sram *.lef]]] {
    read_lef $abstract
}

# Write one corner's timing model in a session of its own, since with several
# corners loaded every model takes the slow corner's clock-to-output
if {[info exists ::env(HANDOFF_CORNER)]} {
    set corner $::env(HANDOFF_CORNER)
    read_liberty $::env(HANDOFF_LIB)
    foreach view [lsort [glob [file join $setup_dir sram *.lib]]] {
        read_liberty $view
    }
    read_db $final

    # Leave the port drivers out, since the chip level supplies its own
    rename ::set_driving_cell ::handoff_set_driving_cell
    proc ::set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc

    # Time this corner's routed wires
    read_spef [file join $::env(FLOW_DIR) final $::env(HANDOFF_RC).spef]
    write_timing_model -library_name ${design}_$corner [file join $folder ${design}_$corner.lib]
    puts "wrote [file join $folder ${design}_$corner.lib]"
    exit 0
}

# Write one mode's constraints flat, in a session of its own, so that the chip
# level needs none of the block's own files
if {[info exists ::env(HANDOFF_MODE)]} {
    set mode $::env(HANDOFF_MODE)
    read_liberty $::env(SLOW_LIB)
    foreach view [lsort [glob [file join $setup_dir sram *.lib]]] {
        read_liberty $view
    }
    read_db $final
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    write_sdc [file join $folder ${design}_$mode.sdc]
    puts "wrote [file join $folder ${design}_$mode.sdc]"
    exit 0
}

# Abstract, netlist and parasitics
read_db $final
write_abstract_lef -bloat_occupied_layers [file join $folder $design.lef]
write_verilog [file join $folder $design.v]
foreach rc {slow fast} {
    file copy -force [file join $::env(FLOW_DIR) final $rc.spef] [file join $folder ${design}_$rc.spef]
}
puts "wrote the abstract, netlist and parasitics to $folder"
