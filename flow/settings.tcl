# Flow settings by stage

# Design
set design demod_slice
set power_net vccd1
set ground_net vssd1
set site unithd

# Floorplan: outline, band and macro spacing in um; the outline holds 45% with the present netlist
set die_width 2640.0
set die_height 1980.0
set core_margin_x 10.12
set core_margin_y 10.88
set south_band 220.0
set macro_halo 10.0
set min_channel 60.0
set least_row_width 14.0

# Keep each macro's pin edge 0.8 um past a global routing cell line (15 met2 pitches),
# where SRAM pins routed clean
set routing_cell 6.9
set pin_edge_offset 0.8

# Macro plan: wrapper, column, row, orientation; each turned so that the used port's data
# and the LLR read data face the logic, and the port's side pins face a channel
set macro_plan {
    u_sample_ram1  west   top     MY
    u_sample_ram0  west   bottom  R180
    u_metric_ram0  left   top     MY
    u_metric_ram1  right  top     R0
    u_metric_ram2  left   bottom  R180
    u_metric_ram3  right  bottom  MX
    u_llr_ram1     east   top     MX
    u_llr_ram0     east   bottom  R0
}

# Keep macros a halo in from the core edge, since every edge of an SRAM carries pins
set macro_edge_gap $macro_halo

# Pins
set pin_layer_horizontal met3
set pin_layer_vertical met2
set pin_corner_keepout 20.0
set clock_pin_window 10.0

# Routing layers
set signal_layers met1-met4
set clock_layers met3-met4

# Power grid: met1 rails, met4 and met5 straps, widths and pitches in um
set rail_width 0.48
set strap_width(met4) 1.6
set strap_pitch(met4) 80.0
set strap_width(met5) 3.2
set strap_pitch(met5) 80.0

# Taps
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14.0

# Cells left to other steps
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__macro_sparecell
    sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
    sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__einv* sky130_fd_sc_hd__ebufn_*
}

# Scan: seven balanced core chains, one fabric chain
set core_chains 7
set fabric_chain 7
set core_clock_port clk_core
set fabric_clock_port clk_fabric
set scan_enable_port scan_en
set synchronizer_pattern {*_sync.stage1*}

# Placement
set place_density 0.55
set utilization_target 45.0
set utilization_tolerance 3.0
