# ECO edit of the changed registers' cone

# Tell registers, clock gates and macros from plain gates
proc eco_is_boundary {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
        return 1
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK GATE}} {
            return 1
        }
    }
    return 0
}

proc eco_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        stop_flow "eco: the design has no instance $name"
    }
    return $inst
}

# Name a new object after the cone's own name, unused in the design
proc eco_name {kind name} {
    set block [ord::get_db_block]
    set base "eco_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]"
    set candidate $base
    set index 0
    while {[expr {$kind eq "net" ? [$block findNet $candidate] : [$block findInst $candidate]}] ne "NULL"} {
        set candidate "${base}_[incr index]"
    }
    return $candidate
}

# Replace the cone in front of the changed registers by the one in cone_file,
# and sweep the gates and diodes that then drive nothing; returns a dict of
# added and removed cells and of the nets whose pins changed
proc apply_eco_cone {cone_file} {
    source $cone_file
    set block [ord::get_db_block]
    set touched [dict create]

    # Find the cone's leaves in the design
    set nets [dict create]
    dict for {name where} $eco_leaves {
        lassign $where kind owner pin
        if {$kind eq "pin"} {
            set iterm [[eco_instance $owner] findITerm $pin]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        } else {
            set bterm [$block findBTerm $owner]
            set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        }
        if {$net eq "NULL"} {
            stop_flow "eco: leaf $name ($where) has no net in the design"
        }
        dict set nets $name $net
        dict set touched [$net getName] 1
    }

    # Copy the gates and their inner nets
    set added {}
    dict for {name gate} $eco_gates {
        lassign $gate master_name pins
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            stop_flow "eco: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master [eco_name inst $name]]
        lappend added [$inst getName]
        foreach {pin net_name} $pins {
            if {![dict exists $nets $net_name]} {
                set net [odb::dbNet_create $block [eco_name net $net_name]]
                dict set nets $net_name $net
                dict set touched [$net getName] 1
            }
            [$inst findITerm $pin] connect [dict get $nets $net_name]
        }
    }

    # Move each register's data pin onto the new cone
    set queue {}
    dict for {register net_name} $eco_registers {
        set data [[eco_instance $register] findITerm D]
        set old [$data getNet]
        if {$old ne "NULL"} {
            lappend queue [$old getName]
            dict set touched [$old getName] 1
            $data disconnect
        }
        $data connect [dict get $nets $net_name]
    }

    # Sweep what now drives nothing; diodes alone keep no net
    set removed {}
    set swept {}
    while {[llength $queue]} {
        set net [$block findNet [lindex $queue 0]]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
            continue
        }
        set driver NULL
        set diodes {}
        set live 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[[$iterm getInst] getMaster] getName] eq $::diode_cell} {
                lappend diodes [$iterm getInst]
            } else {
                set live 1
            }
        }
        if {$live || ($driver ne "NULL" && [eco_is_boundary [$driver getInst]])} {
            continue
        }
        foreach diode $diodes {
            lappend removed [$diode getName]
            odb::dbInst_destroy $diode
        }
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend queue [[$iterm getNet] getName]
                    dict set touched [[$iterm getNet] getName] 1
                }
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
        lappend swept [$net getName]
        odb::dbNet_destroy $net
    }

    # Keep the nets that are still there
    set changed {}
    foreach name [lsort [dict keys $touched]] {
        if {[$block findNet $name] ne "NULL"} {
            lappend changed $name
        }
    }
    return [dict create registers [dict keys $eco_registers] added $added removed $removed nets $changed swept $swept]
}

# Name the changed registers of cone_file
proc eco_cone_registers {cone_file} {
    source $cone_file
    return [dict keys $eco_registers]
}
