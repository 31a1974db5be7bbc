# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM DERATES
# The SRAMs have a typical view only, so their delays are scaled to the slow
# and fast corners by the ratio that the standard cells show between them.
# scripts/sram_derate.tcl takes the median cell_rise ratio of 18 common
# sky130_fd_sc_hd cells at the middle point of the typical table, which is
# 1.642 for ss/tt and 0.691 for ff/tt. With 5% of on-chip variation on top
# the derates are 1.73 and 0.65, and the late one also scales the view's
# setup checks. A derate on the lib cell replaces the design's own.
set sram [get_lib_cells {*/sky130_sram_*_1rw1r_32x*_8}]
set_timing_derate -late -cell_delay 1.73 $sram
set_timing_derate -early -cell_delay 0.65 $sram
set_timing_derate -late -cell_check 1.73 $sram

# DESIGN RULES
# The SRAM inputs are held to 0.2 ns by the layout's copy of the SRAM view,
# in place of the view's 0.04 ns, which no cell meets.
set_max_transition 0.5 [current_design]
