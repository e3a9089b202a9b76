# Clock insertion and skew check

# Limits of the specification, section Clocking; a run may pass tighter ones
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_NS)] ? $::env(INSERTION_LIMIT_NS) : 3.5}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_NS)] ? $::env(SKEW_LIMIT_NS) : 0.6}]
set clock_port clk_core
set mode_sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/func.sdc"}]

set failed 0
proc verdict {ok what} {
    if {$ok} {
        puts "clock_tree_check: PASS $what"
    } else {
        incr ::failed
        puts "clock_tree_check: FAIL $what"
    }
}

proc stop {message} {
    puts "clock_tree_check: FAIL, $message"
    exit 1
}

# Check the inputs
foreach name {STAGE_DB SETUP_DIR SLOW_LIB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set inputs [list $::env(STAGE_DB) $::env(SLOW_LIB) $mode_sdc [file join $::env(SETUP_DIR) long_life.tcl]]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    lappend inputs $::env(SPEF)
}
foreach path $inputs {
    if {![file readable $path]} {
        stop "$path is missing"
    }
}
if {![string match *ss_100C_1v60* [file tail $::env(SLOW_LIB)]]} {
    stop "the slow corner is ss_100C_1v60, not [file tail $::env(SLOW_LIB)]"
}

# Read the slow corner and the stage
puts "clock_tree_check: reading $::env(STAGE_DB) at [file rootname [file tail $::env(SLOW_LIB)]]"
read_liberty $::env(SLOW_LIB)
set sram_views [lsort [glob -nocomplain [file join $::env(SETUP_DIR) sram *.lib]]]
if {![llength $sram_views]} {
    stop "no SRAM timing views in [file join $::env(SETUP_DIR) sram]"
}
foreach view $sram_views {
    read_liberty $view
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# Read the functional mode with propagated clocks and the long-life derates
set ::clock_tree_built 1
read_sdc $mode_sdc
if {![info exists long_life(late_cell)]} {
    stop "$mode_sdc did not read the long-life set-up"
}
puts "clock_tree_check: $mode_sdc, late derates $long_life(late_cell) on cells,\
      $long_life(late_net) on nets, $long_life(late_macro) on SRAMs"

# Take the best parasitics that the stage has
set routed 0
set guided 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
    if {!$guided && [llength [$net getGuides]]} {
        set guided 1
    }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set wires "SPEF $::env(SPEF)"
} elseif {$routed} {
    if {![info exists ::env(SLOW_RC)] || ![file readable $::env(SLOW_RC)]} {
        stop "the stage is routed, but no extraction rules for the slow corner are given (SLOW_RC)"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(SLOW_RC) -for_timing
    set wires "extracted with [file tail $::env(SLOW_RC)]"
} else {

    # Estimate clocks on their trunk layers and signals on the middle ones, as the flow does
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock -layers {met3 met4}
    if {$guided} {
        estimate_parasitics -global_routing
        set wires "estimated from global routes"
    } else {
        estimate_parasitics -placement
        set wires "estimated from placement"
    }
}
puts "clock_tree_check: parasitics $wires"

# Find the sinks: register clock pins and clocked SRAM clock pins of the clock
set clock [get_clocks $clock_port]
set period [get_property $clock period]
set sinks {}
set macro_sinks 0
foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
    set clocks [lmap each [get_property $pin clocks] {get_name $each}]
    if {$clock_port ni $clocks} {
        continue
    }
    set pin_name [get_property $pin lib_pin_name]
    set macro [expr {$pin_name in {clk0 clk1}}]
    incr macro_sinks $macro

    # Take the active edge, less the source edge time
    if {$pin_name eq "CLK_N"} {
        set arrival [expr {[get_property $pin arrival_max_fall] - $period / 2.0}]
    } else {
        set arrival [get_property $pin arrival_max_rise]
    }
    if {![string is double -strict $arrival] || $arrival < -1e6 || $arrival > 1e6} {
        stop "[get_full_name $pin] has no clock arrival"
    }
    lappend sinks [list [get_full_name $pin] $arrival $pin $macro]
}
set count [llength $sinks]
if {$count == 0} {
    stop "no sinks of $clock_port"
}
puts "clock_tree_check: $count sinks of $clock_port, $macro_sinks of them SRAM clock pins"

# Look for a tree: a buffer or inverter drives every sink, or a clock gate
# that a buffer or inverter drives in turn
proc tree_driver {pin} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {![llength $drivers]} {
        return [list "" ""]
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    list [get_property $cell ref_name] $cell
}
set repeater {__(clkbuf|clkinv|buf|inv|clkdlybuf4s)[a-z0-9]*_[0-9]+$}
set unbuffered 0
foreach entry $sinks {
    lassign [tree_driver [lindex $entry 2]] driver_cell driver
    if {[regexp {__s?dlclkp_[0-9]+$} $driver_cell]} {
        lassign [tree_driver [get_pins -of_objects $driver -filter "lib_pin_name==CLK"]] driver_cell
    }
    if {![regexp $repeater $driver_cell]} {
        incr unbuffered
    }
}
verdict [expr {$unbuffered == 0}] "clock tree: $unbuffered of $count sinks hang on the port or on a gate without a tree buffer above it"

# Insertion and skew from the arrivals at the sinks
set ordered [lsort -real -index 1 $sinks]
lassign [lindex $ordered 0] earliest_pin earliest
lassign [lindex $ordered end] latest_pin latest
set total 0.0
foreach entry $sinks {
    set total [expr {$total + [lindex $entry 1]}]
}
puts [format "clock_tree_check: late arrivals %.3f to %.3f ns, mean %.3f ns" $earliest $latest [expr {$total / $count}]]
puts "clock_tree_check: earliest sinks"
foreach entry [lrange $ordered 0 4] {
    puts [format "    %8.3f ns  %s" [lindex $entry 1] [lindex $entry 0]]
}
puts "clock_tree_check: latest sinks"
foreach entry [lreverse [lrange $ordered end-4 end]] {
    puts [format "    %8.3f ns  %s" [lindex $entry 1] [lindex $entry 0]]
}
puts "clock_tree_check: SRAM clock pins"
foreach entry $ordered {
    if {[lindex $entry 3]} {
        puts [format "    %8.3f ns  %s" [lindex $entry 1] [lindex $entry 0]]
    }
}
set skew [expr {$latest - $earliest}]
verdict [expr {$latest <= $insertion_limit}] [format "insertion %.3f ns, limit %.2f ns" $latest $insertion_limit]
verdict [expr {$skew <= $skew_limit}] [format "skew %.3f ns, limit %.2f ns" $skew $skew_limit]

if {$unbuffered} {
    puts "clock_tree_check: FAIL, no clock tree, and $failed of 3 checks failed ($wires)"
    exit 1
}
if {$failed} {
    puts "clock_tree_check: FAIL, $failed of 3 checks failed ($wires)"
    exit 1
}
puts "clock_tree_check: PASS, $clock_port insertion [format %.3f $latest] ns and skew [format %.3f $skew] ns ($wires)"
exit 0
