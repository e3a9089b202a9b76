# Flow settings by stage

# Design
set design demod_slice
set power_net vccd1
set ground_net vssd1
set site unithd

# Floorplan: outline, band and macro spacing in um; the outline is fixed at RTL
# freeze from the routed area of the first full pass (standard cells, taps and
# macros 2,458,667 um2 over 45% gives a core of 2,699 by 2,024 um at 4:3)
set die_width 2720.0
set die_height 2040.0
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

# Placement regions after the data flow of the specification's Floorplan
# section, each a region name and the wrappers of its units (a wrapper may
# name a unit one level down), with each side region's density over its
# units' cell area grown by region_growth; the middle takes the whole box
# between the metric banks, widened by middle_reach on each side. The
# regions hold only through global placement. None is set in this release:
# every layout with them in run record 19 lost setup or the clock wire rule.
# Run record 19's attempts set, for example,
#   west {u_input_buffer u_sample_ram0 u_sample_ram1}
#   middle {u_demodulator u_sequencer u_metric_ram0 u_metric_ram1 u_metric_ram2 u_metric_ram3}
#   east {u_decoder u_llr_ram0 u_llr_ram1}
#   south {u_ahb_bridge u_register_file u_reset_sync}
set unit_regions {}
set region_density {west 0.5 east 0.5 south 0.3}
set region_growth 1.35
set region_type INCLUSIVE
set unit_net_pins 16
set middle_reach 0.0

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
    sky130_fd_sc_hd__and2_0
}

# Scan: seven balanced core chains, one fabric chain
set core_chains 7
set fabric_chain 7
set core_clock_port clk_core
set fabric_clock_port clk_fabric
set scan_enable_port scan_en
set synchronizer_pattern {*_sync.stage1*}
set scan_out_gate_cell sky130_fd_sc_hd__and2_1

# Spares: clusters within spare_cell_reach um of every row within
# spare_logic_spread um of the first placement's logic, which the incremental
# placement after the scan stitch can move more than 120 um into the south
# band (run records 33 and 34), and a spare flop of each clock within
# spare_flop_reach um of every row where its registers may stand (clk_fabric's within spare_fabric_spread um of where they are),
# both planned spare_reach_margin um short for the bins of spare_bin um and
# the cluster's own size; spare_window um is how far a cluster's cells may
# stand from its centre, and a bin without logic weighs spare_empty_weight
# cells when a centre is drawn towards its logic. A spread of 150 um would
# take 69 clusters and 604 cells of function, above the 600 allowed
set spare_cell_reach 150.0
set spare_flop_reach 300.0
set spare_reach_margin 12.0
set spare_bin 10.0
set spare_fabric_spread 100.0
set spare_logic_spread 140.0
set spare_empty_weight 0.1
set spare_settle_rounds 4
set spare_window 25.0
set spare_tie_cell sky130_fd_sc_hd__conb_1
set spare_gates {
    sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__buf_2
    sky130_fd_sc_hd__xor2_1 sky130_fd_sc_hd__a21oi_1 sky130_fd_sc_hd__o21ai_1 sky130_fd_sc_hd__mux2_1
}
set spare_flop_cell sky130_fd_sc_hd__sdfrtp_1
set spare_flops_per_cluster 2

# Wire estimates per corner, fitted by scripts/fit_wire_rc to the routed design
# extracted with the kit's maximum and minimum rules: pF/um and ohm/um on each
# layer, ohms a via; the technology LEF gives about half this capacitance
set wire_values(slow) {met1 {2.56e-4 1.64} met2 {1.73e-4 1.68} met3 {2.14e-4 0.154} met4 {1.81e-4 0.186}}
set wire_values(fast) {met1 {1.98e-4 0.918} met2 {1.35e-4 0.958} met3 {1.68e-4 0.0468} met4 {1.48e-4 0.0788}}
set wire_vias {mcon via via2 via3}
set via_resistance(slow) 4.66
set via_resistance(fast) 4.77

# Placement: at 0.53 the trial layouts left the clock tree 0.1 ns more of its
# insertion limit and 0.06 ns more of its skew limit than at 0.55 (run record 14)
set place_density 0.53
set utilization_target 45.0
set utilization_tolerance 3.0

# Clock tree: gates are found by their gated output and registers by Q. The
# tree is built by script from the budget in the clocking section of the
# specification: a root buffer at the port, middle buffers that stand
# together clock_middle_share of the way from the port to the middle of all
# heads, one for each upper buffer of at most clock_upper_fanout heads, which
# is drawn clock_upper_pull of the way from its heads to the middle buffers,
# so that no trunk wire runs from the port to the die's edges and none runs
# out past its heads and back; then branches of a head buffer, a branch
# buffer and leaves of at most clock_leaf_sinks registers. A gated branch has
# the clock gate, or one of its copies for each group of at most
# clock_gate_sinks of its registers, between head and branch buffer; a gate of
# at most clock_leaf_gate_most registers is copied into the leaves instead, one
# copy for each clock_gate_leaf_sinks of them, in branches of at most
# clock_leaf_gate_branch copies whose branch buffer drives the copies' own
# heads; at 0 no gate is copied into the leaves, and the register file's small
# gates are ordinary gated branches, since their copies, heads and branches
# drew 2.07 mW in run 17 (run record 17; attempts D, I and L2, run records 19
# and 21). Every gate has a head buffer of its own against it, and its branch
# buffer against its other side. An ungated branch takes at most
# clock_branch_sinks registers, and each SRAM clock pin has a branch of its
# own, sram_clock_offset um out from the SRAM's edge; both have a second buffer
# behind the head where a gated branch has its gate, so that every branch is as
# deep. Tree cells are then made larger, or get a copy, where their edge reads
# over clock_leaf_slew at the registers, over clock_trunk_slew on the trunk
# (root, middle and upper buffers, their copies and repeaters) or over
# clock_tree_slew elsewhere above the leaves, in ns at the slow corner on
# placed wires, in up to clock_speed_up_passes passes until none is left: routed
# leaves read up to a tenth slower, and sign-off allows 150 ps at the typical
# corner, about 0.58 of the slow one. A copy takes half of the loads and stands
# beside its cell, so it can't shorten a wire to loads that lie together far
# away: a trunk net that still reads over clock_repeat_slew, whose loads' middle
# lies more than clock_repeat_reach um away and further than their own spread,
# gets a repeater halfway to that middle instead, moved back towards its driver
# until it is clock_repeat_macro_clearance um clear of every SRAM. The trunk's
# limits keep its routed edges under the specification's 0.40 ns on clock nets
# (clocking section) with a margin for the wire that routing adds; repeating
# every trunk net over 0.30 ns instead gave chains of repeaters and 4.14 ns of
# insertion at the tree stage (run record 35, layout 1). Early branches are
# then slowed by the slowing cells at their heads or leaves, down to
# clock_balance_margin before the latest branch, at the tree stage and again on
# global routes, where a gated branch buffer is slowed only while its edge
# reads at most clock_branch_balance_slew: global routes read the ruled branch
# nets about a third lighter than extraction: a branch buffer slowed while it
# read 0.30 ns there read 0.465 ns routed (run record 35, layout 4). The tree's
# cells keep clock_cell_padding
# sites free on each side for the wide wires' pin access. No slowing cell is
# clkbuf_1, whose input pin lies at its right edge and output at its left: in
# a row of head, second buffer and branch buffer its two ruled nets cross
# within 1.4 um, where the rule's spacing can't be kept
set register_output Q
set clock_gate_output GCLK
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set clock_trunk_buffer sky130_fd_sc_hd__clkbuf_16
set clock_head_buffer sky130_fd_sc_hd__clkbuf_8
set clock_gate_head_buffer sky130_fd_sc_hd__clkbuf_4
set clock_branch_buffer sky130_fd_sc_hd__clkbuf_16
set clock_leaf_buffer sky130_fd_sc_hd__clkbuf_8
set sram_clock_buffer sky130_fd_sc_hd__clkbuf_4
set sram_clock_offset 30.0
set clock_upper_fanout 8
set clock_upper_pull 0.5
set clock_middle_share 0.6
set clock_balance_margin 0.1
set clock_balance_slew 0.3
set clock_branch_balance_slew 0.22
set clock_cell_padding 1
set clock_slowing_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
}
set clock_branch_sinks 256
set clock_branch_span 600.0
set clock_leaf_sinks 24
set clock_gate_sinks 256
set clock_gate_span 600.0
set clock_gate_leaf_sinks 10
set clock_leaf_gate_most 0
set clock_leaf_gate_branch 12
set clock_leaf_span 150.0
set clock_leaf_slew 0.18
set clock_tree_slew 0.20
set clock_trunk_slew 0.28
set clock_repeat_slew 0.36
set clock_repeat_reach 300.0
set clock_repeat_macro_clearance 10.0
set clock_speed_up_passes 12
set clock_rule clock_double

# Timing repair behind the tree, margins in ns; of the 0.15 ns of hold kept on
# global routes about half is left at sign-off's extraction. Slew and load keep
# a share in percent on global routes, which read below extraction on some
# long nets
set setup_margin 0.1
set hold_margin 0.15
set slew_margin 15

# Global route: the same share of every layer kept back from the global router,
# and a larger share of the clock layers along the clock's first routes
set routing_adjustment {met1 0.1 met2 0.1 met3 0.1 met4 0.1}
set clock_corridor_layers {met3 met4}
set clock_corridor_share 0.5
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 60

# Pin ports whose abstract lacks the cell's own contact, kept free of the
# router's contacts
set contact_keepout_pins {sky130_fd_sc_hd__sdfstp_* SET_B}

# Detailed route: start only from a global route with no gcell edge beyond its
# tracks and with setup at the slow corner no worse than this, in ns
set route_least_setup -0.1

# Clock balance on the detailed routes: in up to clock_detail_rounds rounds,
# until the tree's own spread without derates is within clock_detail_spread,
# every branch is brought into a window of that width, or where none can do
# into the narrowest window from clock_detail_spread_least up, with a top at
# most clock_detail_top_reach above the least. A branch takes one slowing
# cell at its second buffer or branch buffer, or its group of branches one at
# their head. A change may not take the worst setup slack below that of the
# route stage, nor a hold slack below clock_detail_hold_floor, in ns on the
# flow's extraction. The budget is 0.3 ns: 20 ps are kept for the shift of
# a branch whose nets are routed again
set clock_detail_spread 0.28
set clock_detail_spread_least 0.20
set clock_detail_top_reach 0.05
set clock_detail_rounds 3
set clock_detail_hold_floor 0.05

# Clock route: tapered wire of the nets above the leaves may lie within this
# many um of a pin, as the clock wire rule allows; a piece farther out is kept
# off its layer, grown by the keep-out in um, while its net is routed again,
# for up to the given rounds, since each route can push a neighbour into taper
set clock_taper_reach 5.0
set clock_taper_keepout 2.0
set clock_taper_rounds 3

# Clock wire rule: other metal may come within the rule's spacing of a clock
# net above the leaves only where the gap lies wholly within this many um of a
# pin of that net; the route and balance stages route such a net again, clock
# first, for up to the given rounds
set clock_spacing_pin_reach 0.0
set clock_spacing_rounds 2

# Clock route: a net still over the antenna ratio after its diodes is routed
# again alone, up to this many rounds, with the top clock layer kept off its
# diodes and the cells over the ratio, grown by the keep-out in um
set clock_diode_rounds 2
set clock_diode_keepout 2.0
set bottom_layer met1
set top_layer met4

# Decap in every gap of three sites or more before detailed routing, fill cells
# in the rest at the finish; the gate area of each decap cell is the sum of
# W x L of its two devices in the kit's netlist, in um2
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set decap_gate_area {
    sky130_fd_sc_hd__decap_12 6.717 sky130_fd_sc_hd__decap_8 4.104 sky130_fd_sc_hd__decap_6 2.797
    sky130_fd_sc_hd__decap_4 1.491 sky130_fd_sc_hd__decap_3 0.838
}
set decap_gap_cells {sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Pictures, pixels across
set picture_width 900
