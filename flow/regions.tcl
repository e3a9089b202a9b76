# Placement regions by unit

if {![llength $unit_regions]} {
    puts "regions: none"
    return
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

proc sram_box {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [lindex [split [$inst getName] .] 0] eq $wrapper} {
            set box [$inst getBBox]
            return [lmap corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $corner}]
        }
    }
    stop_flow "no SRAM inside $wrapper"
}

proc port_centre {pattern} {
    set sum 0.0
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
            }
        }
    }
    if {!$count} {
        stop_flow "no port matches $pattern"
    }
    return [ord::dbu_to_microns [expr {round($sum / $count)}]]
}

# Give each cell the unit of its wrapper, SRAMs included
set unit_of [dict create]
dict for {region wrappers} $unit_regions {
    foreach wrapper $wrappers {
        dict set unit_of $wrapper $region
    }
}
set assigned [dict create]
set front {}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE"} {
        continue
    }
    set levels [split [$inst getName] .]
    set wrapper [join [lrange $levels 0 1] .]
    if {![dict exists $unit_of $wrapper]} {
        set wrapper [lindex $levels 0]
    }
    if {![$master isBlock]} {
        incr cells
    }
    if {[dict exists $unit_of $wrapper]} {
        dict set assigned $inst [dict get $unit_of $wrapper]
        lappend front $inst
    }
}
puts "regions: [llength $front] cells and SRAMs named by their unit, of $cells cells"

# Give unnamed logic the unit of the registers and SRAMs that it feeds,
# nearest first, so that a unit's input logic stays with it
proc spread_units {front direction} {
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            set region [dict get $::assigned $inst]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                if {$direction eq "back"} {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set others [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
                } elseif {[llength [$net getITerms]] <= $::unit_net_pins} {
                    set others [$net getITerms]
                } else {
                    continue
                }
                foreach other $others {
                    set neighbour [$other getInst]
                    if {![dict exists $::assigned $neighbour] && [[$neighbour getMaster] getType] eq "CORE"} {
                        dict set ::assigned $neighbour $region
                        lappend next $neighbour
                    }
                }
            }
        }
        set front $next
    }
}
spread_units $front back

# Give what feeds no register the unit of its nearest neighbour over nets of
# at most unit_net_pins pins, so that control nets spread no unit over the others
spread_units [dict keys $assigned] near

# Sum each unit's cell area
foreach region [dict keys $unit_regions] {
    set area($region) 0.0
    set members($region) {}
}
dict for {inst region} $assigned {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area($region) [expr {$area($region) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    lappend members($region) $inst
}
set unplaced $cells
foreach region [dict keys $unit_regions] {
    incr unplaced [expr {-[llength $members($region)]}]
}
puts "regions: $unplaced cells reach no named cell and join no region"

# Draw the boxes: the middle between the metric banks, the west channel
# between the sample banks, the east strip between the LLR banks and the
# south band under the bottom row, each sized from its unit's area grown by
# region_growth at its own density; the side ones centred on their ports, no
# wider than tall, against the edge, and the south one at the centre. The
# correlator, which takes the waveform table from the south band, stands at
# the bottom of the middle over the channel between the bottom metric banks
lassign [sram_box u_sample_ram0] - - sample_right sample_low_top
lassign [sram_box u_sample_ram1] - sample_high_bottom - -
lassign [sram_box u_metric_ram0] metric_left metric_high_bottom - -
lassign [sram_box u_metric_ram2] - - - metric_low_top
lassign [sram_box u_metric_ram1] - - metric_right -
lassign [sram_box u_llr_ram0] llr_left - - llr_low_top
lassign [sram_box u_llr_ram1] - llr_high_bottom - -
lassign [sram_box u_metric_ram2] - south_top metric_low_left_right -
lassign [sram_box u_metric_ram3] metric_low_right_left - - -

proc span_around {centre size low high} {
    set size [expr {min($size, $high - $low)}]
    set start [expr {max($low, min($centre - $size / 2.0, $high - $size))}]
    return [list $start [expr {$start + $size}]]
}

set needed {}
foreach region [dict keys $region_density] {
    dict set needed $region [expr {$area($region) * $region_growth / [dict get $region_density $region]}]
}
set middle_box [list [expr {$metric_left - $middle_reach}] [expr {$metric_low_top + $macro_halo}] \
    [expr {$metric_right + $middle_reach}] [expr {$metric_high_bottom - $macro_halo}]]

set strip [expr {min($sample_right + $macro_halo - $core_lx, sqrt([dict get $needed west]))}]
lassign [span_around [port_centre smp_*] [expr {[dict get $needed west] / $strip}] \
    [expr {$sample_low_top + $macro_halo}] [expr {$sample_high_bottom - $macro_halo}]] low high
set west_box [list $core_lx $low [expr {$core_lx + $strip}] $high]

set strip [expr {min($core_ux - $llr_left + $macro_halo, sqrt([dict get $needed east]))}]
lassign [span_around [port_centre dec_*] [expr {[dict get $needed east] / $strip}] \
    [expr {$llr_low_top + $macro_halo}] [expr {$llr_high_bottom - $macro_halo}]] low high
set east_box [list [expr {$core_ux - $strip}] $low $core_ux $high]

set band [expr {$south_top - $macro_halo - $core_ly}]
lassign [span_around [expr {($core_lx + $core_ux) / 2.0}] [expr {[dict get $needed south] / $band}] \
    $core_lx $core_ux] low high
set south_box [list $low $core_ly $high [expr {$core_ly + $band}]]

if {[dict exists $unit_regions correlator]} {
    set channel_centre [expr {($metric_low_left_right + $metric_low_right_left) / 2.0}]
    set wide [expr {sqrt(2.0 * [dict get $needed correlator])}]
    lassign [span_around $channel_centre $wide [lindex $middle_box 0] [lindex $middle_box 2]] low high
    set correlator_box [list $low [lindex $middle_box 1] $high [expr {[lindex $middle_box 1] + [dict get $needed correlator] / $wide}]]
}

# Create a region and group for each unit; members stay inside, others may enter
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach region [dict keys $unit_regions] {
    lassign [set ${region}_box] lx ly ux uy
    set lx [expr {$core_lx + ceil(($lx - $core_lx) / $site_width) * $site_width}]
    set ux [expr {$core_lx + floor(($ux - $core_lx) / $site_width) * $site_width}]
    set ly [expr {$core_ly + ceil(($ly - $core_ly) / $row_height) * $row_height}]
    set uy [expr {$core_ly + floor(($uy - $core_ly) / $row_height) * $row_height}]
    set box_area [expr {($ux - $lx) * ($uy - $ly)}]
    set record [odb::dbRegion_create $block $region]
    $record setRegionType $region_type
    odb::dbBox_create $record [ord::microns_to_dbu $lx] [ord::microns_to_dbu $ly] [ord::microns_to_dbu $ux] [ord::microns_to_dbu $uy]
    set group [odb::dbGroup_create $record $region]
    foreach inst $members($region) {
        $group addInst $inst
    }
    puts [format "region %-6s %6d cells %9.0f um2 in (%.2f %.2f) to (%.2f %.2f), %9.0f um2, density %.2f grown by %.2f" \
        $region [llength $members($region)] $area($region) $lx $ly $ux $uy $box_area \
        [expr {$area($region) * $region_growth / $box_area}] $region_growth]
}
