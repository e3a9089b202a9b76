# Long-life timing set-up from the kit

# Specification figures
set ocv 0.05
set aging 0.06
set typical_only_ocv 0.10
set data_slew 0.75
set clock_slew 0.40
set clock_rule_layers {met3 met4}
set clock_rule_scale 2

# Waive SRAM pin limits that no kit cell can drive
set macro_slew_floor 0.1

proc fail {message} {
    puts stderr "long-life set-up: ERROR: $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc number {value} {
    format %.4g $value
}

# Read options
array set option {-out "" -slow "" -fast "" -tech "" -sram_lib {} -sram_lef {}}
foreach {name value} $argv {
    if {![info exists option($name)]} { fail "unknown option $name" }
    if {$name in {-sram_lib -sram_lef}} {
        lappend option($name) $value
    } else {
        set option($name) $value
    }
}
foreach name {-out -slow -fast -tech} {
    if {$option($name) eq ""} { fail "option $name is missing" }
}
file mkdir $option(-out) [file join $option(-out) sram]

# Check transition limits against each standard-cell corner
foreach corner {-slow -fast} {
    set path $option($corner)
    puts "long-life set-up: reading [file tail $path]"
    set text [read_text $path]
    if {![regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $text -> library_default]} {
        fail "[file tail $path] has no default_max_transition"
    }
    set tightest $library_default
    foreach {-> value} [regexp -all -inline {\smax_transition\s*:\s*([0-9.eE+-]+)} $text] {
        set tightest [expr {min($tightest, $value)}]
    }
    puts "  kit maximum transition: default [number $library_default] ns, tightest pin [number $tightest] ns"
    if {$data_slew > $tightest} {
        fail "data transition limit [number $data_slew] ns is looser than the kit's [number $tightest] ns in [file tail $path]"
    }
    if {$clock_slew > $tightest || $clock_slew > $data_slew} {
        fail "clock transition limit [number $clock_slew] ns is looser than the kit's [number $tightest] ns in [file tail $path]"
    }

    # Compare with any derate that the kit carries
    set kit_late 1.0
    set kit_early 1.0
    foreach {-> kind value} [regexp -all -inline {(ocv_derate_factor|default_ocv_derate[a-z_]*)\s*:\s*([0-9.eE+-]+)} $text] {
        set kit_late [expr {max($kit_late, $value)}]
        set kit_early [expr {min($kit_early, $value)}]
    }
    set kit_derate($corner) [list $kit_early $kit_late]
}

# Derive cell and net derates
set late_cell [expr {1.0 + $ocv + $aging}]
set early_cell [expr {1.0 - $ocv}]
set late_net [expr {1.0 + $ocv}]
set early_net [expr {1.0 - $ocv}]
set late_macro [expr {1.0 + $typical_only_ocv + $aging}]
set early_macro [expr {1.0 - $typical_only_ocv}]
foreach corner {-slow -fast} {
    lassign $kit_derate($corner) kit_early kit_late
    if {$late_cell < $kit_late || $late_net < $kit_late} {
        fail "late derate [number $late_net] is looser than the kit's [number $kit_late]"
    }
    if {$early_cell > $kit_early || $early_net > $kit_early} {
        fail "early derate [number $early_cell] is looser than the kit's [number $kit_early]"
    }
}
puts "  derates: cells [number $early_cell] to [number $late_cell], nets [number $early_net] to [number $late_net],\
      typical-only macros [number $early_macro] to [number $late_macro]"

# Derive the clock wire rule from the technology LEF
puts "long-life set-up: reading [file tail $option(-tech)]"
set tech [read_text $option(-tech)]
if {![regexp {MANUFACTURINGGRID\s+([0-9.]+)} $tech -> grid]} { fail "no manufacturing grid in the technology LEF" }
set rule_lines {}
foreach layer $clock_rule_layers {
    if {![regexp "\\nLAYER $layer\\s*\\n(.*?)\\nEND $layer" $tech -> body]} { fail "layer $layer is not in the technology LEF" }
    if {![regexp {\n\s*WIDTH\s+([0-9.]+)\s*;} $body -> width]} { fail "$layer has no WIDTH" }

    # Read the spacing table as pairs of wire width and spacing
    set table {}
    if {[regexp {SPACINGTABLE(.*?);} $body -> rows]} {
        foreach {-> least spacing} [regexp -all -inline {WIDTH\s+([0-9.]+)\s+([0-9.]+)} $rows] {
            lappend table [list $least $spacing]
        }
    } elseif {[regexp {\n\s*SPACING\s+([0-9.]+)\s*;} $body -> spacing]} {
        lappend table [list 0 $spacing]
    }
    if {![llength $table]} { fail "$layer has no spacing rule" }
    set min_spacing [lindex $table 0 1]

    set rule_width [expr {round($clock_rule_scale * $width / $grid) * $grid}]
    set rule_spacing [expr {round($clock_rule_scale * $min_spacing / $grid) * $grid}]

    # Check the doubled wire against the kit's own rules for that width
    set kit_spacing $min_spacing
    foreach row $table {
        lassign $row least spacing
        if {$rule_width >= $least} { set kit_spacing $spacing }
    }
    if {[regexp {MAXWIDTH\s+([0-9.]+)} $body -> max_width] && $rule_width > $max_width} {
        fail "$layer clock width [number $rule_width] um is over the kit's maximum [number $max_width] um"
    }
    if {$rule_width < $width} {
        fail "$layer clock width [number $rule_width] um is below the kit's [number $width] um"
    }
    if {$rule_spacing < $kit_spacing} {
        fail "$layer clock spacing [number $rule_spacing] um is looser than the kit's [number $kit_spacing] um at that width"
    }
    puts "  clock rule on $layer: width [number $rule_width] um (kit [number $width]),\
          spacing [number $rule_spacing] um (kit [number $kit_spacing])"
    lappend rule_lines "set long_life(clock_rule,$layer) {[number $rule_width] [number $rule_spacing]}"
}

# Copy SRAM timing views without the unreachable pin limits
set macro_names {}
set waived {}
foreach path $option(-sram_lib) {
    set text [read_text $path]
    if {![regexp {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text -> name]} { fail "no cell in [file tail $path]" }
    lappend macro_names $name
    set kept {}
    set bus ""
    foreach line [split $text "\n"] {
        regexp {^\s*(?:bus|pin)\s*\(\s*"?([^\)"]+)"?\s*\)} $line -> bus
        if {[regexp {^\s*max_transition\s*:\s*([0-9.eE+-]+)\s*;} $line -> value] && $value < $macro_slew_floor} {
            lappend waived "$name/$bus [number $value]"
            continue
        }
        lappend kept $line
    }
    write_text [file join $option(-out) sram [file tail $path]] [join $kept "\n"]
}
puts "long-life set-up: [llength $waived] SRAM pin limits under [number $macro_slew_floor] ns left to the constraints"
write_text [file join $option(-out) sram waived_pins.txt] "[join $waived \n]\n"

# Copy SRAM abstracts with a gate area on each input
foreach path $option(-sram_lef) {
    set lines {}
    set inputs 0
    foreach line [split [read_text $path] "\n"] {
        lappend lines $line
        if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
            lappend lines "      ANTENNAGATEAREA 0.06 ;"
            incr inputs
        }
    }
    write_text [file join $option(-out) sram [file tail $path]] [join $lines "\n"]
    puts "  [file tail $path]: gate area on $inputs inputs"
}

# Write the settings for constraints and flow
set settings [list "# Long-life set-up, derived by scripts/long_life_setup.tcl" \
    "set long_life(late_cell) [number $late_cell]" \
    "set long_life(early_cell) [number $early_cell]" \
    "set long_life(late_net) [number $late_net]" \
    "set long_life(early_net) [number $early_net]" \
    "set long_life(late_macro) [number $late_macro]" \
    "set long_life(early_macro) [number $early_macro]" \
    "set long_life(typical_only_macros) {$macro_names}" \
    "set long_life(data_slew) [number $data_slew]" \
    "set long_life(clock_slew) [number $clock_slew]" \
    "set long_life(clock_rule_layers) {$clock_rule_layers}" \
    {*}$rule_lines]
write_text [file join $option(-out) long_life.tcl] "[join $settings \n]\n"
puts "long-life set-up: wrote [file join $option(-out) long_life.tcl]"
