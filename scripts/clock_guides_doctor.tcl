# Bad input of the clock guide table

source flow/settings.tcl
source flow/clock_network.tcl
source flow/clock_metal.tcl

proc say {message} {
    puts "clock_guides_doctor: $message"
}

proc stop {message} {
    say "FAIL, $message"
    exit 1
}

foreach name {DOCTOR_DEF DOCTOR_GUIDES DOCTOR_OUT SETUP_DIR TECH_LEF CELL_LEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach path [list $::env(DOCTOR_DEF) $::env(DOCTOR_GUIDES)] {
    if {![file exists $path]} {
        stop "$path is missing"
    }
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach abstract [lsort [glob [file join $::env(SETUP_DIR) sram *.lef]]] {
    read_lef $abstract
}
read_def $::env(DOCTOR_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Take the core clock's port net, one of the nets above the leaves
lassign [clock_metal::clock_nets] upper every
set port [$block findBTerm $core_clock_port]
if {$port eq "NULL" || [$port getNet] eq "NULL" || ![dict exists $upper [[$port getNet] getName]]} {
    stop "no net above the leaves on port $core_clock_port"
}
set net [$port getNet]
set name [$net getName]
set pins [clock_metal::pin_boxes $net]

# Pick the routing cell in the die's corner farthest from the net's pins
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    stop "$::env(DOCTOR_DEF) has no global routing grid"
}
set columns [$grid getGridX]
set rows [$grid getGridY]
set die [$block getDieArea]
set lefts [list [lindex $columns 0] [lindex $columns end]]
set rights [list [lindex $columns 1] [$die xMax]]
set bottoms [list [lindex $rows 0] [lindex $rows end]]
set tops [list [lindex $rows 1] [$die yMax]]
set farthest -1
foreach x1 $lefts x2 $rights {
    foreach y1 $bottoms y2 $tops {
        set distance [clock_metal::pin_distance [list $x1 $y1 $x2 $y2] $pins]
        if {$distance > $farthest} {
            set farthest $distance
            set box [list $x1 $y1 $x2 $y2]
        }
    }
}

# Copy the guides with that cell as a met1 guide of the net
set input [open $::env(DOCTOR_GUIDES)]
set output [open $::env(DOCTOR_OUT) w]
set current ""
set added 0
while {[gets $input line] >= 0} {
    puts $output $line
    set text [string trim $line]
    if {$text eq "(" && $current eq $name && !$added} {
        puts $output "[join $box { }] met1"
        set added 1
    } elseif {$text ni {( )} && [regexp {^\S+$} $text]} {
        set current $text
    }
}
close $input
close $output
if {!$added} {
    stop "$::env(DOCTOR_GUIDES) holds no guides of $name"
}
lassign $box x1 y1
set channel [open $::env(DOCTOR_OUT).net w]
puts $channel [format "%s %.1f" $name [expr {$farthest / $units}]]
close $channel
say [format "met1 guide of %s at (%.2f, %.2f) um, %.1f um from its nearest pin" $name \
    [expr {double($x1) / $units}] [expr {double($y1) / $units}] [expr {$farthest / $units}]]
say "wrote $::env(DOCTOR_OUT)"
