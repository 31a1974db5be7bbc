# OWN CHECKS ON BAD INPUTS, RELEASE 1.2
# Each build remakes the patched copy, or damages a built file of the ECO
# layout, in the fault's own copy of the project.

# NEW STATUS LOGIC
[[fault]]
name = "eco_status_overrun_pulse"
build = "make -B eco-source && python3 tests/faults/eco_mutant.py build/eco/src/rtl/dem_status.sv 'stat_overrun    <= overrun || (stat_overrun && !stat_frame_done);' 'stat_overrun    <= overrun;'"
fails = "bench"

[[fault]]
name = "eco_status_error_pulse"
build = "make -B eco-source && python3 tests/faults/eco_mutant.py build/eco/src/rtl/dem_status.sv 'stat_cfg_error  <= cfg_error || (stat_cfg_error && !stat_frame_done);' 'stat_cfg_error  <= cfg_error;'"
fails = "bench"

[[fault]]
name = "eco_status_overrun_sticky"
build = "make -B eco-source && python3 tests/faults/eco_mutant.py build/eco/src/rtl/dem_status.sv '(stat_overrun && !stat_frame_done)' 'stat_overrun'"
fails = "bench"

[[fault]]
name = "eco_status_error_sticky"
build = "make -B eco-source && python3 tests/faults/eco_mutant.py build/eco/src/rtl/dem_status.sv '(stat_cfg_error && !stat_frame_done)' 'stat_cfg_error'"
fails = "bench"

[[fault]]
name = "eco_status_overrun_clear_early"
build = "make -B eco-source && python3 tests/faults/eco_mutant.py build/eco/src/rtl/dem_status.sv '(stat_overrun && !stat_frame_done)' '(stat_overrun && !frame_done)'"
fails = "bench"

[[fault]]
name = "eco_status_overrun_clear_wins"
build = "make -B eco-source && python3 tests/faults/eco_mutant.py build/eco/src/rtl/dem_status.sv 'stat_overrun    <= overrun || (stat_overrun && !stat_frame_done);' 'stat_overrun    <= (overrun || stat_overrun) && !stat_frame_done;'"
fails = "bench"

[[fault]]
name = "eco_status_error_clear_wins"
build = "make -B eco-source && python3 tests/faults/eco_mutant.py build/eco/src/rtl/dem_status.sv 'stat_cfg_error  <= cfg_error || (stat_cfg_error && !stat_frame_done);' 'stat_cfg_error  <= (cfg_error || stat_cfg_error) && !stat_frame_done;'"
fails = "bench"

[[fault]]
name = "eco_status_overrun_no_reset"
build = "make -B eco-source && python3 tests/faults/eco_mutant.py build/eco/src/rtl/dem_status.sv \"stat_overrun    <= 1'b0;\" 'stat_overrun    <= stat_overrun;'"
fails = "bench"

[[fault]]
name = "eco_status_error_no_reset"
build = "make -B eco-source && python3 tests/faults/eco_mutant.py build/eco/src/rtl/dem_status.sv \"stat_cfg_error  <= 1'b0;\" 'stat_cfg_error  <= stat_cfg_error;'"
fails = "bench"

# CLOCK GATES AND THE LANE GATE CHECK ON THE PATCHED COPY
[[fault]]
patch = "tests/faults/bank_gate_open.patch"
build = "make -B eco-source"
fails = "bench"

[[fault]]
name = "lane_gate_open"
patch = "tests/faults/lane_gate_open.patch"
build = "make -B eco-source"
command = "make ECO=1 gate-check"
says = "GATE CHECK FAIL lane 2"

# ECO LAYOUT
[[fault]]
name = "west_pin_on_east_edge"
build = "python3 tests/faults/move_pin.py build/jongsong_dem_eco/final.def pt_valid --to-edge east"
command = "make ECO=1 check-layout"
says = "pt_valid on the east edge"
needs = ["build/jongsong_dem_eco/final.def", "build/jongsong_dem/4_place.def", "build/jongsong_dem/4_place.def"]

[[fault]]
name = "scan_chain_cut"
build = "make -B eco-source && python3 tests/faults/cut_scan_chain.py build/jongsong_dem_eco/final.v u_status.stat_frame_done"
command = "make ECO=1 scan-sim"
says = "chain 3: the first bit did not arrive"
needs = ["build/jongsong_dem_eco/final.v"]

[[fault]]
name = "status_register_never_reset"
build = "make -B eco-source && python3 tests/faults/hold_register.py build/jongsong_dem_eco/final.v u_status.stat_overrun"
command = "make ECO=1 xprop-sim"
says = "outputs 00x0, expected 0000"
needs = ["build/jongsong_dem_eco/final.v"]

[[fault]]
name = "delay_cell_in_clock_tree"
build = "python3 tests/faults/clock_delay_cell.py build/jongsong_dem_eco/final.def u_status.stat_overrun"
command = "make ECO=1 clock-report"
says = "neither sinks nor tree cells"
needs = ["build/jongsong_dem_eco/final.def", "build/jongsong_dem_eco/final.spef"]

# SPARES OF THE PATCH
[[fault]]
name = "spare_output_used"
build = "python3 tests/faults/spare_output_used.py build/jongsong_dem_eco/final.def spare_status_pins_inv_2_0 Y u_status.stat_overrun"
command = "make ECO=1 spare-report"
says = "spare_status_pins_inv_2_0: output Y drives u_status.stat_overrun"
needs = ["build/jongsong_dem_eco/final.def", "build/jongsong_dem/4_place.def", "build/synth/jongsong_dem.v"]

[[fault]]
name = "planned_spare_input_open"
build = "python3 tests/faults/spare_input_open.py build/jongsong_dem_eco/final.def spare_lane_0_0_nand2_2_0 B"
command = "make ECO=1 spare-report"
says = "spare_lane_0_0_nand2_2_0: B is on None, the plan gives eco_status_done_inverted"
needs = ["build/jongsong_dem_eco/final.def", "build/jongsong_dem/4_place.def", "build/synth/jongsong_dem.v"]

# MASKS AND CLOCK WIRING
[[fault]]
name = "base_layer_changed"
build = "python3 tests/faults/gds_add_shape.py build/jongsong_dem_eco/final.gds 66 20"
command = "make mask-diff"
says = "mask_diff: base layers changed: 66/20 poly"
needs = ["build/jongsong_dem/final.gds", "build/jongsong_dem_eco/final.gds"]

[[fault]]
name = "clock_wire_moved"
build = "python3 tests/faults/move_clock_wire.py build/jongsong_dem_eco/final.def clk"
command = "make clock-wiring"
says = "clock_wiring: clk: wiring differs"
needs = ["build/jongsong_dem/final.def", "build/jongsong_dem_eco/final.def"]
