[files]
synth = "$synth"
def = "$layout/final.def"
gds = "$layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# Reset and scan budgets are derived in the integration notes, section Port timing.
[[timing.port]]
name = "pt_*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "map_*"
modes = ["shift", "capture"]
output_ns = [0.0, 6.25]

[[timing.port]]
name = "stat_*"
modes = ["shift", "capture"]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = ["scan_in*", "scan_en"]
input_pct = [0, 50]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_out*"
output_pct = [0, 50]
load_ff = 10

[[timing.port]]
name = ["clk", "scan_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["test_mode", "scan_en"]
driver = "sky130_fd_sc_hd__buf_2"

