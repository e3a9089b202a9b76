# Synthesis of demod_slice

# Read the words from make
foreach {name value} $argv {
    set option($name) $value
}
foreach name {top out files sdc slow_lib macro_libs tech_lef threads} {
    if {![info exists option($name)]} {
        puts stderr "synthesis: $name is missing"
        exit 1
    }
}
file mkdir $option(out)
set_thread_count $option(threads)

# Cells, slow corner first since it sets the units
read_liberty $option(slow_lib)
foreach macro_lib $option(macro_libs) {
    read_liberty $macro_lib
}
read_lef $option(tech_lef)

# Keep cells that layout or scan can't use out of the netlist
set_dont_use {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__macro_sparecell
    sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
    sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
    sky130_fd_sc_hd__clkdlybuf* sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv* sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__einv* sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__and2_0
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Hold registers to the RTL for the equivalence and structure checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design and its constraints
set sources {}
set list [open $option(files) r]
foreach line [split [read $list] "\n"] {
    if {[string trim $line] ne ""} {
        lappend sources [string trim $line]
    }
}
close $list
read_rtl -top $option(top) {*}$sources
# Let the constraints read the sign-off helper, then the long-life set-up
read_sdc -read_dir /opt/signoff [file join $option(setup_dir) long_life.tcl]
read_sdc -read_dir $option(setup_dir) $option(sdc)

synthesize -effort medium -stages [file join $option(out) stages]

# Write netlist and reports
write_netlist [file join $option(out) $option(top).v]
report_results > [file join $option(out) results.txt]
report_cell_usage -flat > [file join $option(out) cells.txt]
report_checks -path_count 20 > [file join $option(out) paths.txt]
report_estimate > [file join $option(out) estimate.txt]
report_results
