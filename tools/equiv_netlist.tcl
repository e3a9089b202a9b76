# Netlists of a layout stage for the equivalence checker

read_db $::env(EQUIV_DB)
set block [ord::get_db_block]
set folder $::env(EQUIV_OUT)
set name $::env(EQUIV_NAME)

proc give_up {message} {
    puts "ERROR: $message"
    exit 1
}

# Gate pairs with the same pins and another function
set twins {
    nand2 nor2  nor2 nand2  nand3 nor3  nor3 nand3  nand4 nor4  nor4 nand4
    and2 or2  or2 and2  and3 or3  or3 and3  and4 or4  or4 and4
    a21oi o21ai  o21ai a21oi  a21o o21a  o21a a21o  a21boi o21bai  o21bai a21boi
    a22oi o22ai  o22ai a22oi  a22o o22a  o22a a22o  a211oi o211ai  o211ai a211oi
    a31oi o31ai  o31ai a31oi  a2bb2oi o2bb2ai  o2bb2ai a2bb2oi
}

# Change the first gate with a twin behind one register's data pin
proc change_gate {block register twins} {
    set flop NULL
    foreach inst [$block getInsts] {
        if {[string match "$register\$*" [$inst getName]] || [$inst getName] eq $register} {
            set flop $inst
            break
        }
    }
    if {$flop eq "NULL"} {
        give_up "no register $register"
    }
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(sky130_fd_sc_hd__)([a-z0-9]+)_([0-9]+)$} $master -> prefix kind size]
                && [dict exists $twins $kind]} {
            set twin [[ord::get_db] findMaster $prefix[dict get $twins $kind]_$size]
            if {$twin ne "NULL" && [$driver swapMaster $twin]} {
                puts "equiv netlist: [$driver getName] changed from $master to [$twin getName]"
                return
            }
        }

        # Step back through the first input of a buffer, inverter or gate without a twin
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                break
            }
        }
    }
    give_up "no gate with a twin drives $register"
}

if {[info exists ::env(EQUIV_CHANGE_GATE)] && $::env(EQUIV_CHANGE_GATE) ne ""} {
    change_gate $block $::env(EQUIV_CHANGE_GATE) $twins
}

# Move every load of the net on one register's data pin onto the output of the
# first spare gate of the spare map, as a metal change joined to the wrong net
# would; the spare and the net lose their dont_touch mark in this copy only
proc move_loads {block register map_path} {
    set flop NULL
    foreach inst [$block getInsts] {
        if {[string match "$register\$*" [$inst getName]] || [$inst getName] eq $register} {
            set flop $inst
            break
        }
    }
    if {$flop eq "NULL"} {
        give_up "no register $register"
    }
    set spare NULL
    set channel [open $map_path]
    foreach line [split [read $channel] "\n"] {
        set fields [split $line ,]
        if {[lindex $fields 2] eq "gate"} {
            set spare [$block findInst [lindex $fields 0]]
            set output [lindex [split [lindex $fields 12] =] 0]
            break
        }
    }
    close $channel
    if {$spare eq "NULL"} {
        give_up "no spare gate of $map_path in the layout"
    }
    set net [[$flop findITerm D] getNet]
    $net setDoNotTouch 0
    $spare setDoNotTouch 0
    set moved [odb::dbNet_create $block "[$spare getName]_moved"]
    [$spare findITerm $output] connect $moved
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $moved
    }
    puts "equiv netlist: [llength $loads] loads of [$net getName] moved onto [$spare getName]/$output"
}

if {[info exists ::env(EQUIV_MOVE_LOADS)] && $::env(EQUIV_MOVE_LOADS) ne ""} {
    move_loads $block $::env(EQUIV_MOVE_LOADS) $::env(EQUIV_SPARES)
}

# Write the whole netlist, then a copy without the scan outputs
write_verilog [file join $folder ${name}_full.v]
set removed 0
set cleared 0
foreach bterm [$block getBTerms] {
    if {[string match "$::env(EQUIV_SCAN_OUT)*" [$bterm getName]]} {

        # Clear the port net's mark first, since the routed stages keep port nets untouched
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            incr cleared
        }
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed == 0} {
    give_up "no port matches $::env(EQUIV_SCAN_OUT)"
}
write_verilog [file join $folder $name.v]
puts "equiv netlist: $name, [llength [$block getInsts]] cells, $removed scan outputs taken off the copy\
    ($cleared of their nets kept untouched until then)"
