# Timing summary by mode and corner

proc stop {message} {
    puts "timing_summary: FAIL, $message"
    exit 1
}

proc read_result {path} {
    set channel [open $path r]
    set result [dict create]
    while {[gets $channel line] >= 0} {
        if {[regexp {^(\S+) (.*)$} $line -> key value]} {
            dict set result $key $value
        }
    }
    close $channel
    return $result
}

proc slack_cell {value} {
    format %.3f $value
}

# Table role, in plain tclsh: gather one result for each mode and corner
if {[lindex $argv 0] eq "table"} {
    lassign [lrange $argv 1 end] results report modes corners
    set rows {}
    set missing {}
    set violations 0
    set notes {}
    foreach mode $modes {
        foreach corner $corners {
            set path [file join $results ${mode}_$corner.txt]
            if {![file readable $path]} {
                lappend missing "$mode at $corner"
                continue
            }
            set result [read_result $path]
            foreach key {stage library parasitics clocks setup_wns setup_tns setup_violations hold_wns hold_tns hold_violations} {
                if {![dict exists $result $key]} {
                    stop "$path has no $key"
                }
            }
            incr violations [expr {[dict get $result setup_violations] + [dict get $result hold_violations]}]
            lappend rows [list $mode [dict get $result library] [dict get $result parasitics] \
                [slack_cell [dict get $result setup_wns]] [slack_cell [dict get $result setup_tns]] [dict get $result setup_violations] \
                [slack_cell [dict get $result hold_wns]] [slack_cell [dict get $result hold_tns]] [dict get $result hold_violations]]
            dict set notes stage [dict get $result stage]
            dict set notes clocks [dict get $result clocks]
        }
    }
    if {[llength $missing]} {
        stop "no result for [join $missing {, }]"
    }

    # Lay out the table with columns as wide as their widest cell
    set header {Mode Corner Parasitics {Setup WNS (ns)} {Setup TNS (ns)} {Setup ends} {Hold WNS (ns)} {Hold TNS (ns)} {Hold ends}}
    set widths {}
    foreach index [lsearch -all $header *] {
        set width [string length [lindex $header $index]]
        foreach row $rows {
            set width [expr {max($width, [string length [lindex $row $index]])}]
        }
        lappend widths $width
    }
    set rule [join [lmap width $widths {string repeat = $width}] " "]
    set lines [list $rule [join [lmap cell $header width $widths {format %-*s $width $cell}] " "] $rule]
    foreach row $rows {
        lappend lines [join [lmap cell $row width $widths {format %-*s $width $cell}] " "]
    }
    lappend lines $rule
    set text "Timing of stage ``[dict get $notes stage]`` in each mode and corner, with the long-life derates\
        and [dict get $notes clocks] clocks. WNS is the worst slack, TNS the sum of negative slack, and ends\
        counts the violating endpoints. The SRAMs have only a typical view, which every corner reads\
        with its derate for typical-only views, so figures on SRAM paths are estimates.\n\n[join [lmap line $lines {string trimright $line}] \n]\n"
    file mkdir [file dirname $report]
    set channel [open $report w]
    puts -nonewline $channel $text
    close $channel
    puts $text
    puts "timing_summary: wrote $report"
    if {$violations} {
        puts "timing_summary: FAIL, $violations violating endpoints over [llength $modes] modes and [llength $corners] corners"
        exit 1
    }
    puts "timing_summary: PASS, no violating endpoint in [llength $modes] modes and [llength $corners] corners"
    exit 0
}

# Measure role, in the router: one mode at one corner
foreach name {STAGE_DB SETUP_DIR TIMING_MODE TIMING_SDC TIMING_CORNER TIMING_LIB TIMING_RC RESULT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
puts "timing_summary: $mode mode at $corner ([file rootname [file tail $::env(TIMING_LIB)]]) on $::env(STAGE_DB)"
foreach path [list $::env(STAGE_DB) $::env(TIMING_LIB) $::env(TIMING_SDC) [file join $::env(SETUP_DIR) long_life.tcl] {*}$spef] {
    if {![file readable $path]} {
        stop "$path is missing"
    }
}
file delete $::env(RESULT)

# Read the corner's views and the stage
read_liberty $::env(TIMING_LIB)
set sram_views [lsort [glob -nocomplain [file join $::env(SETUP_DIR) sram *.lib]]]
if {![llength $sram_views]} {
    stop "no SRAM timing views in [file join $::env(SETUP_DIR) sram]"
}
foreach view $sram_views {
    read_liberty $view
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# Propagate the clocks once a tree buffer drives every sink of both clocks; antenna
# diodes on a clock net are no sinks
proc repeater {inst} {
    regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]
}
set unbuffered 0
foreach port {clk_core clk_fabric} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        stop "no clock port $port"
    }
    set todo [list [list [$bterm getNet] 0]]
    while {[llength $todo]} {
        set todo [lassign $todo entry]
        lassign $entry net buffered
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[repeater $inst] || [string match *dlclkp* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend todo [list [$output getNet] [repeater $inst]]
                    }
                }
            } elseif {!$buffered && [llength [lmap output [$inst getITerms] {expr {[$output isOutputSignal] ? $output : [continue]}}]]} {
                incr unbuffered
            }
        }
    }
}
set ::clock_tree_built [expr {$unbuffered == 0}]
set clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]
puts "timing_summary: clocks $clocks ($unbuffered clock sinks without a tree buffer)"

read_sdc $::env(TIMING_SDC)
if {![info exists long_life(late_cell)]} {
    stop "$::env(TIMING_SDC) did not read the long-life set-up"
}
puts "timing_summary: derates $long_life(early_cell) to $long_life(late_cell) on cells, $long_life(early_net)\
      to $long_life(late_net) on nets, $long_life(early_macro) to $long_life(late_macro) on SRAMs"

# Take the SPEF, the router's extraction, or an estimate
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
if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF [file tail $spef]"
} elseif {$routed} {
    if {![file readable $::env(TIMING_RC)]} {
        stop "$::env(TIMING_RC) is missing"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(TIMING_RC) -for_timing
    set parasitics "extracted, [lindex [split [file tail $::env(TIMING_RC)] .] 3] RC"
} else {
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock -layers {met3 met4}
    if {$guided} {
        estimate_parasitics -global_routing
        set parasitics "estimated from global routes"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
}
puts "timing_summary: parasitics $parasitics"

# Gather slack and violating endpoints
set result [list \
    "stage [expr {[info exists ::env(STAGE_NAME)] ? $::env(STAGE_NAME) : [file rootname [file tail $::env(STAGE_DB)]]}]" \
    "mode $mode" \
    "library [regsub {^.*__} [file rootname [file tail $::env(TIMING_LIB)]] {}]" \
    "parasitics $parasitics" \
    "clocks $clocks"]
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    set count [sta::endpoint_violation_count $side]
    lappend result [format "%s_wns %.4f" $check $worst] [format "%s_tns %.4f" $check $total] "${check}_violations $count"
    puts [format "timing_summary: %s %s at %s: WNS %.3f ns, TNS %.3f ns, %d violating endpoints" $mode $check $corner $worst $total $count]
}
file mkdir [file dirname $::env(RESULT)]
set channel [open $::env(RESULT) w]
puts $channel [join $result \n]
close $channel
puts "timing_summary: wrote $::env(RESULT)"
exit 0
