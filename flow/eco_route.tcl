# ECO route: the changed nets alone, in a scratch session from the DEF

source flow/settings.tcl
source [file join $::env(SETUP_DIR) long_life.tcl]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach abstract [lsort [glob [file join $::env(SETUP_DIR) sram *.lef]]] {
    read_lef $abstract
}
set folder $::env(STAGE_DIR)
read_def $::env(ECO_EDIT_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Read the nets to route
set channel [open $::env(ECO_NETS)]
set routed [dict create]
foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "net"} {
        dict set routed [lindex $line 1] 1
    }
}
close $channel
foreach name [dict keys $routed] {
    if {[$block findNet $name] eq "NULL"} {
        stop_flow "eco route: no net $name in the changed DEF"
    }
}

# Hold every other net as special wires of its own shapes. The router keeps
# only the kit's spacing from special wires, so each clock net with a wide
# rule is held wider by its rule's extra spacing on each side
set grid [$tech getManufacturingGrid]
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set widened 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set rule [$net getNonDefaultRule]
    set boxes {}
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            lappend boxes [list via [$shape getTechVia] {*}[$shape getViaXY]]
        } else {
            lappend boxes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
        if {[lindex $box 0] eq "via"} {
            lassign $box kind via x y
            odb::dbSBox_create $swire $via $x $y NONE
            continue
        }
        lassign $box kind layer x1 y1 x2 y2
        set extra 0
        if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
            set extra [expr {max(0, [[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing])}]
        }
        if {$extra > 0} {
            incr widened
        }

        # Grow a patch of odd size by one grid step, since a DEF wire has a centre line
        set x1 [expr {$x1 - $extra}]
        set y1 [expr {$y1 - $extra}]
        set x2 [expr {$x2 + $extra + (($x2 - $x1) % 2) * $grid}]
        set y2 [expr {$y2 + $extra + (($y2 - $y1) % 2) * $grid}]
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    }
    incr held
}
puts "eco route: [dict size $routed] nets to route, $held nets held as special wires, $widened clock wires held wider"

# Route the changed nets, with their antennas
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1 \
    -output_drc [file join $folder route_drc.rpt]
set antennas 0
foreach name [dict keys $routed] {
    incr antennas [check_antennas -net $name]
}
puts "eco route: antenna_violations $antennas on the routed nets"
if {$antennas} {
    stop_flow "eco route: the routed nets break the antenna rule"
}
write_def [file join $folder eco_route.def]
