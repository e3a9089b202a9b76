# Floorplan stage

source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design $design
if {[read_constraints $::env(SDC)]} {
    stop_flow "constraints name objects that the design lacks"
}
set_wire_models

# Outline and rows
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y $core_right $core_top]
make_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
puts "core ($core_lx $core_ly) to ($core_ux $core_uy)"

# Find the SRAMs by their wrappers
set sram {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set sram [lindex [split [$inst getName] ./] 0] $inst
    }
}
set planned [dict create]
foreach {wrapper column row orientation} $macro_plan {
    if {![dict exists $sram $wrapper]} {
        stop_flow "no SRAM inside $wrapper"
    }
    set master [[dict get $sram $wrapper] getMaster]
    dict set planned $wrapper [dict create column $column row $row orientation $orientation \
        width [ord::dbu_to_microns [$master getWidth]] height [ord::dbu_to_microns [$master getHeight]]]
}
foreach wrapper [dict keys $sram] {
    if {![dict exists $planned $wrapper]} {
        stop_flow "the macro plan has no place for $wrapper"
    }
}

# Stack the rows along the core edges, pin edges facing the middle band
foreach wrapper [dict keys $planned] {
    set height [dict get $planned $wrapper height]
    if {[dict get $planned $wrapper row] eq "top"} {
        set bottom [expr {$core_uy - $macro_edge_gap - $height}]
        set bottom [expr {(floor(($bottom + $pin_edge_offset) / $routing_cell)) * $routing_cell - $pin_edge_offset}]
    } else {
        set top [expr {$core_ly + $south_band + $height}]
        set top [expr {ceil(($top - $pin_edge_offset) / $routing_cell) * $routing_cell + $pin_edge_offset}]
        set bottom [expr {$top - $height}]
    }
    dict set planned $wrapper y [expr {round($bottom / 0.005) * 0.005}]
}

# Put the sample banks west, the LLR banks east and share the middle into three channels
foreach row {top bottom} {
    set width(west) 0.0
    set width(east) 0.0
    set width(left) 0.0
    set width(right) 0.0
    dict for {wrapper place} $planned {
        if {[dict get $place row] eq $row} {
            set width([dict get $place column]) [dict get $place width]
        }
    }
    set span [expr {$core_ux - $core_lx - 2 * $macro_edge_gap}]
    set channel [expr {($span - $width(east) - $width(west) - $width(left) - $width(right)) / 3.0}]
    if {$channel < $min_channel} {
        stop_flow "channels of [format %.1f $channel] um in the $row row, under $min_channel um"
    }
    set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
    set x(west) [expr {$core_lx + $macro_edge_gap}]
    set x(left) [expr {$x(west) + $width(west) + $channel}]
    set x(right) [expr {$x(left) + $width(left) + $channel}]
    set x(east) [expr {$core_ux - $macro_edge_gap - $width(east)}]
    foreach column [array names x] {
        set x($column) [expr {$core_lx + round(($x($column) - $core_lx) / $site_width) * $site_width}]
    }
    dict for {wrapper place} $planned {
        if {[dict get $place row] eq $row} {
            dict set planned $wrapper x $x([dict get $place column])
        }
    }
    puts "$row row: channels of [format %.1f $channel] um"
}

# Place and fix the macros
dict for {wrapper place} $planned {
    set inst [dict get $sram $wrapper]
    place_macro -macro_name [$inst getName] \
        -location [list [dict get $place x] [dict get $place y]] \
        -orientation [dict get $place orientation] -exact
    set box [$inst getBBox]
    puts [format "%-24s %-5s at (%.2f %.2f) to (%.2f %.2f)" [$inst getName] [dict get $place orientation] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Keep cells out of the halos
dict for {wrapper place} $planned {
    set box [[dict get $sram $wrapper] getBBox]
    set halo [ord::microns_to_dbu $macro_halo]
    odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, [$core xMin])}] \
        [expr {max([$box yMin] - $halo, [$core yMin])}] [expr {min([$box xMax] + $halo, [$core xMax])}] \
        [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# Keep the placer out of the channels between macros of one row
foreach row {top bottom} {
    set boxes {}
    dict for {wrapper place} $planned {
        if {[dict get $place row] eq $row} {
            lappend boxes [[dict get $sram $wrapper] getBBox]
        }
    }
    set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
        set low [expr {max([$left yMin], [$right yMin])}]
        set high [expr {min([$left yMax], [$right yMax])}]
        set blockage [odb::dbBlockage_create $block [$left xMax] $low [$right xMin] $high]
        $blockage setSoft
    }
}

# Cut rows around the macros and place taps
tapcell -tapcell_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Join supply pins
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern "^${power_net}\$"
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern "^${ground_net}\$"
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

source flow/power.tcl
source flow/pins.tcl
source flow/scan_swap.tcl
source flow/regions.tcl

global_connect
save_stage floorplan
