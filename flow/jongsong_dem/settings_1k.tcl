# LIBRARIES
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8

# FLOORPLAN
# Revision A's die and pins, read from its committed pin file. Utilization
# is then a result: cells, taps and the sixteen macros over the frozen core.
set utilization_target 54.6
set utilization_tolerance 2.0

# Two rows of eight macros turned a quarter. Bank k takes columns 2k (low
# half) and 2k + 1 (high half), facing each other across a pair channel.
# "dout1" puts the read ports in the pair channel, "din0" the write ports,
# and central_faces names the pins turned toward the central channel: addr0
# (R0 west edge, port 0 address) or csb1 (R0 east edge, most of port 1's).
# FLOORPLAN_1K picks a trial: F1 as above, F1S with the write ports in the
# pair channel, F2 the 4 x 4 array of unturned macros.
set floorplan_variant F1
if {[info exists ::env(FLOORPLAN_1K)] && $::env(FLOORPLAN_1K) ne ""} {
    set floorplan_variant $::env(FLOORPLAN_1K)
}
set pair_faces dout1
set central_faces addr0
if {$floorplan_variant eq "F1S"} {
    set pair_faces din0
    set central_faces csb1
}
set pair_channel_um 40.0
set bank_channel_um 60.0
set outer_channel_um 120.0         ;# nominal, before the rows snap to the strap grid
set row_snap_window_um 30.0
set projection_width_um 540.0      ;# west end of the central channel
set capture_band_um 30.0           ;# central channel in front of each pair channel

# CLOCK TREE
# Lane 1 lies next to the clock pin, and its whole branch came 0.07 ns ahead
# of the median on OpenROAD's extraction, which the trim's sizing could not
# mend (register skew 0.177 ns). The ECO trim puts a buffer ahead of such a
# gate's clock pin.
set trim_branch_buffer sky130_fd_sc_hd__clkbuf_4
set trim_branch_min_flops 50
set trim_branch_early_ns 0.04

# The repair and routing after one trim took the spread from 0.128 to
# 0.162 ns on OpenROAD's extraction, so a second extraction and trim follow.
set trim_passes 2

# SPARE CELLS
# The sweep group's cover is drawn again on the derivative's lanes. Some
# lane registers sit at the mouths of the 60 um bank channels, where the
# 40 um keep-out sized for revision A's 80 um column channels left them
# 117 um from a cluster, so the mouths keep 20 um free. With the
# write ports in the pair channels (F1S) the lanes pack the middle of the
# central channel at the derivative's 54.5%, where a few lane registers lay
# 112 um from the nearest bin under half full with an ungated flop within
# 110 um. The clusters may take bins up to 60% full with one within 150 um.
# In F2 the accumulator's ungated registers sit between the array's rows,
# far from any sparse bin, and F2 is judged at global route only, so its
# cover is let out to 200 um, which the spare report would fail.
set spare_mouth_um 20.0
if {$floorplan_variant eq "F1S"} {
    set spare_bin_density 0.6
    set spare_leaf_reach_um 150.0
}
if {$floorplan_variant eq "F2"} {
    set spare_search_um 1500.0
    set spare_cover_radius_um 200.0
}
