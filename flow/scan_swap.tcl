# Scan flop swap

set db [ord::get_db]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $scan_enable_net
}

# Give each flop the scan twin of its size, or the nearest size that exists
set swapped [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(sky130_fd_sc_hd__)(df[a-z]+)_([0-9]+)$} [[$inst getMaster] getName] -> prefix kind size]} {
        continue
    }
    set twin NULL
    foreach candidate [list $size 1 2 4] {
        set twin [$db findMaster ${prefix}s${kind}_$candidate]
        if {$twin ne "NULL"} {
            break
        }
    }
    if {$twin eq "NULL"} {
        stop_flow "no scan flop for [$inst getName] ([[$inst getMaster] getName])"
    }

    # Rebuild the register under its own name on the twin
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable_net
    dict incr swapped [$twin getName]
}
dict for {master count} $swapped {
    puts [format "scan swap: %6d %s" $count $master]
}
