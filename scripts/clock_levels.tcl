# Clock levels along the latest path

set timing_corners {slow fast}
source flow/setup.tcl
source flow/clock_network.tcl
set ::clock_tree_built 1
open_stage $::env(STAGE_DB)
extract_corners

# Find the latest register or SRAM clock pin of the core clock
set latest ""
set worst 0.0
foreach sink [dict get [clock_network $core_clock_port] sinks] {
    set arrival [late_arrival $sink]
    if {$arrival > $worst} {
        set worst $arrival
        set latest $sink
    }
}
if {$latest eq ""} {
    stop_flow "no clock sink on $core_clock_port"
}

# Walk back to the port, one tree cell a level
set levels {}
set iterm $latest
while {[set driver [net_driver [$iterm getNet]]] ne "NULL"} {
    set inst [$driver getInst]
    set input ""
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getName] in {A CLK}} {
            set input $pin
        }
    }
    if {$input eq ""} {
        stop_flow "[$inst getName] has no clock input"
    }
    set levels [linsert $levels 0 [list [$inst getName] [[$inst getMaster] getName] [late_arrival $input] [late_arrival $driver] \
        [llength [net_loads [$driver getNet]]]]]
    set iterm $input
}

# Report each level's delay with the wire it drives
set channel [open $::env(RESULT) w]
puts $channel [format "%-64s %-34s %8s %8s %6s %5s" Cell Master "In ns" "Out ns" "Level" Loads]
set previous 0.0
foreach level $levels {
    lassign $level name master input output loads
    puts $channel [format "%-64s %-34s %8.3f %8.3f %6.3f %5d" $name $master $input $output [expr {$output - $previous}] $loads]
    set previous $output
}
puts $channel [format "%-64s %-34s %8s %8.3f" [pin_name $latest] sink "" $worst]
close $channel
puts "clock_levels: [llength $levels] levels to [pin_name $latest], latest arrival [format %.3f $worst] ns"
