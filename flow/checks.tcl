# Checks that stop the flow

set faults [expr {[info exists constraint_faults] ? $constraint_faults : 0}]

# Every endpoint is timed, registers without a clock among them
sta::with_output_to_variable gaps {
    check_setup -verbose -unconstrained_endpoints
}
if {[string trim $gaps] ne ""} {
    puts $gaps
    puts "ERROR: unconstrained endpoints or unclocked registers"
    incr faults
}

# Macros lie inside the core, on the grid, fixed and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "ERROR: macro $name is not fixed ([$inst getPlacementStatus])"
        incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "ERROR: macro $name leaves the core"
        incr faults
    }
    if {$x % $grid || $y % $grid} {
        puts "ERROR: macro $name is off the manufacturing grid"
        incr faults
    }
    foreach other $macros {
        set other_box [$other getBBox]
        set wide [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
        set tall [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
        if {$other ne $inst && $wide > 0 && $tall > 0} {
            puts "ERROR: macro $name overlaps [$other getName]"
            incr faults
        }
    }
}

# Every supply pin is on its net, and each grid reaches its cells and macros
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            incr faults
        }
    }
}
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net} message]} {
        puts "ERROR: supply $net: $message"
        incr faults
    }
}

if {$faults} {
    stop_flow "$faults faults in the placed design"
}
puts "checks: endpoints, constraints, macros and supplies are clean"
