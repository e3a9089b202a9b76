# Placement buffer trace

# Limits of the causes
set fanout_limit [expr {[info exists ::env(FANOUT_LIMIT)] ? $::env(FANOUT_LIMIT) : 16}]
set span_limit [expr {[info exists ::env(SPAN_LIMIT)] ? $::env(SPAN_LIMIT) : 400.0}]
set top_nets 3

proc say {message} {
    puts "placement_buffer_trace: $message"
    flush stdout
}

proc stop {message} {
    say "FAIL, $message"
    exit 1
}

# Check the inputs
foreach name {TRACE_DB SYNTH_NETLIST PLACE_NETLIST INSTANCE_NAMES REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach name {TRACE_DB SYNTH_NETLIST PLACE_NETLIST INSTANCE_NAMES} {
    if {![file readable $::env($name)]} {
        stop "$::env($name) is missing"
    }
}
source flow/settings.tcl

# Read the router's names of added cells, by kind
set patterns [dict create]
set channel [open $::env(INSTANCE_NAMES) r]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[llength $line] != 2} {
        stop "$::env(INSTANCE_NAMES) does not parse: $line"
    }
    dict set patterns [lindex $line 0] "^(?:[lindex $line 1])\$"
}
close $channel
foreach kind {repair_buffer port_buffer} {
    if {![dict exists $patterns $kind]} {
        stop "$::env(INSTANCE_NAMES) names no kind $kind"
    }
}
set buffer_pattern [dict get $patterns repair_buffer]
set port_buffer_pattern [dict get $patterns port_buffer]

# Collect the names of one kind that a netlist declares
proc netlist_names {path pattern} {
    set names [dict create]
    set channel [open $path r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(\S+)\s+\\?(\S+)\s*\(} $line -> master name] && [regexp $pattern $name]} {
            dict set names $name $master
        }
    }
    close $channel
    return $names
}
set synthesized [netlist_names $::env(SYNTH_NETLIST) $buffer_pattern]
set placed [netlist_names $::env(PLACE_NETLIST) $buffer_pattern]
say "[dict size $placed] names of kind repair_buffer in $::env(PLACE_NETLIST), [dict size $synthesized] in $::env(SYNTH_NETLIST)"
if {![dict size $placed]} {
    stop "no name in $::env(PLACE_NETLIST) matches $buffer_pattern"
}

# Open the database and keep the placement buffers that survive in it
read_db $::env(TRACE_DB)
set block [ord::get_db_block]
set placement [dict create]
foreach name [dict keys $placed] {
    if {[dict exists $synthesized $name]} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        dict set placement $name $inst
    }
}
say "[dict size $placement] placement buffers of [dict size $placed] survive in $::env(TRACE_DB)"
if {![dict size $placement]} {
    stop "no placement buffer survives in $::env(TRACE_DB)"
}

proc is_placement {inst} {
    dict exists $::placement [$inst getName]
}

proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {($direction eq "output") == [$iterm isOutputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

# Walk a buffer back through placement buffers to the net of its root driver
set root_of [dict create]
proc root_net {inst} {
    set net [[lindex [signal_pins $inst input] 0] getNet]
    set path {}
    while {1} {
        if {[dict exists $::root_of [$net getName]]} {
            set net [dict get $::root_of [$net getName]]
            break
        }
        lappend path [$net getName]
        set driver [driver_pin $net]
        if {$driver eq "NULL" || ![is_placement [$driver getInst]]} {
            break
        }
        set net [[lindex [signal_pins [$driver getInst] input] 0] getNet]
    }
    foreach name $path {
        dict set ::root_of $name $net
    }
    return $net
}

# Name a unit by the first two levels of a hierarchical name; a generate
# block (g_) at the second level belongs to the first
proc name_unit {name} {
    set levels [lrange [split [clean $name] .] 0 end-1]
    if {[string match g_* [lindex $levels 1]]} {
        set levels [lrange $levels 0 0]
    }
    join [lrange $levels 0 1] .
}

proc clean {name} {
    string map {\\ {}} $name
}

proc is_register {inst} {
    expr {[$inst findITerm $::register_output] ne "NULL" || [$inst findITerm Q_N] ne "NULL"}
}

# Unit of a cell: its own name's, or for an unnamed cell the most common unit of
# the nearest named registers and SRAMs in its fan-in cone, else its fan-out cone
set unit_of [dict create]
proc cell_unit {inst} {
    set name [$inst getName]
    if {[dict exists $::unit_of $name]} {
        return [dict get $::unit_of $name]
    }
    set unit [name_unit $name]
    foreach direction {input output} {
        if {$unit ne ""} {
            break
        }
        set frontier [list $inst]
        set seen [dict create $name 1]
        for {set depth 0} {$depth < 40 && [llength $frontier] && $unit eq ""} {incr depth} {
            set found [dict create]
            set next {}
            foreach cell $frontier {
                foreach iterm [signal_pins $cell $direction] {
                    set neighbours [expr {$direction eq "input" ? [list [driver_pin [$iterm getNet]]] \
                        : [lmap pin [[$iterm getNet] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]}]
                    foreach pin $neighbours {
                        if {$pin eq "NULL"} {
                            continue
                        }
                        set other [$pin getInst]
                        set other_name [$other getName]
                        if {[dict exists $seen $other_name]} {
                            continue
                        }
                        dict set seen $other_name 1
                        if {([is_register $other] || [[$other getMaster] isBlock]) && [name_unit $other_name] ne ""} {
                            dict incr found [name_unit $other_name]
                        } elseif {![is_register $other] && [llength $next] < 5000} {
                            lappend next $other
                        }
                    }
                }
            }
            if {[dict size $found]} {
                set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $found] 0]
            }
            set frontier $next
        }
    }
    if {$unit eq ""} {
        set unit top
    }
    dict set ::unit_of $name $unit
    return $unit
}

# Centre of a pin or port in um
proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc bterm_xy {bterm} {
    set box [$bterm getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc routed_length {net} {
    set wire [$net getWire]
    expr {$wire eq "NULL" ? 0.0 : [ord::dbu_to_microns [$wire getLength]]}
}

# Group the buffers by the net of their root driver
set trees [dict create]
set progress 0
dict for {name inst} $placement {
    dict lappend trees [[root_net $inst] getName] $name
    if {[incr progress] % 2000 == 0} {
        say "found the roots of $progress of [dict size $placement] placement buffers"
    }
}
say "[dict size $trees] root nets"

# Describe each tree: root driver, real loads, routed wire and span
set records {}
set progress 0
dict for {net_name buffers} $trees {
    set net [$block findNet $net_name]
    set driver [driver_pin $net]
    set port [input_port $net]
    set points {}
    if {$driver ne "NULL" && [regexp $port_buffer_pattern [[$driver getInst] getName]]} {
        set port [input_port [[lindex [signal_pins [$driver getInst] input] 0] getNet]]
    }
    if {$port ne "NULL"} {
        set driver_kind port
        set driver_name [$port getName]
        set unit port
        lappend points [bterm_xy $port]
    } elseif {$driver eq "NULL"} {
        stop "root net $net_name has no driver"
    } else {
        set cell [$driver getInst]
        set driver_name [clean [$cell getName]]
        set unit [cell_unit $cell]
        if {[[$cell getMaster] isBlock]} {
            set driver_kind SRAM
        } elseif {[[$driver getMTerm] getName] in [list $register_output Q_N]} {
            set driver_kind register
        } else {
            set driver_kind logic
        }
        lappend points [iterm_xy $driver]
    }

    # Follow the tree forward through placement buffers to the real loads
    set length 0.0
    set loads 0
    set sram_loads 0
    set port_loads 0
    set waiting [list $net]
    while {[llength $waiting]} {
        set current [lindex $waiting end]
        set waiting [lrange $waiting 0 end-1]
        set length [expr {$length + [routed_length $current]}]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set load [$iterm getInst]
            if {[is_placement $load]} {
                lappend waiting [[lindex [signal_pins $load output] 0] getNet]
                continue
            }
            incr loads
            lappend points [iterm_xy $iterm]
            if {[[$load getMaster] isBlock]} {
                incr sram_loads
            } elseif {[regexp $port_buffer_pattern [$load getName]] && [llength [signal_pins $load output]] \
                && [llength [[[lindex [signal_pins $load output] 0] getNet] getBTerms]]} {
                incr port_loads
            }
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} {
                incr loads
                incr port_loads
                lappend points [bterm_xy $bterm]
            }
        }
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

    # Take the first cause that applies
    if {$driver_kind eq "port" && $driver_name eq $scan_enable_port} {
        set cause "scan enable"
    } elseif {$loads >= $fanout_limit} {
        set cause "high fan-out"
    } elseif {$span < $span_limit} {
        set cause "short, low fan-out"
    } elseif {$sram_loads || $driver_kind eq "SRAM"} {
        set cause "long, to or from SRAM"
    } elseif {$port_loads || $driver_kind eq "port"} {
        set cause "long, to or from port"
    } else {
        set cause "long, between logic"
    }
    lappend records [dict create net $net_name cause $cause driver $driver_name driver_kind $driver_kind unit $unit \
        buffers [llength $buffers] loads $loads length $length span $span]
    if {[incr progress] % 500 == 0} {
        say "described $progress of [dict size $trees] root nets"
    }
}

# Add up each cause, driver kind and unit
set causes {"scan enable" "high fan-out" "long, to or from SRAM" "long, to or from port" "long, between logic" \
    "short, low fan-out"}
set driver_kinds {register SRAM port logic}
set by_cause [dict create]
set by_unit [dict create]
proc add {dictionary key field {amount 1}} {
    upvar $dictionary table
    if {![dict exists $table $key $field]} {
        dict set table $key $field 0
    }
    dict set table $key $field [expr {[dict get $table $key $field] + $amount}]
}
foreach record $records {
    set cause [dict get $record cause]
    foreach field {buffers loads length span} {
        add by_cause $cause $field [dict get $record $field]
    }
    add by_cause $cause nets
    add by_cause $cause [dict get $record driver_kind] [dict get $record buffers]
    foreach field {loads span} {
        if {![dict exists $by_cause $cause most_$field] || [dict get $record $field] > [dict get $by_cause $cause most_$field]} {
            dict set by_cause $cause most_$field [dict get $record $field]
        }
    }
    add by_unit [dict get $record unit] buffers [dict get $record buffers]
    add by_unit [dict get $record unit] nets
    add by_unit [dict get $record unit] $cause [dict get $record buffers]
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

proc count {value} {
    regsub -all {(\d)(?=(\d{3})+$)} $value {\1,} value
    return $value
}

# Table by cause
set cause_rows {}
set total [dict create buffers 0 nets 0 loads 0 length 0.0 span 0.0 most_loads 0 most_span 0.0]
foreach cause $causes {
    if {![dict exists $by_cause $cause]} {
        lappend cause_rows [list $cause 0 0 - - - - - {*}[lmap kind $driver_kinds {expr 0}]]
        continue
    }
    set values [dict get $by_cause $cause]
    set nets [dict get $values nets]
    lappend cause_rows [list $cause [count [dict get $values buffers]] [count $nets] \
        [format %.1f [expr {[dict get $values loads] / double($nets)}]] [dict get $values most_loads] \
        [count [format %.0f [dict get $values length]]] [format %.0f [expr {[dict get $values span] / $nets}]] \
        [format %.0f [dict get $values most_span]] \
        {*}[lmap kind $driver_kinds {count [expr {[dict exists $values $kind] ? [dict get $values $kind] : 0}]}]]
    foreach field {buffers nets loads length span} {
        dict set total $field [expr {[dict get $total $field] + [dict get $values $field]}]
    }
    foreach field {loads span} {
        dict set total most_$field [expr {max([dict get $total most_$field], [dict get $values most_$field])}]
    }
    foreach kind $driver_kinds {
        if {[dict exists $values $kind]} {
            dict incr total $kind [dict get $values $kind]
        }
    }
}
lappend cause_rows [list "all" [count [dict get $total buffers]] [count [dict get $total nets]] \
    [format %.1f [expr {[dict get $total loads] / double([dict get $total nets])}]] [dict get $total most_loads] \
    [count [format %.0f [dict get $total length]]] [format %.0f [expr {[dict get $total span] / [dict get $total nets]}]] \
    [format %.0f [dict get $total most_span]] \
    {*}[lmap kind $driver_kinds {count [expr {[dict exists $total $kind] ? [dict get $total $kind] : 0}]}]]
set cause_header [list Cause Buffers {Root nets} {Fan-out mean} {Fan-out max} {Tree wire (um)} {Span mean (um)} \
    {Span max (um)} {By register} {By SRAM} {By port} {By logic}]

# Root nets with the most buffers in each cause
set top_rows {}
foreach cause $causes {
    set members [lmap record $records {expr {[dict get $record cause] eq $cause ? $record : [continue]}}]
    set members [lsort -decreasing -command {apply {{left right} {
        expr {[dict get $left buffers] - [dict get $right buffers]}
    }}} $members]
    foreach record [lrange $members 0 [expr {$top_nets - 1}]] {
        lappend top_rows [list $cause [dict get $record driver] [dict get $record driver_kind] [dict get $record unit] \
            [dict get $record buffers] [dict get $record loads] [format %.0f [dict get $record length]] \
            [format %.0f [dict get $record span]]]
    }
}
set top_header {Cause Driver Kind Unit Buffers Fan-out {Tree wire (um)} {Span (um)}}

# Table by unit, most buffers first
set unit_rows {}
foreach unit [lsort -decreasing -command {apply {{left right} {
    expr {[dict get $::by_unit $left buffers] - [dict get $::by_unit $right buffers]}
}}} [dict keys $by_unit]] {
    set values [dict get $by_unit $unit]
    lappend unit_rows [list $unit [count [dict get $values buffers]] [count [dict get $values nets]] \
        {*}[lmap cause $causes {count [expr {[dict exists $values $cause] ? [dict get $values $cause] : 0}]}]]
}
set unit_header [list Unit Buffers {Root nets} {*}$causes]

# Write the report
set title "Placement buffer trace of $::env(TRACE_DB)"
set text [list $title [string repeat = [string length $title]] ""]
lappend text [paragraph "Generated by ``scripts/placement_buffer_trace.tcl``. Placement buffers are the cells\
    whose names match the router's repair buffer pattern ($buffer_pattern) in ``$::env(PLACE_NETLIST)`` and not\
    in ``$::env(SYNTH_NETLIST)``, [count [dict size $placed]] in all, of which [count [dict size $placement]] survive\
    in the database. Each is followed back through other placement buffers to its root driver, the first cell that is\
    not one (an input port's buffer counts as its port), and every buffer below one root net forms a tree,\
    [count [dict size $trees]] trees in all. A tree's fan-out counts the pins that it reaches past the placement\
    buffers, its wire is the routed length of its nets, and its span the half perimeter of the box around its\
    driver and loads."] ""
lappend text [paragraph "A tree takes the first cause that applies: a root on the scan enable port\
    ($scan_enable_port), a fan-out of at least $fanout_limit, a span under [format %.0f $span_limit] um (short,\
    low fan-out), a driver or load on an SRAM pin, a driver or load on a port, or none of these (long, between\
    logic). The By columns count the buffers by the kind of root driver. A driver's unit is the first two\
    levels of its hierarchical name; an unnamed cell takes the most common unit among the nearest named\
    registers and SRAMs in its fan-in cone, or in its fan-out cone where the fan-in holds none."] ""
lappend text "By cause" "--------" ""
lappend text [simple_table $cause_header $cause_rows] ""
lappend text "Root nets with the most buffers" "-------------------------------" ""
lappend text [simple_table $top_header $top_rows] ""
lappend text "By unit of the root driver" "--------------------------" ""
lappend text [simple_table $unit_header $unit_rows] ""
file mkdir [file dirname $::env(REPORT)]
set channel [open $::env(REPORT) w]
puts $channel [join $text \n]
close $channel

# Keep one line per tree for later tables
set channel [open [file rootname $::env(REPORT)].trees.txt w]
foreach record $records {
    puts $channel [list [dict get $record net] [dict get $record cause] [dict get $record driver] \
        [dict get $record driver_kind] [dict get $record unit] [dict get $record buffers] [dict get $record loads] \
        [format %.1f [dict get $record length]] [format %.1f [dict get $record span]]]
}
close $channel
foreach row $cause_rows {
    say [format "%-24s buffers %-7s root nets %s" [lindex $row 0] [lindex $row 1] [lindex $row 2]]
}
say "wrote $::env(REPORT)"
exit 0
