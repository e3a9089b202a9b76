# Power grid

# Rails on met1, straps on met4 between the macros and on met5 over everything
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width(met4) -pitch $strap_pitch(met4) \
    -offset [expr {$strap_pitch(met4) / 2.0}]
add_pdn_stripe -grid core -layer met5 -width $strap_width(met5) -pitch $strap_pitch(met5) \
    -offset [expr {$strap_pitch(met5) / 2.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Feed the SRAM supply rings from the met5 straps that cross them
set sram_masters [lsort -unique [lmap inst [dict values $sram] {[$inst getMaster] getName}]]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
