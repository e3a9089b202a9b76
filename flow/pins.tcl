# Pin placement

proc ports_like {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

proc macro_box {wrapper} {
    set box [[dict get $::sram $wrapper] getBBox]
    lmap corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $corner}
}

proc span {edge low high} {
    format "%s:%.2f-%.2f" $edge $low $high
}

lassign [macro_box u_sample_ram0] - - - sample_low_top
lassign [macro_box u_sample_ram1] - sample_high_bottom sample_right -
lassign [macro_box u_llr_ram0] - - - llr_low_top
lassign [macro_box u_llr_ram1] llr_left llr_high_bottom - -
lassign [macro_box u_metric_ram0] metric0_left - metric0_right -
lassign [macro_box u_metric_ram1] metric1_left - metric1_right -

# Channelizer stream west, between the sample banks
set_io_pin_constraint -pin_names [ports_like smp_*] \
    -region [span left [expr {$sample_low_top + $macro_halo}] [expr {$sample_high_bottom - $macro_halo}]]

# Frame assembler stream east, between the LLR banks
set_io_pin_constraint -pin_names [ports_like dec_*] \
    -region [span right [expr {$llr_low_top + $macro_halo}] [expr {$llr_high_bottom - $macro_halo}]]

# Scan in the top gaps: inputs west, controls in the middle, outputs east
set_io_pin_constraint -pin_names [ports_like scan_in*] \
    -region [span top [expr {$sample_right + $macro_halo}] [expr {$metric0_left - $macro_halo}]]
set_io_pin_constraint -pin_names [ports_like {scan_en test_mode}] \
    -region [span top [expr {$metric0_right + $macro_halo}] [expr {$metric1_left - $macro_halo}]]
set_io_pin_constraint -pin_names [ports_like scan_out*] \
    -region [span top [expr {$metric1_right + $macro_halo}] [expr {$llr_left - $macro_halo}]]

# Core clock at the south centre, the bus, fabric clock and resets along the rest of the south edge
set centre [expr {$die_width / 2.0}]
set layer [[ord::get_db_tech] findLayer $pin_layer_vertical]
set pitch [ord::dbu_to_microns [$layer getPitchX]]
set offset [ord::dbu_to_microns [$layer getOffsetX]]
set track [expr {round(($centre - $offset) / $pitch) * $pitch + $offset}]
place_pin -pin_name $core_clock_port -layer $pin_layer_vertical -location [list $track 0] \
    -pin_size {0.28 2.0} -force_to_die_boundary
set_io_pin_constraint -pin_names [ports_like {h* clk_fabric rst_*}] -region bottom:*

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance $pin_corner_keepout \
    -exclude [span bottom [expr {$centre - $clock_pin_window}] [expr {$centre + $clock_pin_window}]]

# Give the fabric clock pin the core clock pin's length where it landed, so
# that both clock roots reach their pins with wide wire
set box [[lindex [[[ord::get_db_block] findBTerm $fabric_clock_port] getBPins] 0] getBBox]
place_pin -pin_name $fabric_clock_port -layer $pin_layer_vertical \
    -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] 0] -pin_size {0.28 2.0} -force_to_die_boundary
