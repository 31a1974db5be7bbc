# LIBRARIES
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8

# FLOORPLAN
# Revision A's outline and pins, read from its final layout. Utilization is
# then a result: cells, taps and the sixteen macros over the frozen core.
set utilization_target 54.6
set utilization_tolerance 2.0
set outline_from_revision_a 1

# Two rows of eight macros turned a quarter. Bank k takes columns 2k (low
# half) and 2k + 1 (high half), facing each other across a pair channel.
# "dout1" puts the read ports in the pair channel, "din0" the write ports.
set pair_faces dout1
set pair_channel_um 40.0
set bank_channel_um 60.0
set outer_channel_um 120.0         ;# nominal, before the rows snap to the strap grid
set row_snap_window_um 30.0
set projection_width_um 540.0      ;# west end of the central channel
set capture_band_um 20.0

# POWER GRID
# A VPWR met5 strap must lie over one vccd1 met4 side of every turned macro,
# and VGND reaches the outer vssd1 ring by met4 stubs through the halo.
set macro_strap_min_overlap_um 1.0
set vgnd_stub_width_um 1.6
