# Timing summary by mode and corner

set worst_path_count 5

proc stop {message} {
    puts "timing_summary: FAIL, $message"
    exit 1
}

# Read a result file, one key and value a line; any other line fails
proc read_result {path} {
    set channel [open $path r]
    set result [dict create]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {![regexp {^(\S+) (.*)$} $line -> key value]} {
            close $channel
            stop "$path line $number is not a key and a value: $line"
        }
        dict set result $key $value
    }
    close $channel
    return $result
}

proc slack_cell {value} {
    format %.3f $value
}

# Lay out a reStructuredText simple table with columns as wide as their widest cell
proc simple_table {header rows} {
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
    return [join [lmap line $lines {string trimright $line}] \n]
}

# Fill a paragraph to lines of at most 79 characters
proc paragraph {text} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 79} {
            lappend lines $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    lappend lines $line
    return [join $lines \n]
}

# Name a kit file from PDK_ROOT, as the reader's machine may keep the kit elsewhere
proc kit_path {path} {
    if {[info exists ::env(PDK_ROOT)] && $::env(PDK_ROOT) ne "" && [string first "$::env(PDK_ROOT)/" $path] == 0} {
        return "\$PDK_ROOT/[string range $path [string length "$::env(PDK_ROOT)/"] end]"
    }
    return $path
}

proc heading {text mark} {
    return "$text\n[string repeat $mark [string length $text]]"
}

# Values of the keys that begin with a prefix, in the order of their number
proc numbered {result prefix} {
    set keys [lsort -dictionary [dict keys $result ${prefix}_*]]
    return [lmap key $keys {dict get $result $key}]
}

# Table role, in plain tclsh: gather one result for each mode and corner
if {[lindex $argv 0] eq "table"} {
    lassign [lrange $argv 1 end] results report modes corners
    file delete $report
    set rows {}
    set missing {}
    set violations 0
    set electrical_violations 0
    set electrical_rows {}
    set notes [dict create]
    set conditions {}
    set derates [dict create]
    set clocks [dict create]
    set runs 0
    foreach mode $modes {
        foreach corner $corners {
            set path [file join $results ${mode}_$corner.txt]
            if {![file readable $path]} {
                lappend missing "$mode at $corner"
                continue
            }
            set result [read_result $path]
            foreach key {stage database database_time constraints library parasitics parasitics_source clocks setup_wns setup_tns
                         setup_violations hold_wns hold_tns hold_violations setup_paths hold_paths derates
                         slew_violations capacitance_violations fanout_violations slew_listed capacitance_listed fanout_listed
                         slew_least} {
                if {![dict exists $result $key]} {
                    stop "$path has no $key"
                }
            }
            incr runs
            incr violations [expr {[dict get $result setup_violations] + [dict get $result hold_violations]}]
            lappend rows [list $mode [dict get $result library] \
                [slack_cell [dict get $result setup_wns]] [slack_cell [dict get $result setup_tns]] [dict get $result setup_violations] \
                [slack_cell [dict get $result hold_wns]] [slack_cell [dict get $result hold_tns]] [dict get $result hold_violations]]

            # Pins over the slew, capacitance and fanout limits
            if {[llength [dict get $result slew_least]] != 4} {
                stop "$path has a pin nearest the slew limit that is not pin, limit, value and slack: [dict get $result slew_least]"
            }
            lassign [dict get $result slew_least] pin limit value slack
            set electrical_row [list $mode [dict get $result library] "``$pin`` $value (limit $limit)"]
            foreach kind {slew capacitance fanout} {
                set count [dict get $result ${kind}_violations]
                incr electrical_violations $count
                set pins [numbered $result ${kind}_pin]
                if {[llength $pins] != [dict get $result ${kind}_listed] || ($count && ![llength $pins])} {
                    stop "$path lists [llength $pins] $kind pins, not [dict get $result ${kind}_listed]"
                }
                foreach entry $pins {
                    if {[llength $entry] != 4} {
                        stop "$path has a $kind pin that is not pin, limit, value and slack: $entry"
                    }
                }
                if {$count} {
                    lassign [lindex $pins 0] pin limit value
                    lappend electrical_row $count "``$pin`` $value (limit $limit)"
                    dict set notes electrical $kind $mode $corner $pins
                } else {
                    lappend electrical_row 0 none
                }
            }
            lappend electrical_rows $electrical_row

            # Check that every run timed the same database
            foreach key {stage database database_time clocks} {
                if {[dict exists $notes $key] && [dict get $notes $key] ne [dict get $result $key]} {
                    stop "$path has $key [dict get $result $key], other runs [dict get $notes $key]"
                }
                dict set notes $key [dict get $result $key]
            }

            dict set notes constraints $mode [dict get $result constraints]

            # Keep the corner's parasitics, the derates and the clocks as the run read them
            set condition [list $corner [dict get $result library] [dict get $result parasitics] [dict get $result parasitics_source]]
            if {$condition ni $conditions} {
                lappend conditions $condition
            }
            set derate_rows [numbered $result derate]
            if {[llength $derate_rows] != [dict get $result derates]} {
                stop "$path lists [llength $derate_rows] derates, not [dict get $result derates]"
            }
            foreach derate $derate_rows {
                if {[llength $derate] != 4} {
                    stop "$path has a derate that is not scope, delays, side and value: $derate"
                }
                dict lappend derates $derate "$mode $corner"
            }
            set clock_rows [numbered $result clock]
            if {![llength $clock_rows]} {
                stop "$path lists no clock"
            }
            foreach clock $clock_rows {
                if {[llength $clock] != 4} {
                    stop "$path has a clock that is not name, period, setup and hold uncertainty: $clock"
                }
                dict lappend clocks [list $mode {*}$clock] $corner
            }

            # Keep the worst setup paths at the first corner and the worst hold paths at the last
            foreach {check side_corner} [list setup [lindex $corners 0] hold [lindex $corners end]] {
                if {$corner ne $side_corner} {
                    continue
                }
                set paths [numbered $result ${check}_path]
                if {[llength $paths] != [dict get $result ${check}_paths]} {
                    stop "$path lists [llength $paths] $check paths, not [dict get $result ${check}_paths]"
                }
                if {![llength $paths]} {
                    stop "$path has no $check path"
                }
                foreach entry $paths {
                    if {[llength $entry] != 5} {
                        stop "$path has a $check path that is not slack, two pins and two clocks: $entry"
                    }
                }
                dict set notes paths $check $mode [list $corner [dict get $result library] $paths]
            }
        }
    }
    if {[llength $missing]} {
        stop "no result for [join $missing {, }]"
    }

    # Header and source of the figures
    set generator "This file is generated by ``scripts/timing_summary.tcl`` through ``make timing-summary``,\
        and ``make timing-excerpt`` copies it to ``runs/timing_summary.rst``. Change the script, not this file."
    if {[catch {exec git rev-parse --short HEAD} commit]} {
        set checkout "outside a git checkout"
    } elseif {[catch {exec git status --porcelain --untracked-files=no} changes] || $changes ne ""} {
        set checkout "at commit $commit with changes not yet committed"
    } else {
        set checkout "at commit $commit"
    }
    set written [clock format [dict get $notes database_time] -format {%Y-%m-%d %H:%M} -gmt 1]
    set source "The figures are from stage ``[dict get $notes stage]``, database ``[dict get $notes database]``\
        (written $written UTC), timed by the router's static timing with [dict get $notes clocks] clocks.\
        The report was written from the checkout $checkout."
    set verdict [expr {$violations ? "$violations endpoints violate setup or hold over the $runs runs." \
        : "No endpoint violates setup or hold in any of the $runs runs."}]
    append verdict [expr {$electrical_violations ? " $electrical_violations pins are over a slew, capacitance or fanout limit over the $runs runs." \
        : " No pin is over a slew, capacitance or fanout limit in any of the $runs runs."}]
    set text [list [heading "Timing summary" =] "" [paragraph $generator] "" [paragraph $source] "" [paragraph $verdict] ""]

    # Slack by mode and corner
    lappend text [heading "Setup and hold" -] "" [paragraph "WNS is the worst slack, TNS the sum of negative slack,\
        and violations counts the endpoints with negative slack. Hold WNS is the worst hold slack. Times are in ns."] ""
    lappend text [simple_table {Mode Corner {Setup WNS} {Setup TNS} {Setup violations} {Hold WNS} {Hold TNS} {Hold violations}} $rows] ""

    # Slew, capacitance and fanout by mode and corner
    lappend text [heading "Slew, capacitance and fanout" -] "" [paragraph "Pins over the limits that the constraints and\
        the libraries set, the transition limit of the constraints on clock paths included: the pin nearest its slew\
        limit, then the count and the worst pin of each kind over its limit, with value and limit, slew in ns and\
        capacitance in pF."] ""
    lappend text [simple_table {Mode Corner {Nearest slew limit} {Slew pins} {Worst slew} {Capacitance pins} {Worst capacitance} {Fanout pins} {Worst fanout}} \
        $electrical_rows] ""
    if {[dict exists $notes electrical]} {
        dict for {kind by_mode} [dict get $notes electrical] {
            dict for {mode by_corner} $by_mode {
                dict for {corner pins} $by_corner {
                    lappend text [heading "[string totitle $kind] over the limit, $mode mode, $corner corner" ~] ""
                    set pin_rows {}
                    set rank 0
                    foreach entry $pins {
                        lassign $entry pin limit value slack
                        lappend pin_rows [list [incr rank] "``$pin``" $limit $value $slack]
                    }
                    lappend text [simple_table {# Pin Limit Value Slack} $pin_rows] ""
                }
            }
        }
    }

    # Conditions: parasitics by corner, derates and clocks
    set mode_files [join [lmap mode $modes {string cat "``" [dict get $notes constraints $mode] "`` in $mode mode"}] " and "]
    lappend text [heading "Analysis conditions" -] "" [paragraph "Each corner reads its standard-cell library, the\
        SRAMs' typical views and the parasitics below. The constraints are $mode_files."] ""
    lappend text [simple_table {Corner Library Parasitics Source} \
        [lmap condition $conditions {lreplace $condition 3 3 "``[kit_path [lindex $condition 3]]``"}]] ""
    set every_run [lmap mode $modes {lmap corner $corners {list $mode $corner}}]
    set every_run [concat {*}$every_run]
    set derate_rows {}
    set late_cell ""
    set late_net ""
    foreach derate [dict keys $derates] {
        lassign $derate scope delays side value
        set where [dict get $derates $derate]
        set held [expr {[llength $where] == [llength $every_run] ? "every run" : [join $where ", "]}]
        lappend derate_rows [list $scope $delays $side $value $held]
        if {$scope eq "all cells and nets" && $side eq "late" && $held eq "every run"} {
            if {"cell" in $delays} { set late_cell $value }
            if {"net" in $delays} { set late_net $value }
        }
    }
    lappend text "The derates as the constraints of each run set them:" ""
    lappend text [simple_table {Scope Delays Side Derate Runs} $derate_rows] ""
    set derate_text {}
    if {$late_cell ne "" && $late_net ne "" && $late_cell > $late_net} {
        lappend derate_text [format "The late net derate of %s is the OCV margin of %.0f%%, and the late cell derate of %s\
            adds %.0f%% on top of it for end-of-life aging." \
            $late_net [expr {100.0 * ($late_net - 1.0)}] $late_cell [expr {100.0 * ($late_cell - $late_net)}]]
    }
    if {[llength [lsearch -all -exact -index 4 $derate_rows "every run"]] == [llength $derate_rows]} {
        lappend derate_text "The same derates apply in every mode at every corner."
    }
    if {[llength $derate_text]} {
        lappend text [paragraph [join $derate_text]] ""
    }
    set clock_rows {}
    foreach clock [dict keys $clocks] {
        lassign $clock mode name period setup hold
        set where [dict get $clocks $clock]
        set held [expr {[llength $where] == [llength $corners] ? "every corner" : [join $where ", "]}]
        lappend clock_rows [list $mode $name $period $setup $hold $held]
    }
    lappend text "The clocks and their uncertainties, in ns:" ""
    lappend text [simple_table {Mode Clock Period {Setup uncertainty} {Hold uncertainty} Corners} $clock_rows] ""
    lappend text [paragraph "The SRAMs have only a typical view, which every corner reads with the SRAM derates\
        above, so figures on SRAM paths are estimates."] ""

    # Worst paths
    lappend text [heading "Worst paths" -] "" [paragraph "The $::worst_path_count worst endpoints of each check,\
        one path each, with slack in ns. Setup is shown at the [lindex $corners 0] corner and hold at the\
        [lindex $corners end] corner."] ""
    foreach check {setup hold} {
        foreach mode $modes {
            lassign [dict get $notes paths $check $mode] corner library paths
            lappend text [heading "[string totitle $check], $mode mode, $corner corner ($library)" ~] ""
            set path_rows {}
            set rank 0
            foreach entry $paths {
                lassign $entry slack startpoint endpoint launch capture
                set clocks_cell [expr {$launch eq $capture ? $capture : "$launch to $capture"}]
                lappend path_rows [list [incr rank] "``$startpoint``" "``$endpoint``" $clocks_cell [slack_cell $slack]]
            }
            lappend text [simple_table {# Startpoint Endpoint Clocks Slack} $path_rows] ""
        }
    }

    set text [join $text \n]
    file mkdir [file dirname $report]
    set channel [open $report w]
    puts -nonewline $channel $text
    close $channel
    puts $text
    puts "timing_summary: wrote $report"
    if {$violations || $electrical_violations} {
        puts "timing_summary: FAIL, $violations violating endpoints and $electrical_violations pins over a slew,\
            capacitance or fanout limit over [llength $modes] modes and [llength $corners] corners"
        exit 1
    }
    puts "timing_summary: PASS, no violating endpoint and no pin over a slew, capacitance or fanout limit in\
        [llength $modes] modes and [llength $corners] corners"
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
                        lappend todo [list [$output getNet] [expr {[repeater $inst] || $buffered}]]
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

# Write the constraints back out, and read the clocks, uncertainties and derates
# from that file, so that the report shows what the timer holds
set written_sdc "[file rootname $::env(RESULT)].sdc"
file mkdir [file dirname $written_sdc]
write_sdc -digits 4 $written_sdc
set channel [open $written_sdc r]
set sdc_text [string map [list "\\\n" " "] [read $channel]]
close $channel
set periods [dict create]
set uncertainties [dict create]
set derate_lines {}
foreach line [split $sdc_text \n] {
    set line [regsub -all {\[get_[a-z_]+ \{?([^\]\}]*)\}?\]} $line {\1}]
    set command [lindex [split [string trim $line]] 0]
    if {$command ni {create_clock set_clock_uncertainty set_timing_derate}} {
        continue
    }
    if {[catch {llength $line}]} {
        stop "$written_sdc has a line that does not read as a list: $line"
    }
    set words [lassign $line command]
    switch $command {
        create_clock {
            if {![regexp {^create_clock -name (\S+) -period ([0-9.]+)} $line -> name period]} {
                stop "$written_sdc has a clock line not understood: $line"
            }
            dict set periods $name $period
        }
        set_clock_uncertainty {
            if {[regexp -- {-from|-to|-rise|-fall} $line]} {
                stop "$written_sdc has an uncertainty between clocks, which this summary does not lay out: $line"
            }
            set sides {setup hold}
            if {[lindex $words 0] in {-setup -hold}} {
                set sides [string range [lindex $words 0] 1 end]
                set words [lrange $words 1 end]
            }
            if {[llength $words] != 2 || ![string is double -strict [lindex $words 0]]} {
                stop "$written_sdc has an uncertainty line not understood: $line"
            }
            foreach name [lindex $words 1] {
                foreach side $sides {
                    dict set uncertainties $name $side [lindex $words 0]
                }
            }
        }
        set_timing_derate {
            set sides {}
            set delays {}
            set rest {}
            foreach word $words {
                switch -- $word {
                    -early { lappend sides early }
                    -late { lappend sides late }
                    -cell_delay { lappend delays cell }
                    -net_delay { lappend delays net }
                    -cell_check { lappend delays check }
                    default { lappend rest $word }
                }
            }
            if {![llength $sides]} { set sides {early late} }
            if {![llength $delays]} { set delays {cell net} }
            set scope [list "all cells and nets"]
            if {[llength $rest] == 2} {
                set scope [lmap object [lindex $rest 1] {lindex [split $object /] end}]
            } elseif {[llength $rest] != 1} {
                stop "$written_sdc has a derate line not understood: $line"
            }
            if {![string is double -strict [lindex $rest 0]]} {
                stop "$written_sdc has a derate line not understood: $line"
            }
            foreach side $sides {
                foreach object $scope {
                    lappend derate_lines [list $object [join $delays " and "] $side [format %.4g [lindex $rest 0]]]
                }
            }
        }
    }
}
if {![dict size $periods]} {
    stop "$written_sdc has no clock"
}
if {![llength $derate_lines]} {
    stop "$written_sdc has no derate, so the long-life set-up is not in force"
}
foreach name [dict keys $periods] {
    foreach side {setup hold} {
        if {![dict exists $uncertainties $name $side]} {
            stop "$written_sdc gives clock $name no $side uncertainty"
        }
    }
    puts "timing_summary: clock $name period [dict get $periods $name] ns, uncertainty setup\
          [dict get $uncertainties $name setup] ns, hold [dict get $uncertainties $name hold] ns"
}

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
    set parasitics_source $spef
} elseif {$routed} {
    if {![file readable $::env(TIMING_RC)]} {
        stop "$::env(TIMING_RC) is missing"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(TIMING_RC) -for_timing
    set parasitics "extracted, [lindex [split [file tail $::env(TIMING_RC)] .] 3] RC"
    set parasitics_source $::env(TIMING_RC)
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
    set parasitics_source "set_wire_rc on met2 to met4"
}
puts "timing_summary: parasitics $parasitics from $parasitics_source"

# Gather slack and violating endpoints
set result [list \
    "stage [expr {[info exists ::env(STAGE_NAME)] ? $::env(STAGE_NAME) : [file rootname [file tail $::env(STAGE_DB)]]}]" \
    "database $::env(STAGE_DB)" \
    "database_time [file mtime $::env(STAGE_DB)]" \
    "mode $mode" \
    "constraints $::env(TIMING_SDC)" \
    "library [regsub {^.*__} [file rootname [file tail $::env(TIMING_LIB)]] {}]" \
    "parasitics $parasitics" \
    "parasitics_source $parasitics_source" \
    "clocks $clocks" \
    "derates [llength $derate_lines]"]
set index 0
foreach derate $derate_lines {
    lappend result "derate_[incr index] [list {*}$derate]"
}
set index 0
foreach name [lsort [dict keys $periods]] {
    lappend result "clock_[incr index] [list $name {*}[lmap value [list [dict get $periods $name] \
        [dict get $uncertainties $name setup] [dict get $uncertainties $name hold]] {format %.3f $value}]]"
}
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    set count [sta::endpoint_violation_count $side]
    lappend result [format "%s_wns %.4f" $check $worst] [format "%s_tns %.4f" $check $total] "${check}_violations $count"
    puts [format "timing_summary: %s %s at %s: WNS %.3f ns, TNS %.3f ns, %d violating endpoints" $mode $check $corner $worst $total $count]

    # Take the worst paths of every group, one for each endpoint, then the worst of all
    set paths {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count $worst_path_count -endpoint_path_count 1 -sort_by_slack] {
        set launch [get_property $path_end startpoint_clock]
        set capture [get_property $path_end endpoint_clock]
        lappend paths [list [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
            [expr {$launch eq "" || $launch eq "NULL" ? "none" : [get_name $launch]}] \
            [expr {$capture eq "" || $capture eq "NULL" ? "none" : [get_name $capture]}]]
    }
    set paths [lrange [lsort -real -index 0 $paths] 0 [expr {$worst_path_count - 1}]]
    lappend result "${check}_paths [llength $paths]"
    set index 0
    foreach entry $paths {
        lappend result "${check}_path_[incr index] [list [format %.4f [lindex $entry 0]] {*}[lrange $entry 1 end]]"
        puts [format "timing_summary: %s path %d: %s to %s, slack %.3f ns" $check $index [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
    }
}
# Check slew, capacitance and fanout against the limits of the constraints and
# the libraries, clock paths under their own limit; keep the timer's report
# beside the result, and take its violators line by line, each section's count
# matching the timer's own count
set electrical_report "[file rootname $::env(RESULT)]_electrical.txt"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $electrical_report
set counts [dict create slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
set channel [open $electrical_report r]
set section ""
set listed [dict create slew {} capacitance {} fanout {}]
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string match {Pin *} $line] || [regexp {^-+$} $line]} {
        continue
    }
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} {
        set section $kind
    } elseif {$section ne "" && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin limit value slack]} {
        dict lappend listed $section [list $pin $limit $value $slack]
    } else {
        close $channel
        stop "$electrical_report has a line not understood: $line"
    }
}
close $channel
# The pin nearest its slew limit, over it or not
set least_report "[file rootname $::env(RESULT)]_least_slew.txt"
report_check_types -max_slew -digits 3 > $least_report
set channel [open $least_report r]
set least {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> pin limit value slack]} {
        lappend least [list $pin $limit $value $slack]
    }
}
close $channel
if {[llength $least] != 1} {
    stop "$least_report gives [llength $least] pins nearest the slew limit, not one"
}
lappend result "slew_least [lindex $least 0]"

foreach kind {slew capacitance fanout} {
    set entries [dict get $listed $kind]
    if {[llength $entries] != [dict get $counts $kind]} {
        stop "$electrical_report lists [llength $entries] $kind violations, the timer counts [dict get $counts $kind]"
    }
    lappend result "${kind}_violations [llength $entries]"
    set entries [lsort -real -index 3 $entries]
    lappend result "${kind}_listed [llength [lrange $entries 0 [expr {$worst_path_count - 1}]]]"
    set index 0
    foreach entry [lrange $entries 0 [expr {$worst_path_count - 1}]] {
        lappend result "${kind}_pin_[incr index] [list {*}$entry]"
    }
    puts [format "timing_summary: %s %s at %s: %d pins over the limit" $mode $kind $corner [llength $entries]]
}

file mkdir [file dirname $::env(RESULT)]
set channel [open $::env(RESULT) w]
puts $channel [join $result \n]
close $channel
puts "timing_summary: wrote $::env(RESULT)"
exit 0
