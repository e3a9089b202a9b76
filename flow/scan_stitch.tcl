# Scan stitch by location

set block [ord::get_db_block]

# Follow a clock net back through gates, buffers and inverters to its port
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set entry NULL
        foreach pin {CLK A} {
            set entry [$inst findITerm $pin]
            if {$entry ne "NULL"} {
                break
            }
        }
        if {$entry eq "NULL" || [$entry getNet] eq "NULL"} {
            return ""
        }
        set net [$entry getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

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
    set port [clock_port [$clock_pin getNet]]
    if {$port eq $core_clock_port} {
        lappend flops(core) [list $inst $falling]
    } elseif {$port eq $fabric_clock_port} {
        lappend flops(fabric) [list $inst $falling]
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

# Cut the core flops into balanced chains, and give the fabric flops the last one
set ordered [lsort -command by_path $flops(core)]
set count [llength $ordered]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    set members($chain) [lrange $ordered $first $last]
}
set members($fabric_chain) [lsort -command by_path $flops(fabric)]

# Stitch each chain, falling-edge flops first, and end none on a synchronizer's first stage
set report {}
foreach chain [lsort -integer [array names members]] {
    set falling [lmap entry $members($chain) {expr {[lindex $entry 1] ? [lindex $entry 0] : [continue]}}]
    set rising [lmap entry $members($chain) {expr {[lindex $entry 1] ? [continue] : [lindex $entry 0]}}]
    set order [concat $falling $rising]
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [string match $synchronizer_pattern [[lindex $order end] getName]]} {
        set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
        incr end -1
    }
    if {[string match $synchronizer_pattern [[lindex $order end] getName]]} {
        stop_flow "scan chain $chain can only end on a synchronizer's first stage"
    }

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
