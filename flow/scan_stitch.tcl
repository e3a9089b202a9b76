# Scan stitch by location

set block [ord::get_db_block]

# Sort the scan flops by clock
set flops(core) {}
set flops(fabric) {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set falling 0
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
        set falling 1
    }
    lassign [clock_source [$clock_pin getNet]] port gate
    set group [expr {$gate eq "" ? $port : $gate}]
    if {$port eq $core_clock_port} {
        lappend flops(core) [list $inst $falling $group]
    } elseif {$port eq $fabric_clock_port} {
        lappend flops(fabric) [list $inst $falling $group]
    } else {
        stop_flow "scan flop [$inst getName] has no clock from a port"
    }
}

# Order flops along rows of bands, turning at each end
set band [ord::microns_to_dbu 50.0]
proc path_key {entry} {
    lassign [centre [lindex $entry 0]] x y
    set row [expr {$y / $::band}]
    list $row [expr {$row % 2 ? -$x : $x}]
}
proc by_path {a b} {
    lassign [path_key $a] row_a along_a
    lassign [path_key $b] row_b along_b
    if {$row_a != $row_b} {
        return [expr {$row_a < $row_b ? -1 : 1}]
    }
    expr {$along_a < $along_b ? -1 : ($along_a > $along_b)}
}

# Gather the flops behind each clock gate, or behind the port where ungated,
# keeping their order by place, and take the groups in order of their mean
# place. Neighbours behind different gates see different clock arrivals, and
# each such link needs hold buffers on its shift path
proc by_gate {ordered} {
    set groups [dict create]
    set places [dict create]
    set place 0
    foreach entry $ordered {
        dict lappend groups [lindex $entry 2] $entry
        dict incr places [lindex $entry 2] [incr place]
    }
    set means [lmap {group members} $groups {list $group [expr {double([dict get $places $group]) / [llength $members]}]}]
    concat {*}[lmap mean [lsort -real -index 1 $means] {dict get $groups [lindex $mean 0]}]
}

# Put falling-edge flops first, and end on a flop that is no synchronizer's first stage
proc chain_order {members} {
    set falling [lmap entry $members {expr {[lindex $entry 1] ? $entry : [continue]}}]
    set rising [lmap entry $members {expr {[lindex $entry 1] ? [continue] : $entry}}]
    set order [concat $falling $rising]
    set last [llength $order]
    while {[incr last -1] >= 0 && [string match $::synchronizer_pattern [[lindex $order $last 0] getName]]} {}
    if {$last < 0} {
        stop_flow "a scan chain can only end on a synchronizer's first stage"
    }
    concat [lreplace $order $last $last] [list [lindex $order $last]]
}

# Cut flops into count chains of near-equal length
proc cut_chains {ordered count} {
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * [llength $ordered] / $count}]
        set last [expr {($chain + 1) * [llength $ordered] / $count - 1}]
        lappend chains [chain_order [lrange $ordered $first $last]]
    }
    return $chains
}

proc group_changes {chains} {
    set changes 0
    foreach order $chains {
        foreach previous [lrange $order 0 end-1] entry [lrange $order 1 end] {
            incr changes [expr {[lindex $previous 2] ne [lindex $entry 2]}]
        }
    }
    return $changes
}

# Cut the core flops into balanced chains, and give the fabric flops the last one
set by_place(core) [lsort -command by_path $flops(core)]
set by_place(fabric) [lsort -command by_path $flops(fabric)]
set chain 0
foreach order [cut_chains [by_gate $by_place(core)] $core_chains] {
    set orders($chain) $order
    incr chain
}
set orders($fabric_chain) [lindex [cut_chains [by_gate $by_place(fabric)] 1] 0]

# Count the links that change clock group, against the same cut by place alone
foreach clock {core fabric} {
    set groups [llength [lsort -unique [lmap entry $flops($clock) {lindex $entry 2}]]]
    puts [format "scan stitch: %s flops %d, clock groups %d" $clock [llength $flops($clock)] $groups]
}
set changes_by_place [expr {[group_changes [cut_chains $by_place(core) $core_chains]] \
    + [group_changes [cut_chains $by_place(fabric) 1]]}]
set changes_by_gate [group_changes [lmap chain [array names orders] {set orders($chain)}]]
puts "scan stitch: $changes_by_gate links change clock group, against $changes_by_place in the order by place alone"

# Stitch each chain and list it
set report {}
foreach chain [lsort -integer [array names orders]] {
    set order [lmap entry $orders($chain) {lindex $entry 0}]
    set falling [lmap entry $orders($chain) {expr {[lindex $entry 1] ? $entry : [continue]}}]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous [$output getNet]
        lappend report "$chain [$inst getName]"
    }

    # Take the scan output off its tie and onto the last flop
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            if {![$iterm isOutputSignal]} {
                continue
            }
            if {![regexp {__(conb|buf)_} [[$driver getMaster] getName]]} {
                stop_flow "scan_out\[$chain\] is driven by [$driver getName], not a tie"
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $tied
    }

    # Gate the chain's end with the scan enable, so that scan_out stays low in functional mode
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate_cell] "scan_out_gate_$chain"]
    set last [lindex $order end]
    set box [$last getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$block findBTerm $scan_enable_port] getNet]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm X] connect $gated
    $scan_out connect $gated
    puts [format "scan chain %d: %5d flops, %d on the falling edge" $chain [llength $order] [llength $falling]]
}

# Join the new gates to the supplies
global_connect

# Drop tie cells that drive nothing now
foreach inst [$block getInsts] {
    if {![string match *__conb_* [[$inst getMaster] getName]]} {
        continue
    }
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
    if {[llength [lmap net $outputs {expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 ? $net : [continue]}}]] == 0} {
        odb::dbInst_destroy $inst
        foreach net $outputs {
            odb::dbNet_destroy $net
        }
    }
}

set listing [open [file join $::env(STAGE_DIR) scan_chains.txt] w]
puts $listing [join $report "\n"]
close $listing
