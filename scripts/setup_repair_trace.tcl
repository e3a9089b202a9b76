# Setup repair trace on global routes

# Phase and limits
set phase $::env(TRACE_PHASE)
set trace_dir $::env(TRACE_DIR)
set detour_limit [expr {[info exists ::env(DETOUR_LIMIT)] ? $::env(DETOUR_LIMIT) : 2.0}]
set centre_macros {u_metric_ram*}
set group_rows 12
set endpoint_fields {endpoint start start_kind start_unit end_kind end_unit slack skew placed_slack placed_skew length distance centre}

proc say {message} {
    puts "setup_repair_trace: $message"
    flush stdout
}

proc stop {message} {
    say "FAIL, $message"
    exit 1
}

# Check the inputs
foreach name {FLOW_DIR SETUP_DIR TRACE_DIR TRACE_PHASE REPORT INSTANCE_NAMES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
if {$phase ni {routes buffers}} {
    stop "TRACE_PHASE is $phase, not routes or buffers"
}
set repair_db [file join $::env(FLOW_DIR) repair repair.odb]
set route_db [file join $::env(FLOW_DIR) global_route global_route.odb]
set endpoint_list [file join $trace_dir endpoints.txt]
set instance_list [file join $trace_dir instances.txt]
set figure_list [file join $trace_dir figures.txt]
set inputs [list flow/settings.tcl flow/setup.tcl flow/clock_network.tcl [file join $::env(SETUP_DIR) long_life.tcl] $::env(SDC) \
    $::env(INSTANCE_NAMES)]
lappend inputs [expr {$phase eq "routes" ? $repair_db : $route_db}]
if {$phase eq "buffers"} {
    lappend inputs $endpoint_list $instance_list $figure_list
}
foreach path $inputs {
    if {![file readable $path]} {
        stop "$path is missing"
    }
}
file mkdir $trace_dir

# Read the router's names, one kind a line with its regular expression, and
# take the setup buffers' pattern
set router_names [dict create]
set channel [open $::env(INSTANCE_NAMES) r]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    if {[string trim $line] eq "" || [string match "#*" $line]} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] != 2 || ![regexp {^[a-z_]+$} [lindex $words 0]]
        || [dict exists $router_names [lindex $words 0]] || [catch {regexp -- [lindex $words 1] ""}]} {
        close $channel
        stop "$::env(INSTANCE_NAMES) line $number does not parse: $line"
    }
    dict set router_names {*}$words
}
close $channel
if {![dict exists $router_names repair_buffer]} {
    stop "$::env(INSTANCE_NAMES) names no repair_buffer"
}
set buffer_pattern "^(?:[dict get $router_names repair_buffer])\$"
set buffer_label [regsub {\[0-9\]\+$} [dict get $router_names repair_buffer] {}]

# Read a list written by the routes phase: one Tcl list of count words a line
proc read_lines {path count} {
    set channel [open $path r]
    set lines {}
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[catch {llength $line} length] || $length != $count} {
            close $channel
            stop "$path line $number does not parse: $line"
        }
        lappend lines $line
    }
    close $channel
    return $lines
}

# Read the lists before the slow database, so that a bad line stops at once
if {$phase eq "buffers"} {
    set endpoints [dict create]
    foreach line [read_lines $endpoint_list [llength $endpoint_fields]] {
        set record [dict create]
        foreach key $endpoint_fields value $line {
            dict set record $key $value
        }
        foreach key {slack skew placed_slack placed_skew length distance centre} {
            if {![string is double -strict [dict get $record $key]]} {
                stop "$endpoint_list: $key of [dict get $record endpoint] is not a number: [dict get $record $key]"
            }
        }
        dict set endpoints [dict get $record endpoint] $record
    }
    set repair_instances [dict create]
    foreach line [read_lines $instance_list 1] {
        dict set repair_instances [lindex $line 0] 1
    }
    set figures [dict create]
    foreach line [read_lines $figure_list 2] {
        dict set figures {*}$line
    }
    say "read [dict size $endpoints] endpoints and [dict size $repair_instances] repair stage cells from $trace_dir"
}

# Load the flow's set-up and the stage
set timing_corners {slow fast}
source flow/setup.tcl
source flow/clock_network.tcl
set ::clock_tree_built 1
set stage_db [expr {$phase eq "routes" ? $repair_db : $route_db}]
say "phase $phase on $stage_db"
open_stage $stage_db
set block [ord::get_db_block]
set margin $setup_margin

# Centre box: the core between the upper and lower metric banks
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $centre_macros [$inst getName]]} {
        lappend banks [$inst getBBox]
    }
}
if {[llength $banks] != 4} {
    stop "[llength $banks] macros match $centre_macros, not 4"
}
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set centre_box [list [tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]] \
    [tcl::mathfunc::max {*}[lmap box $banks {expr {[$box yMax] < $middle ? [$box yMax] : [continue]}}]] \
    [tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]] \
    [tcl::mathfunc::min {*}[lmap box $banks {expr {[$box yMin] > $middle ? [$box yMin] : [continue]}}]]]
set centre_box [lmap value $centre_box {ord::dbu_to_microns $value}]
lassign $centre_box centre_left centre_bottom centre_right centre_top
set centre_area [expr {($centre_right - $centre_left) * ($centre_top - $centre_bottom) / 1e6}]

# Kind and unit of a path's start or end: port, SRAM or register, and its
# instance's first two levels with indices folded
proc pin_place {pin} {
    if {[get_property $pin is_port]} {
        return [list port port ""]
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set levels [lrange [split [regsub -all {\[[0-9]+\]} $name {[*]}] .] 0 end-1]
    set unit [expr {[llength $levels] ? [join [lrange $levels 0 1] .] : "top"}]
    set inst [$::block findInst $name]
    set kind [expr {[[$inst getMaster] isBlock] ? "SRAM" : "register"}]
    return [list $kind $unit $cell]
}

# Clock arrival at the pin of a cell that clocks the given data pin, late edge,
# source edge taken off
proc clock_arrival {cell data_pin period} {
    set port ""
    regexp {^[a-z]+([01])} [get_property $data_pin lib_pin_name] -> port
    foreach pin [get_pins -of_objects $cell] {
        if {![get_property $pin is_register_clock]} {
            continue
        }
        set name [get_property $pin lib_pin_name]
        if {[regexp {^clk[01]$} $name] && $name ne "clk$port"} {
            continue
        }
        if {$name eq "CLK_N"} {
            return [expr {[get_property $pin arrival_max_fall] - $period / 2.0}]
        }
        return [get_property $pin arrival_max_rise]
    }
    return ""
}

# Centre of a pin in um
proc pin_xy {pin} {
    if {[get_property $pin is_port]} {
        set box [[$::block findBTerm [get_full_name $pin]] getBBox]
        return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
        set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Clock skew of a path: capture arrival less launch arrival, ports left at zero
proc path_skew {path_end period} {
    set start_pin [get_property $path_end startpoint]
    set end_pin [get_property $path_end endpoint]
    lassign [pin_place $start_pin] start_kind - start_cell
    lassign [pin_place $end_pin] end_kind - end_cell
    if {$start_kind eq "port" || $end_kind eq "port"} {
        return 0.0
    }
    set launch [clock_arrival $start_cell $start_pin $period]
    set capture [clock_arrival $end_cell $end_pin $period]
    if {$launch eq "" || $capture eq ""} {
        stop "no clock arrival at the start or end of [get_full_name $end_pin]"
    }
    expr {$capture - $launch}
}

if {$phase eq "routes"} {
    set period [get_property [get_clocks $core_clock_port] period]

    # List the repair stage's cells
    set channel [open $instance_list w]
    foreach inst [$block getInsts] {
        puts $channel [list [$inst getName]]
    }
    close $channel
    say [format "centre box %.0f to %.0f um by %.0f to %.0f um, %.2f mm2" \
        $centre_left $centre_right $centre_bottom $centre_top $centre_area]

    # Route as the global route stage does, and estimate the wires from the routes
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set upper_nets {}
    foreach port [list $core_clock_port $fabric_clock_port] {
        lappend upper_nets {*}[lmap net [dict get [clock_network $port] upper_nets] {$net getName}]
    }
    router_step keep_layers $upper_nets $clock_layers
    dict for {layer share} $routing_adjustment {
        set_global_routing_layer_adjustment $layer $share
    }
    global_route -congestion_report_file [file join $trace_dir congestion.rpt] -allow_congestion
    estimate_parasitics -global_routing

    # Record every endpoint under the margin at the slow corner
    set records {}
    set count 0
    set total 0.0
    set worst 1e9
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 \
        -endpoint_path_count 1 -corner slow] {
        set end_pin [get_property $path_end endpoint]
        set start_pin [get_property $path_end startpoint]
        set endpoint [get_full_name $end_pin]
        set slack [get_property $path_end slack]
        lassign [pin_place $start_pin] start_kind start_unit start_cell
        lassign [pin_place $end_pin] end_kind end_unit end_cell

        set skew [path_skew $path_end $period]

        # Wire along the path, against the distance from start to end
        set length 0.0
        set centre 0
        set previous ""
        foreach point [get_property $path_end points] {
            lassign [pin_xy [get_property $point pin]] x y
            if {$previous ne ""} {
                lassign $previous last_x last_y
                set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
            } else {
                set first [list $x $y]
            }
            if {$x >= $centre_left && $x <= $centre_right && $y >= $centre_bottom && $y <= $centre_top} {
                set centre 1
            }
            set previous [list $x $y]
        }
        set distance [expr {abs($x - [lindex $first 0]) + abs($y - [lindex $first 1])}]
        lappend records [list $endpoint [get_full_name $start_pin] $start_kind $start_unit $end_kind $end_unit \
            [format %.4f $slack] [format %.4f $skew] [format %.1f $length] [format %.1f $distance] $centre]
        incr count
        set total [expr {$total + min($slack - $margin, 0.0)}]
        set worst [expr {min($worst, $slack)}]
    }

    # Time the same endpoints on placement estimates, as the repair stage saw them
    estimate_parasitics -placement
    set channel [open $endpoint_list w]
    foreach record $records {
        set end_pin [get_pins -quiet [lindex $record 0]]
        if {![llength $end_pin]} {
            set end_pin [get_ports [lindex $record 0]]
        }
        set path_end [lindex [find_timing_paths -to $end_pin -path_delay max -group_path_count 1 -sort_by_slack -corner slow] 0]
        if {$path_end eq ""} {
            stop "no path to [lindex $record 0] on placement estimates"
        }
        set placed [list [format %.4f [get_property $path_end slack]] [format %.4f [path_skew $path_end $period]]]
        puts $channel [list {*}[lrange $record 0 7] {*}$placed {*}[lrange $record 8 end]]
    }
    close $channel
    if {!$count} {
        set worst $margin
    }

    # Keep the figures for the table
    set channel [open $figure_list w]
    puts $channel [list period $period]
    puts $channel [list centre_box [format "%.0f %.0f %.0f %.0f" {*}$centre_box]]
    puts $channel [list centre_area [format %.2f $centre_area]]
    puts $channel [list endpoints $count]
    puts $channel [list worst [format %.3f $worst]]
    puts $channel [list shortfall [format %.1f $total]]
    close $channel
    say [format "%d endpoints under the %.2f ns margin on global routes, worst slack %.3f ns, %.1f ns short in all" \
        $count $margin $worst $total]
    say "wrote $endpoint_list"
    exit 0
}

# Phase buffers: the cells that the global route stage added, by name and master
estimate_parasitics -global_routing
set added [dict create]
set buffers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $repair_instances $name]} {
        continue
    }
    set prefix [regsub {[0-9]+$} $name {}]
    if {$prefix eq $name || [string first . $name] >= 0} {
        set prefix "other"
    }
    dict incr added [list $prefix [[$inst getMaster] getName]]
    if {[regexp $buffer_pattern $name]} {
        lappend buffers $inst
    }
}
say "[dict size $added] kinds of added cells, [llength $buffers] setup buffers ($buffer_label)"

# Cause of an endpoint under the margin, first that applies
proc cause {record} {
    set slack [dict get $record slack]
    set skew [dict get $record skew]
    set length [dict get $record length]
    set distance [dict get $record distance]
    if {"SRAM" in [list [dict get $record start_kind] [dict get $record end_kind]]} {
        return "SRAM path"
    }
    if {"port" in [list [dict get $record start_kind] [dict get $record end_kind]]} {
        return "port path"
    }
    if {[dict get $record placed_skew] - $skew >= $::margin - $slack} {
        return "clock skew on routes"
    }
    if {[dict get $record centre] && $length >= $::detour_limit * max($distance, 1.0)} {
        return "detour through the centre"
    }
    return "other wire or logic"
}

# Call each setup buffer by the worst path through the net that it was put on
set called [dict create]
set progress 0
foreach inst $buffers {
    set input ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        }
    }
    set net [$input getNet]
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        set pin [get_pins [$driver getName]]
    } else {
        set pin [get_ports [[lindex [$net getBTerms] 0] getName]]
    }
    set path_end [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1 -sort_by_slack -corner slow] 0]
    set endpoint [expr {$path_end ne "" ? [get_full_name [get_property $path_end endpoint]] : ""}]
    dict set called [$inst getName] $endpoint
    if {[incr progress] % 500 == 0} {
        say "traced $progress of [llength $buffers] setup buffers"
    }
}

# Sort endpoints and buffers by cause and by start and end
set causes {"SRAM path" "port path" "clock skew on routes" "detour through the centre" "other wire or logic"}
set by_cause [dict create]
set by_group [dict create]
proc add {dictionary key field {amount 1}} {
    upvar $dictionary table
    if {![dict exists $table $key $field]} {
        dict set table $key $field 0
    }
    dict set table $key $field [expr {[dict get $table $key $field] + $amount}]
}
dict for {endpoint record} $endpoints {
    set reason [cause $record]
    dict set endpoints $endpoint cause $reason
    set group [list "[dict get $record start_kind] [dict get $record start_unit]" \
        "[dict get $record end_kind] [dict get $record end_unit]"]
    dict set endpoints $endpoint group $group
    foreach {table key} [list by_cause $reason by_group $group] {
        add $table $key endpoints
        add $table $key shortfall [expr {min([dict get $record slack] - $margin, 0.0)}]
        add $table $key early [expr {[dict get $record skew] < 0}]
        add $table $key centre [dict get $record centre]
        add $table $key detoured [expr {[dict get $record length] >= $detour_limit * max([dict get $record distance], 1.0)}]
        add $table $key routes_only [expr {[dict get $record placed_slack] >= $margin}]
        set clock_loss [expr {[dict get $record placed_skew] - [dict get $record skew]}]
        add $table $key clock_loss $clock_loss
        add $table $key wire_loss [expr {[dict get $record placed_slack] - [dict get $record slack] - $clock_loss}]
        add $table $key buffers 0
        if {![dict exists [set $table] $key worst] || [dict get $record slack] < [dict get [set $table] $key worst]} {
            dict set $table $key worst [dict get $record slack]
        }
    }
}
set unlisted 0
dict for {buffer endpoint} $called {
    if {[dict exists $endpoints $endpoint]} {
        add by_cause [dict get $endpoints $endpoint cause] buffers
        add by_group [dict get $endpoints $endpoint group] buffers
    } else {
        incr unlisted
    }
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

proc figure_row {values} {
    set count [dict get $values endpoints]
    list $count [format %.3f [dict get $values worst]] [format %.1f [dict get $values shortfall]] \
        [dict get $values routes_only] [format %.3f [expr {[dict get $values clock_loss] / $count}]] \
        [format %.3f [expr {[dict get $values wire_loss] / $count}]] [dict get $values early] \
        [dict get $values centre] [dict get $values detoured] [dict get $values buffers]
}
set figure_header {Endpoints {Worst slack} {Short (ns)} {Routes only} {Clock loss} {Wire loss} {Early capture} Centre Detour Buffers}

# Table by cause, in order
set cause_rows {}
foreach reason $causes {
    if {[dict exists $by_cause $reason]} {
        lappend cause_rows [list $reason {*}[figure_row [dict get $by_cause $reason]]]
    } else {
        lappend cause_rows [list $reason 0 - 0.0 0 - - 0 0 0 0]
    }
}
lappend cause_rows [list "endpoint met the margin" - - - - - - - - - $unlisted]

# Table by start and end, most buffers first, then most endpoints
set groups [lsort -decreasing -command {apply {{left right} {
    set left_key [list [dict get $::by_group $left buffers] [dict get $::by_group $left endpoints]]
    set right_key [list [dict get $::by_group $right buffers] [dict get $::by_group $right endpoints]]
    foreach a $left_key b $right_key {
        if {$a != $b} {
            return [expr {$a < $b ? -1 : 1}]
        }
    }
    return 0
}}} [dict keys $by_group]]
set group_table {}
foreach group [lrange $groups 0 [expr {$group_rows - 1}]] {
    lappend group_table [list {*}$group {*}[figure_row [dict get $by_group $group]]]
}
if {[llength $groups] > $group_rows} {
    set rest [dict create endpoints 0 worst 1e9 shortfall 0.0 routes_only 0 clock_loss 0.0 wire_loss 0.0 early 0 centre 0 \
        detoured 0 buffers 0]
    foreach group [lrange $groups $group_rows end] {
        dict for {key value} [dict get $by_group $group] {
            if {$key eq "worst"} {
                dict set rest worst [expr {min([dict get $rest worst], $value)}]
            } else {
                dict set rest $key [expr {[dict get $rest $key] + $value}]
            }
        }
    }
    lappend group_table [list "[expr {[llength $groups] - $group_rows}] other pairs" "" {*}[figure_row $rest]]
}

# Added cells, most first
set added_rows [lsort -index 2 -integer -decreasing [lmap {key count} $added {list {*}$key $count}]]

# Write the report
set title "Setup repair trace of $::env(FLOW_DIR)"
set text [list $title [string repeat = [string length $title]] ""]
lappend text [paragraph "Generated by ``scripts/setup_repair_trace.tcl`` from ``$repair_db`` and ``$route_db``.\
    The repair stage's database was routed as the global route stage routes it, and its wires estimated from\
    the routes, before any repair. [dict get $figures endpoints] endpoints were then under the setup margin of\
    [format %.2f $margin] ns at the slow corner, the worst at [dict get $figures worst] ns, short of the margin\
    by [dict get $figures shortfall] ns in all. The global route stage added [llength $buffers] setup buffers\
    (named $buffer_label), and each is called by the worst path through the net that it drives from."] ""
lappend text [paragraph "Each endpoint takes the first cause that applies: a start or end on an SRAM, a start\
    or end on a port, a skew that fell from placement estimates to global routes by more than the path misses\
    the margin, a path through the centre box (the core between the metric banks, [dict get $figures centre_box] um,\
    [dict get $figures centre_area] mm2) whose pins are [format %.1f $detour_limit] times as far apart along the\
    path as from start to end, or none of these. Routes only counts the endpoints that met the margin on\
    placement estimates, Clock loss and Wire loss the mean slack lost from placement estimates to global routes\
    through the skew and through the rest (in ns), Early capture those whose capture clock arrives first, Centre those with a pin in the\
    centre box, and Detour those over the detour ratio anywhere."] ""
lappend text "By cause" "--------" ""
lappend text [simple_table [list Cause {*}$figure_header] $cause_rows] ""
lappend text "By start and end" "----------------" ""
lappend text [simple_table [list Start End {*}$figure_header] $group_table] ""
lappend text "Cells added on global routes" "----------------------------" ""
lappend text [simple_table {Name Master Cells} $added_rows] ""
file mkdir [file dirname $::env(REPORT)]
set channel [open $::env(REPORT) w]
puts $channel [join $text \n]
close $channel
foreach row $cause_rows {
    say [format "%-28s endpoints %-5s buffers %s" [lindex $row 0] [lindex $row 1] [lindex $row end]]
}
say "wrote $::env(REPORT)"
exit 0
