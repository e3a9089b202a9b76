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
puts "handoff_timing: [file tail $::env(STAGE_DB)] at [file rootname [file tail $::env(TIMING_LIB)]] on [file tail $::env(SPEF)]"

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
rename ::set_driving_cell ::plain_set_driving_cell
proc ::set_driving_cell {args} {}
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

# Measure every arc once with the derates and once without
proc measure {derates} {
    global result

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
