# LIBRARIES
set site_name unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set dont_use_cells {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}

# FLOORPLAN
set utilization_target 42.0        ;# cells, taps and macros over the core, percent
set utilization_tolerance 0.5      ;# measured on the global placement
set aspect_ratio 2.0               ;# core width over height

# Sizing cell area in um2. "netlist" takes the synthesized netlist with every
# flop counted as its scan twin. A number freezes the outline so that both
# revisions share it.
#
# At RTL freeze this is the standard-cell area of revision A's placed layout
# (4_place.def) without taps and fill, as check_floorplan prints it in layout
# mode. The floorplan then sizes the core as
#   (cells + macros x (1 - tap share)) / (0.42 - tap share)
# with a tap share of 1.2512 um2 per 2 x 14 um x 2.72 um of row, and cuts it
# into whole rows and sites at twice the height in width.
# Frozen at RTL freeze from the placed revision A layout of run a3 (flow of
# commit ffdc8fa): 404,235 um2 of standard cells without taps or fill.
set cell_area_um2 404235

set revision A
# Height of the north strip that revision B cedes. "auto" takes the height at
# which revision B holds the sizing area at its own target, rounded up to rows.
#
# At RTL freeze this is fixed from the frozen cell area and the core width W
# that it gives. Revision B keeps the cells and macros and the taps outside
# the strip, so its core height is
#   (cells + macros x (1 - tap share)) / (0.47 - tap share) / W
# and the strip is the rest of revision A's core height, rounded up to whole
# rows. The floorplan records it as strip_for_revision_b_um (exact) and
# north_strip_um (rounded) while this setting is "auto".
# Frozen with the cell area above: 199.31 um exact, 74 rows.
set north_strip_um 201.28
set revision_b_target 47.0

set west_band_um 420.0             ;# ingress, configuration and projection
set west_band_units {u_ingress u_config u_rotate u_bin}
set column_channel_um 80.0
set central_channel_um 400.0       ;# lanes, accumulator, egress
set core_margin_um 10.12           ;# die edge to core, 22 sites
set core_margin_rows 4

# Macro top edges sit 0.8 um above a multiple of the 6.9 um global routing
# cell (15 met2 pitches). Columns of these SRAMs route there, and overflowed
# at offsets of 2.5 and 3.6 um.
set gcell_um 6.9
set macro_top_over_gcell_um 0.8
set macro_halo_um 10.0
set capture_band_um 20.0           ;# capture registers in front of dout1

set tap_distance_um 14.0           ;# the kit allows 15 um from a cell to a tap

# PINS
set pin_layer_vertical_edge met3   ;# west and east
set pin_layer_horizontal_edge met2 ;# north and south
set pin_pitch_west_east_um 4.08
set pin_pitch_south_um 9.2
set pin_pitch_north_um 9.2
set pin_size_um {0.3 2.0}

# POWER GRID
set rail_width_um 0.48
set met4_strap_width_um 1.6
set met4_strap_pitch_um 54.28
set met5_strap_width_um 3.2
set met5_strap_pitch_um 54.4
set met5_strap_offset_um 13.6

# SCAN
set scan_chain_count 8
set scan_chain_balance_pct 5.0
set scan_band_um 40.0              ;# height of one serpentine band
set scan_chain_spare_slack 3       ;# spare flops a chain may take over an even share
set scan_enable_leaf_fanout 24
set scan_enable_branch_fanout 12
set scan_enable_buffer sky130_fd_sc_hd__buf_4

# PARASITIC ESTIMATES
# Placement and global routing time the wires with these values. The
# technology LEF gives 0.082 fF/um on met2 and met3, but the routed block,
# extracted with the kit's maximum rules, averaged 0.19 fF/um (385 pF over
# 2.04 m of signal wire), so repairs aimed too low. The resistance is the
# LEF's mean of met2 and met3.
set wire_capacitance_ff_per_um 0.19
set wire_resistance_ohm_per_um 0.52
set cut_resistance_ohm {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# PLACEMENT
set place_density 0.55
set conb_padding_sites 1

# CLOCK TREE
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_leaf_min_flops 0         ;# smaller leaves are merged into a neighbour
set cts_repair_skew_ns 0.08
set setup_margin_ns 0.05
set hold_margin_ns 0.1
set power_recovery_margins_ns {0.05 0.1 0.2}  ;# setup slack that power recovery leaves, the first that holds
set routed_clock_skew_ns 0.10      ;# routed repair's aim, under the 0.15 ns register skew target
set clock_skew_limit_ns 0.15       ;# register skew of the final layout
set trim_sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set trim_skew_ns 0.09              ;# ECO trim's aim, for sign-off's wider reading
set trim_leaves 30                 ;# leaves at each end outside the band whose buffers a round tries
set trim_levels 8                  ;# tree levels above each such register that are tried
set trim_gain 0.001                ;# least share of the excess that a round takes off
set trim_rounds 100
set trim_passes 1                  ;# extractions, each followed by sizing and routing
set trim_register_slew_ns 0.18     ;# at ss, about 0.13 ns at typical

# ROUTING
set signal_layers met1-met4
set clock_layers met3-met4
set power_only_layers {met5}
set routing_adjustment {met1 0.45 met2 0.35 met3 0.2 met4 0.1}
set routed_hold_margin_ns 0.03
set clock_input_slew_ns 0.45      ;# 10% below the limit, for sign-off's extraction
set antenna_margin 30
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# SPARE CELLS
# Each cluster holds the mix once, and the tie cell that holds its inputs
# low. The lanes, the egress and the status unit get as many clusters as it
# takes to put every listed register within spare_distance_um of a free spare
# of each core kind, on the denser revision B; the other groups keep a fixed
# count. The mix and the counts are derived in the specification.
set spare_mix {
    sdfxtp_1 2
    nand2_2 2
    nor2_2 1
    a21oi_2 1
    o21ai_2 1
    inv_2 1
    inv_4 1
    buf_2 1
    buf_8 1
    mux2_2 1
    conb_1 1
}
set spare_core_kinds {nand2_ nor2_ a21oi_ o21ai_ inv_ buf_8 sdfxtp_}
set spare_distance_um 100.0
set spare_distance_registers {
    u_lane_*.window_* u_lane_*.fill_* u_lane_*.decide_* u_lane_*.anchor_* u_lane_*.cell_*
    u_egress.* u_status.*
}
set spare_cover_group sweep
set spare_cover_clusters 37
set spare_cover_radius_um 85.0     ;# cluster centre to register, before legalization
set spare_groups {
    projection {u_ingress u_rotate u_bin} 6
    accumulator {u_accum u_grid_ctrl} 5
}
set spare_tie_master sky130_fd_sc_hd__conb_1
set spare_mouth_um 40.0            ;# keep-out in front of each column channel's ends
set spare_cluster_reach_um 20.0    ;# half side of a legalized cluster
set spare_bin_um 20.0
set spare_bin_density 0.5
set spare_search_um 200.0
set spare_leaf_flops 1 
set spare_leaf_reach_um 110.0
set spare_clock_stub_um 250.0      ;# leaf driver to spare flop clock pin, Manhattan
set spare_stub_allowance_um 10.0   ;# between the flow's centre-to-centre stub and the pin-to-pin one
set spare_leaf_min_flops 4         ;# ordinary flops on a leaf that takes spare flops
set spare_flops_per_leaf 4
