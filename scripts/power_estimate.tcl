# Power estimate of a layout stage

proc say {message} {
    puts "power_estimate: $message"
    flush stdout
}

proc fail {message} {
    say "FAIL, $message"
    exit 1
}

foreach name {STAGE_DB TYPICAL_LIB ACTIVITY REPORT WIRES INSTANCE_NAMES} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
foreach path [list $::env(STAGE_DB) $::env(TYPICAL_LIB) $::env(ACTIVITY) $::env(INSTANCE_NAMES)] {
    if {![file exists $path]} {
        fail "$path is missing"
    }
}

# Typical corner, as the sign-off's power
source flow/settings.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach abstract [lsort [glob [file join $::env(SETUP_DIR) sram *.lef]]] {
    read_lef $abstract
}
read_liberty $::env(TYPICAL_LIB)
foreach view [lsort [glob [file join $::env(SETUP_DIR) sram *.lib]]] {
    read_liberty $view
}
read_db $::env(STAGE_DB)
source [file join $::env(SETUP_DIR) long_life.tcl]
read_sdc $::env(SDC)
set_case_analysis 0 [get_ports $scan_enable_port]
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]

# Estimate wires with the slow corner's values, the same in every stage compared
dict for {layer values} $wire_values(slow) {
    lassign $values capacitance resistance
    set_layer_rc -layer $layer -capacitance $capacitance -resistance [expr {$resistance / 1000.0}]
}
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}
switch $::env(WIRES) {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default { fail "wires $::env(WIRES) are neither placement nor global_routing" }
}

# Read the workload's activity of run 17's netlist, give each net the
# activity of any of its pins named there, and carry it through the buffers
# and inverters that a layout added, which have other names
say "reading $::env(ACTIVITY)"
set channel [open $::env(ACTIVITY)]
set entries 0
while {[gets $channel line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        set activity([string map {\\[ [ \\] ] \\$ $} $name]) [list $density $duty]
        incr entries
    } elseif {![regexp {^(foreach |\s|\}|$)} $line]} {
        fail "$::env(ACTIVITY) has a line that does not parse: [string range $line 0 80]"
    }
}
close $channel
if {!$entries} {
    fail "$::env(ACTIVITY) holds no activity"
}
set period [expr {[get_property [get_clocks $core_clock_port] period] * 1e-9}]

# Leave out the cells that layout steps add, whose names another layout
# gives to other cells
set added_patterns {}
set channel [open $::env(INSTANCE_NAMES)]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {![regexp {^(\S+) (\S+)$} $line -> kind pattern]} {
        fail "$::env(INSTANCE_NAMES) line $number does not parse"
    }
    lappend added_patterns "^(?:$pattern)\$"
}
close $channel
lappend added_patterns {_copy[0-9]*} {_head$} {_leaf[0-9]+$} {^clk_core_} {^clk_fabric_} {_buffer$} {^clock_diode}
proc added {name} {
    foreach pattern $::added_patterns {
        if {[regexp $pattern $name]} {
            return 1
        }
    }
    return 0
}

set block [ord::get_db_block]
set net_activity [dict create]
set open_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set found ""
    foreach bterm [$net getBTerms] {
        if {[info exists activity([$bterm getName])]} {
            set found $activity([$bterm getName])
        }
    }
    foreach iterm [$net getITerms] {
        if {$found ne ""} {
            break
        }
        set inst_name [[$iterm getInst] getName]
        set name "$inst_name.[[$iterm getMTerm] getName]"
        if {[info exists activity($name)] && ![added $inst_name]} {
            set found $activity($name)
        }
    }
    if {$found ne ""} {
        dict set net_activity $net $found
    } else {
        lappend open_nets $net
    }
}
say "[dict size $net_activity] nets named in the workload, [llength $open_nets] not"
if {[dict size $net_activity] < [llength $open_nets]} {
    fail "fewer nets named in the workload than not, so the activity is of another design"
}
for {set round 0} {$round < 64 && [llength $open_nets]} {incr round} {
    set still {}
    foreach net $open_nets {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        set source ""
        if {$driver ne "NULL"} {
            set inputs [lmap iterm [[$driver getInst] getITerms] {
                expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
            }]
            if {[llength $inputs] == 1 && [dict exists $net_activity [lindex $inputs 0]]} {
                set source [dict get $net_activity [lindex $inputs 0]]
            }
        }
        if {$source ne ""} {
            dict set net_activity $net $source
        } else {
            lappend still $net
        }
    }
    if {[llength $still] == [llength $open_nets]} {
        break
    }
    set open_nets $still
}
say "[dict size $net_activity] nets with activity, [llength $open_nets] left to the timer's propagation"

# Annotate the driver of each net
set pins 0
dict for {net values} $net_activity {
    lassign $values density duty
    set driver ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni [list $core_clock_port $fabric_clock_port]} {
            set_power_activity -input_ports [get_ports [$bterm getName]] -activity [expr {$density * $period}] -duty $duty
            incr pins
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin ne "NULL" && $pin ne ""} {
                set_power_activity -pins $pin -activity [expr {$density * $period}] -duty $duty
                incr pins
            }
        }
    }
}
say "$entries activities read, $pins drivers annotated"
if {!$pins} {
    fail "no driver annotated"
}

# Report the total and the clock network
sta::with_output_to_variable text {
    report_power -digits 5
}
set channel [open $::env(REPORT) w]
puts $channel $text
close $channel
foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
        dict set power $group [expr {$total * 1000.0}]
    }
}
if {![info exists power] || ![dict exists $power Total]} {
    fail "the power report has no total"
}
dict for {group milliwatts} $power {
    say [format "%-13s %8.2f mW" $group $milliwatts]
}
say "wrote $::env(REPORT)"
