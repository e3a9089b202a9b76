# ECO cone of the changed registers

source flow/settings.tcl
source [file join $::env(SETUP_DIR) long_life.tcl]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach abstract [lsort [glob [file join $::env(SETUP_DIR) sram *.lef]]] {
    read_lef $abstract
}
read_liberty $::env(SLOW_LIB)
foreach view [lsort [glob [file join $::env(SETUP_DIR) sram *.lib]]] {
    read_liberty $view
}
read_verilog $::env(ECO_NETLIST)
link_design $design
set block [ord::get_db_block]

# Tell registers and macros from gates
proc is_boundary {inst} {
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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Find the changed registers by name, as the netlist writes it
set registers {}
foreach pattern [split [string trim $::env(ECO_REGISTERS)]] {
    set found [lmap inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string match $pattern $name] && [is_boundary $inst]} { set inst } else { continue }
    }]
    if {![llength $found]} {
        puts "ERROR: no register matches $pattern"
        exit 1
    }
    lappend registers {*}$found
}

# Walk back from their data pins to registers, macros, ports and ties
set cone [dict create]
set leaves [dict create]
set inputs [dict create]
set pending {}
foreach inst $registers {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        puts "ERROR: register [$inst getName] has no connected D pin"
        exit 1
    }
    dict set inputs [$inst getName] [[$data getNet] getName]
    lappend pending [$data getNet]
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set name [$net getName]
    if {[dict exists $leaves $name]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        set ports [$net getBTerms]
        if {![llength $ports]} {
            puts "ERROR: net $name in the cone has no driver"
            exit 1
        }
        dict set leaves $name [list port [[lindex $ports 0] getName]]
        continue
    }
    set inst [$driver getInst]
    if {[is_boundary $inst]} {
        dict set leaves $name [list pin [$inst getName] [[$driver getMTerm] getName]]
        continue
    }
    dict set leaves $name [list cone]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
        if {[$iterm isInputSignal]} {
            lappend pending [$iterm getNet]
        }
    }
    dict set cone [$inst getName] [list [[$inst getMaster] getName] $pins]
}

# Write the cone as data for the edit
set channel [open $::env(ECO_CONE) w]
puts $channel "# cone of [llength $registers] registers from $::env(ECO_NETLIST)"
puts $channel [list set eco_registers [dict map {register net} $inputs {set net}]]
puts $channel [list set eco_gates $cone]
puts $channel [list set eco_leaves [dict filter $leaves script {net where} {expr {[lindex $where 0] ne "cone"}}]]
close $channel
set kinds [dict create]
dict for {name gate} $cone {
    dict incr kinds [lindex $gate 0]
}
puts "eco_cone: [llength $registers] registers, [dict size $cone] gates, [llength [dict keys [dict filter $leaves script {net where} {expr {[lindex $where 0] ne "cone"}}]]] leaf nets"
dict for {master count} $kinds {
    puts "eco_cone:   $count $master"
}
