# Bad input of the changed spare map check

source flow/settings.tcl
source flow/setup.tcl

proc say {message} {
    puts "spare_tie_doctor: $message"
}

foreach name {DOCTOR_DB DOCTOR_MAP} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        say "FAIL, $name is not set"
        exit 1
    }
}
read_db $::env(DOCTOR_DB)
set block [ord::get_db_block]

# Find the first used spare by name
set victim NULL
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set use [odb::dbStringProperty_find $inst spare_use]
    if {$use ne "NULL" && [$use getValue] ne ""} {
        set victim $inst
        break
    }
}
if {$victim eq "NULL"} {
    say "FAIL, no spare of $::env(DOCTOR_DB) carries spare_use"
    exit 1
}

# Put its first input that a change may move back on its cluster's tie net
set cluster [[odb::dbStringProperty_find $victim spare_cluster] getValue]
foreach iterm [$victim getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $pin in {SCD SCE CLK}} {
        continue
    }
    set tie [$block findNet [expr {$pin eq "RESET_B" ? "${cluster}_tie_high" : "${cluster}_tie_low"}]]
    if {$tie eq "NULL"} {
        say "FAIL, $cluster has no tie net for $pin"
        exit 1
    }
    set old [$iterm getNet]
    foreach object [list $victim $tie {*}[expr {$old eq "NULL" ? {} : [list $old]}]] {
        $object setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $tie
    say "tied [$victim getName]/$pin to [$tie getName] in place of [expr {$old eq "NULL" ? "no net" : [$old getName]}]"
    break
}

# Write the doctored layout's own map
set spare_source "[file tail $::env(DOCTOR_DB)], doctored"
set spare_map_file $::env(DOCTOR_MAP)
source flow/spare_map.tcl
