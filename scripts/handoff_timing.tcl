# Block timing of the hand-off arcs

proc stop {message} {
    puts "handoff_timing: FAIL, $message"
    exit 1
}

foreach name {STAGE_DB SETUP_DIR TIMING_LIB SPEF RESULT OUTPUTS INPUTS CLOCKS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set mode_sdc constraints/func.sdc
foreach path [list $::env(STAGE_DB) $::env(TIMING_LIB) $::env(SPEF) $mode_sdc] {
    if {![file readable $path]} {
        stop "$path is missing"
    }
}
file delete $::env(RESULT)

# Time the clocks from a sharp edge at the pins, as the models are written, or
# behind the port drivers that the constraints give, as the clock tree check
# and sign-off time them
set drivers [expr {[info exists ::env(PORT_DRIVERS)] ? $::env(PORT_DRIVERS) : "none"}]
if {$drivers ni {none constraints}} {
    stop "PORT_DRIVERS is $drivers, not none or constraints"
}
puts "handoff_timing: [file tail $::env(STAGE_DB)] at [file rootname [file tail $::env(TIMING_LIB)]] on [file tail $::env(SPEF)],\
      port drivers: $drivers"

# Read the corner's views and the final database
read_liberty $::env(TIMING_LIB)
set sram_views [lsort [glob -nocomplain [file join $::env(SETUP_DIR) sram *.lib]]]
if {![llength $sram_views]} {
    stop "no SRAM timing views in [file join $::env(SETUP_DIR) sram]"
}
foreach view $sram_views {
    read_liberty $view
}
read_db $::env(STAGE_DB)

# Read the functional mode as the timing models are written: propagated
# clocks, the long-life derates and no port drivers
if {$drivers eq "none"} {
    rename ::set_driving_cell ::plain_set_driving_cell
    proc ::set_driving_cell {args} {}
}
set ::clock_tree_built 1
read_sdc $mode_sdc
if {![info exists long_life(late_cell)]} {
    stop "$mode_sdc did not read the long-life set-up"
}
read_spef $::env(SPEF)

# Measure from the clock edge alone, as a timing model does, so without the
# constraints' clock uncertainty
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set result {}

# Check the ports, and give each input a plain input delay of zero, so that
# its slack tells how long before the capturing edge it must settle
foreach name $::env(OUTPUTS) {
    if {![llength [get_ports -quiet $name]]} {
        stop "no output port $name"
    }
}
foreach {name clock_name} $::env(INPUTS) {
    if {![llength [get_ports -quiet $name]]} {
        stop "no input port $name"
    }
    set_input_delay 0 -clock [get_clocks $clock_name] [get_ports $name]
}

# Late and early clock arrival at every register and SRAM clock pin of a
# clock, from its rising edge at the pin; a falling-edge pin counts from the
# falling edge
proc clock_sinks {clock_name} {
    set period [get_property [get_clocks $clock_name] period]
    set sinks {}
    foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
        if {$clock_name ni [lmap each [get_property $pin clocks] {get_name $each}]} {
            continue
        }
        if {[get_property $pin lib_pin_name] eq "CLK_N"} {
            set early [expr {[get_property $pin arrival_min_fall] - $period / 2.0}]
            set late [expr {[get_property $pin arrival_max_fall] - $period / 2.0}]
        } else {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
        }
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
            stop "[get_full_name $pin] has no arrival of $clock_name"
        }
        lappend sinks [list $early $late]
    }
    if {![llength $sinks]} {
        stop "$clock_name reaches no register"
    }
    return $sinks
}

# Earliest early arrival, mean of early and late, mean late and the late range
proc sink_figures {derates clock_name} {
    global result
    set sinks [clock_sinks $clock_name]
    set count [llength $sinks]
    set early [lmap sink $sinks {lindex $sink 0}]
    set late [lmap sink $sinks {lindex $sink 1}]
    set late_mean [expr {[tcl::mathop::+ {*}$late] / $count}]
    set both_mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * $count)}]
    set figures [list [tcl::mathfunc::min {*}$early] $both_mean $late_mean [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
    lappend result "clock_sinks $derates $clock_name $::drivers $count [join [lmap value $figures {format %.4f $value}]]"
    puts [format "handoff_timing: %-8s %-12s %d sinks, earliest early %.3f ns, mean of early and late %.3f ns,\
        mean late %.3f ns, late %.3f to %.3f ns" $derates $clock_name $count {*}$figures]
}

# Measure every arc once with the derates and once without; behind the port
# drivers only the clocks count
proc measure {derates} {
    global result
    foreach clock_name $::env(CLOCKS) {
        sink_figures $derates $clock_name
    }
    if {$::drivers ne "none"} {
        return
    }

    # Clock to output: the latest arrival of each edge at the port, with the
    # constraints' load on it
    foreach name $::env(OUTPUTS) {
        set port [get_ports $name]
        set rise [get_property $port arrival_max_rise]
        set fall [get_property $port arrival_max_fall]
        set load [expr {[sta::port_ext_pin_cap $port max] * 1e12}]
        if {![string is double -strict $rise] || ![string is double -strict $fall] || abs($rise) > 1e6 || abs($fall) > 1e6} {
            stop "$name has no clocked arrival"
        }
        lappend result [format "output %s %s %.4f %.4f %.5f" $derates $name $rise $fall $load]
        puts [format "handoff_timing: %-8s %-12s clock to output %.3f ns rising, %.3f ns falling, load %.3f pF" \
            $derates $name $rise $fall $load]
    }

    # Setup: the period less the slack
    foreach {name clock_name} $::env(INPUTS) {
        set slack [get_property [get_ports $name] slack_max]
        if {![string is double -strict $slack] || $slack > 1e6} {
            stop "$name reaches no register of $clock_name"
        }
        set setup [expr {[get_property [get_clocks $clock_name] period] - $slack}]
        lappend result [format "setup %s %s %s %.4f" $derates $name $clock_name $setup]
        puts [format "handoff_timing: %-8s %-12s setup %.3f ns to %s" $derates $name $setup $clock_name]
    }

    # Clock tree: the earliest and latest latency at the registers' rising edges
    foreach clock_name $::env(CLOCKS) {
        with_output_to_variable text [list report_clock_latency -clock $clock_name -digits 4]
        if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $text -> earliest latest]} {
            stop "report_clock_latency gave no latency for $clock_name"
        }
        lappend result "clock_tree $derates $clock_name $earliest $latest"
        puts [format "handoff_timing: %-8s %-12s latency %.3f to %.3f ns" $derates $clock_name $earliest $latest]
    }
}
measure derated
unset_timing_derate
measure plain

set channel [open $::env(RESULT) w]
puts $channel [join $result \n]
close $channel
puts "handoff_timing: wrote $::env(RESULT)"
exit 0
