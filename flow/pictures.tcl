# Layout and congestion pictures

source flow/settings.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach abstract [lsort [glob [file join $::env(SETUP_DIR) sram *.lef]]] {
    read_lef $abstract
}
read_def $::env(PICTURE_DEF)
set picture [file join $::env(STAGE_DIR) $::env(PICTURE).png]

# Leave out the supply grid, fill, taps and blockages, which would hide the rest
set options {}
foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell} Instances/Physical/Welltap Blockages/Placement} {
    lappend options -display_option [list $control false]
}

# Show wire demand by the viewer's own estimate from the placed pins, since the
# global router's map fills only in an interactive session
if {$::env(PICTURE) eq "congestion"} {
    lappend options -display_option {{Heat Maps/Estimated Congestion (RUDY)} true}
}

save_image -width $picture_width {*}$options $picture
puts "wrote $picture"
