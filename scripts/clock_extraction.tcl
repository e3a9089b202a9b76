# Clock arrivals on one extraction

proc stop {message} {
    puts "clock_extraction: FAIL, $message"
    exit 1
}

# Check the inputs
foreach name {NETLIST SPEF SLOW_LIB SETUP_DIR RESULT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set mode_sdc constraints/func.sdc
foreach path [list $::env(NETLIST) $::env(SPEF) $::env(SLOW_LIB) $mode_sdc] {
    if {![file readable $path]} {
        stop "$path is missing"
    }
}
set clock_port clk_core
set drivers [expr {[info exists ::env(PORT_DRIVERS)] ? $::env(PORT_DRIVERS) : "constraints"}]
if {$drivers ni {none constraints}} {
    stop "PORT_DRIVERS is $drivers, not none or constraints"
}
set label [expr {[info exists ::env(LABEL)] ? $::env(LABEL) : [file tail $::env(SPEF)]}]

# Read the slow corner and the routed netlist
puts "clock_extraction: $label, port drivers $drivers, reading [file tail $::env(NETLIST)] at [file rootname [file tail $::env(SLOW_LIB)]]"
read_liberty $::env(SLOW_LIB)
set sram_views [lsort [glob -nocomplain [file join $::env(SETUP_DIR) sram *.lib]]]
if {![llength $sram_views]} {
    stop "no SRAM timing views in [file join $::env(SETUP_DIR) sram]"
}
foreach view $sram_views {
    read_liberty $view
}
read_verilog $::env(NETLIST)
link_design demod_slice

# Read the functional mode with propagated clocks, then the extraction;
# without port drivers the clock starts from a sharp edge at its pin
if {$drivers eq "none"} {
    rename ::set_driving_cell ::plain_set_driving_cell
    proc ::set_driving_cell {args} {}
}
set ::clock_tree_built 1
read_sdc $mode_sdc
if {![info exists long_life(late_cell)]} {
    stop "$mode_sdc did not read the long-life set-up"
}
puts "clock_extraction: reading $::env(SPEF)"
if {[catch {read_spef $::env(SPEF)} message]} {
    stop "the SPEF did not read: $message"
}

# List the clock nets of the tree, each with its driver and its class
set repeater {__(clkbuf|clkinv|buf|inv|clkdlybuf4s|dlygate4sd|dlymetal6s)[a-z0-9]*_[0-9]+$}
set gate {__s?dlclkp_[0-9]+$}
set nets {}
set pending [list [get_nets $clock_port]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    set class above
    foreach load $loads {
        if {[get_property $load is_register_clock]} {
            set class leaf
        }
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    set driver [expr {[llength $drivers] ? [get_full_name [lindex $drivers 0]] : $clock_port}]
    lappend nets [list [get_full_name $net] $class $driver [llength $loads]]

    # Follow each tree cell's output
    foreach load $loads {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        if {[regexp $repeater $master] || ([regexp $gate $master] && [get_property $load lib_pin_name] eq "CLK")} {
            foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                set next [get_nets -quiet -of_objects $output]
                if {[llength $next] && $next ne "NULL"} {
                    lappend pending $next
                }
            }
        }
    }
}
puts "clock_extraction: [llength $nets] nets in the $clock_port tree"

# Late and early arrival at every register and SRAM clock pin
set period [get_property [get_clocks $clock_port] period]
proc sinks {} {
    global clock_port period
    set found {}
    foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
        if {$clock_port ni [lmap each [get_property $pin clocks] {get_name $each}]} {
            continue
        }
        set pin_name [get_property $pin lib_pin_name]
        if {$pin_name eq "CLK_N"} {
            set early [expr {[get_property $pin arrival_min_fall] - $period / 2.0}]
            set late [expr {[get_property $pin arrival_max_fall] - $period / 2.0}]
        } else {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
        }
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
            stop "[get_full_name $pin] has no arrival of $clock_port"
        }
        lappend found [list [get_full_name $pin] [expr {$pin_name in {clk0 clk1}}] $early $late]
    }
    if {![llength $found]} {
        stop "no sinks of $clock_port"
    }
    return $found
}

# Walk back from a clock pin to the port, one tree cell a level
proc levels {sink} {
    set found {}
    set pin [get_pins $sink]
    while 1 {
        set net [get_nets -of_objects $pin]
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        set arrival [get_property $pin arrival_max_rise]
        if {![llength $drivers]} {
            set found [linsert $found 0 [list $::clock_port port $arrival [get_full_name $net] $arrival]]
            break
        }
        set driver [lindex $drivers 0]
        set cell [get_cells -of_objects $driver]
        set input [get_pins -of_objects $cell -filter "direction==input && (lib_pin_name==A || lib_pin_name==CLK)"]
        set found [linsert $found 0 [list [get_full_name $cell] [get_property $cell ref_name] \
            [get_property $input arrival_max_rise] [get_full_name $net] [get_property $driver arrival_max_rise] \
            [get_property $driver slew_max_rise] [get_property $pin slew_max_rise] $arrival]]
        set pin $input
    }
    return $found
}

# Measure with the derates and without, behind the port driver
set channel [open $::env(RESULT) w]
foreach {name class driver loads} [concat {*}$nets] {
    puts $channel [join [list net $name $class $driver $loads] \t]
}
set path_pin [expr {[info exists ::env(PATH_PIN)] ? $::env(PATH_PIN) : ""}]
foreach derates {derated plain} {
    if {$derates eq "plain"} {
        unset_timing_derate
    }
    set found [sinks]
    foreach sink $found {
        puts $channel [join [concat sink $derates $sink] \t]
    }
    set latest [lindex [lsort -real -index 3 $found] end]
    puts [format "clock_extraction: %s, %s, %d sinks, latest late %.3f ns at %s" $label $derates [llength $found] \
        [lindex $latest 3] [lindex $latest 0]]
    foreach pin [lsort -unique [concat [list [lindex $latest 0]] [expr {$path_pin ne "" ? [list $path_pin] : {}}]]] {
        foreach level [levels $pin] {
            puts $channel [join [concat level $derates $pin $level] \t]
        }
    }
}
close $channel
puts "clock_extraction: wrote $::env(RESULT)"
exit 0
