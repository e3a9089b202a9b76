# ECO stage on the final layout

set timing_corners {slow fast}
source flow/setup.tcl
source flow/clock_network.tcl
set ::clock_tree_built 1
open_stage [file join $::env(FLOW_DIR) final $design.odb]
set block [ord::get_db_block]

# Time on the final extraction
foreach corner $timing_corners {
    read_spef -corner $corner [file join $::env(FLOW_DIR) final $corner.spef]
}
report_worst_slack -max
report_worst_slack -min

# Record each net's pins and where their cells stand, to find what the edits touch
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation] [[$iterm getInst] getOrient]
        }]]
    }
    return $pins
}

keep_port_buffers

# Hold the cells that stand, so that only new and resized cells move
remove_fillers
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $decap_cells} {
        odb::dbInst_destroy $inst
    }
}
set before [net_pins]
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend standing $inst
    }
}
global_route -start_incremental

# Make the edits of ECO_EDITS, or else repair the setup and hold that still
# fail, without the flow's margins
if {$::env(ECO_EDITS) ne ""} {
    puts "eco: edits from $::env(ECO_EDITS)"
    source $::env(ECO_EDITS)
} else {
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin 0
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $standing {
    $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins changed or moved, and route these again
set after [net_pins]
set touched 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
puts "eco: $touched nets routed again"
global_route -end_incremental
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Fill the rows again; the tie cells' padding guarded new logic only, and is
# dropped first, as in the finish stage
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $decap_cells
filler_placement $fill_cells
global_connect
check_placement
save_stage eco

# Time the result on a fresh extraction
extract_corners
set wire_source extracted
source flow/report.tcl
