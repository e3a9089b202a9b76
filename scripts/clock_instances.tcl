# Clock network instances

proc say {message} {
    puts "clock_instances: $message"
    flush stdout
}

proc stop {message} {
    say "FAIL, $message"
    exit 1
}

# Check the inputs
foreach name {TRACE_DB OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
if {![file readable $::env(TRACE_DB)]} {
    stop "$::env(TRACE_DB) is missing"
}
source flow/settings.tcl
source flow/clock_network.tcl
read_db $::env(TRACE_DB)

# List the tree cells and gates of each clock, and count its sinks
file mkdir [file dirname $::env(OUT)]
set channel [open $::env(OUT) w]
foreach port [list $core_clock_port $fabric_clock_port] {
    set network [clock_network $port]
    foreach kind {buffers gates} {
        foreach inst [dict get $network $kind] {
            puts $channel "[string map {\\ {}} [$inst getName]] [string trimright $kind s] $port"
        }
    }
    set sinks [llength [dict get $network sinks]]
    say "$port: [llength [dict get $network buffers]] tree cells, [llength [dict get $network gates]] gates, $sinks sinks"
    if {![llength [dict get $network buffers]] || !$sinks} {
        close $channel
        file delete $::env(OUT)
        stop "$port has no tree cells or no sinks"
    }
}
close $channel
say "wrote $::env(OUT)"
exit 0
