# Hand-off views

source flow/settings.tcl
set folder $::env(STAGE_DIR)
set final_dir [file join $::env(FLOW_DIR) final]
set final [file join $final_dir $design.odb]
set setup_dir $::env(SETUP_DIR)

# Read the technology, the cells and the SRAM abstracts
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach abstract [lsort [glob [file join $setup_dir sram *.lef]]] {
    read_lef $abstract
}

# Read one corner's cell views and the SRAM views, which exist at typical only
proc read_views {library} {
    read_liberty $library
    foreach view [lsort [glob [file join $::setup_dir sram *.lib]]] {
        read_liberty $view
    }
}

# Write one corner's timing model in a session of its own, since with several
# corners loaded every model takes the slow corner's clock-to-output
if {[info exists ::env(HANDOFF_CORNER)]} {
    set corner $::env(HANDOFF_CORNER)
    set rc $::env(HANDOFF_RC)
    read_views $::env(HANDOFF_LIB)
    read_db $final

    # Leave the port drivers out, since the chip level supplies its own
    rename ::set_driving_cell ::handoff_set_driving_cell
    proc ::set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc

    # The final stage keeps the slow and fast extractions only. A corner that
    # names its own rules is extracted here, and its SPEF joins the views
    if {[info exists ::env(HANDOFF_RC_RULES)] && $::env(HANDOFF_RC_RULES) ne ""} {
        extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
        set spef [file join $folder ${design}_$rc.spef]
        write_spef $spef
        puts "extracted $rc parasitics with [file tail $::env(HANDOFF_RC_RULES)] into $spef"
    } else {
        set spef [file join $final_dir $rc.spef]
        if {![file exists $spef]} {
            puts "ERROR: $spef is missing, and no extraction rules are given for $corner"
            exit 1
        }
    }
    read_spef $spef
    write_timing_model -library_name ${design}_$corner [file join $folder ${design}_$corner.lib]
    puts "wrote [file join $folder ${design}_$corner.lib] on [file tail $spef]"
    exit 0
}

# Write one mode's constraints flat, in a session of its own, so that the chip
# level needs none of the block's own files
if {[info exists ::env(HANDOFF_MODE)]} {
    set mode $::env(HANDOFF_MODE)
    read_views $::env(SLOW_LIB)
    read_db $final

    # Read the slow parasitics before the constraints, which pick the pin that
    # the port budgets count from at the mean clock arrival. Without wires that
    # pin sat 0.08 ns before the mean at the slow corner
    read_spef [file join $final_dir slow.spef]
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    write_sdc [file join $folder ${design}_$mode.sdc]
    puts "wrote [file join $folder ${design}_$mode.sdc]"
    exit 0
}

# Abstract, netlists with and without supplies, and the final parasitics
read_db $final
write_abstract_lef -bloat_occupied_layers [file join $folder $design.lef]
write_verilog [file join $folder $design.v]
write_verilog -include_pwr_gnd [file join $folder ${design}_pg.v]
foreach rc {slow fast} {
    set copy [file join $folder ${design}_$rc.spef]
    file copy -force [file join $final_dir $rc.spef] $copy

    # Date the copy now, since make judges the views by their times
    file mtime $copy [clock seconds]
}
puts "wrote the abstract, netlists and parasitics to $folder"
