# Bad inputs of the clock spacing check

source flow/settings.tcl
source flow/clock_network.tcl
source flow/clock_metal.tcl

proc say {message} {
    puts "clock_spacing_doctor: $message"
}

proc stop {message} {
    say "FAIL, $message"
    exit 1
}

foreach name {DOCTOR_DEF DOCTOR_OUT SETUP_DIR TECH_LEF CELL_LEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
source [file join $::env(SETUP_DIR) long_life.tcl]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach abstract [lsort [glob [file join $::env(SETUP_DIR) sram *.lef]]] {
    read_lef $abstract
}
read_def $::env(DOCTOR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set gap [expr {round(0.45 * $units)}]
set length [expr {6 * $units}]
set far [expr {30 * $units}]

# Find long ruled pieces of clock wire far from every pin of their net
lassign [clock_metal::clock_nets] upper every
set candidates {met3 {} met4 {}}
dict for {name net} $upper {
    set pins [clock_metal::pin_boxes $net]
    foreach piece [lindex [clock_metal::pieces $net] 0] {
        lassign $piece layer ruled x1 y1 x2 y2
        if {!$ruled || $layer ni {met3 met4} || max($x2 - $x1, $y2 - $y1) < 2 * $length} {
            continue
        }
        set middle [expr {$layer eq "met3" ? [list [expr {($x1 + $x2) / 2 - $length / 2}] $y1 [expr {($x1 + $x2) / 2 + $length / 2}] $y2] \
            : [list $x1 [expr {($y1 + $y2) / 2 - $length / 2}] $x2 [expr {($y1 + $y2) / 2 + $length / 2}]]}]
        if {[clock_metal::pin_distance $middle $pins] > $far} {
            dict lappend candidates $layer [list $name {*}$middle]
        }
    }
}
if {![llength [dict get $candidates met3]] || ![llength [dict get $candidates met4]]} {
    stop "no clock wire on met3 and met4 lies $far database units from its pins"
}

# Add a signal wire on met3 beside one clock wire, the given gap from its edge
lassign [lindex [dict get $candidates met3] 0] signal_clock x1 y1 x2 y2
set half_rule [expr {round([lindex $long_life(clock_rule,met3) 0] * $units / 2)}]
set half_signal [expr {[[$tech findLayer met3] getWidth] / 2}]
set y [expr {$y1 + $half_rule + $gap + $half_signal}]
set net [odb::dbNet_create $block doctored_signal]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer met3] ROUTED
$encoder addPoint $x1 $y
$encoder addPoint $x2 $y
$encoder end
say [format "signal doctored_signal on met3 beside clock net %s at (%.2f, %.2f) um" $signal_clock \
    [expr {double($x1) / $units}] [expr {double($y) / $units}]]

# Add a supply strap on met4 beside another clock net's wire
foreach candidate [dict get $candidates met4] {
    if {[lindex $candidate 0] ne $signal_clock} {
        break
    }
}
lassign $candidate supply_clock x1 y1 x2 y2
set half_rule [expr {round([lindex $long_life(clock_rule,met4) 0] * $units / 2)}]
set strap [expr {round(1.6 * $units)}]
set left [expr {$x1 + $half_rule + $gap}]
set ground [$block findNet $ground_net]
if {$ground eq "NULL" || ![llength [$ground getSWires]]} {
    stop "no special wiring of $ground_net"
}
odb::dbSBox_create [lindex [$ground getSWires] 0] [$tech findLayer met4] $left $y1 [expr {$left + $strap}] $y2 STRIPE
say [format "supply strap of %s on met4 beside clock net %s at (%.2f, %.2f) um" $ground_net $supply_clock \
    [expr {double($left) / $units}] [expr {double($y1) / $units}]]

# Add a clock wire on met4 beside the right edge of an SRAM's met4 metal
set sram_shape {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach box [clock_metal::instance_boxes $inst met4] {
        if {![llength $sram_shape] || [lindex $box 3] > [lindex $sram_shape 3]} {
            set sram_shape [list [$inst getName] {*}[lrange $box 1 4]]
        }
    }
    break
}
if {![llength $sram_shape]} {
    stop "no SRAM with metal on met4"
}
lassign $sram_shape sram_name sx1 sy1 sx2 sy2
foreach candidate [dict get $candidates met3] {
    if {[lindex $candidate 0] ni [list $signal_clock $supply_clock]} {
        break
    }
}
set sram_clock [lindex $candidate 0]
set clock_net [$block findNet $sram_clock]
set half_rule [expr {round([lindex $long_life(clock_rule,met4) 0] * $units / 2)}]
set x [expr {$sx2 + $gap + $half_rule}]
set y [expr {($sy1 + $sy2) / 2}]
$encoder append [$clock_net getWire]
$encoder newPath [$tech findLayer met4] ROUTED [[$clock_net getNonDefaultRule] getLayerRule [$tech findLayer met4]]
$encoder addPoint [expr {$x}] [expr {$y - $length / 2}]
$encoder addPoint [expr {$x}] [expr {$y + $length / 2}]
$encoder end
say [format "clock net %s on met4 beside SRAM %s at (%.2f, %.2f) um" $sram_clock $sram_name \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]

write_def $::env(DOCTOR_OUT)
set channel [open $::env(DOCTOR_OUT).nets w]
puts $channel "signal $signal_clock"
puts $channel "supply $supply_clock"
puts $channel "sram $sram_clock $sram_name"
close $channel
say "wrote $::env(DOCTOR_OUT)"
