# OWN CHECKS ON BAD INPUTS
# As for revision A. The floorplan check of revision B also reads revision
# A's placed layout, which it is held to.

[[fault]]
name = "west_pin_off_revision_a"
build = "python3 tests/faults/move_pin.py build/jongsong_dem_b/4_place.def pt_valid --up-um 0.68"
command = "make REVISION=B check-placed"
says = "pt_valid at met3"
needs = ["build/jongsong_dem_b/4_place.def", "build/jongsong_dem/4_place.def"]

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/cut_scan_chain.py build/jongsong_dem_b/final.v u_status.stat_frame_done"
command = "make REVISION=B scan-sim"
says = "chain 4: the first bit did not arrive"
needs = ["build/jongsong_dem_b/final.v"]

[[fault]]
name = "status_register_never_reset"
build = "python3 tests/faults/hold_register.py build/jongsong_dem_b/final.v u_status.stat_overrun"
command = "make REVISION=B xprop-sim"
says = "outputs 00x0, expected 0000"
needs = ["build/jongsong_dem_b/final.v"]

[[fault]]
name = "map_data_register_never_reset"
build = "python3 tests/faults/hold_register.py build/jongsong_dem_b/final.v u_egress.map_data[5]"
command = "make REVISION=B xprop-sim"
says = "map_data 00000000000000X0, expected 0"
needs = ["build/jongsong_dem_b/final.v"]

[[fault]]
name = "delay_cell_in_clock_tree"
build = "python3 tests/faults/clock_delay_cell.py build/jongsong_dem_b/final.def u_status.stat_overrun"
command = "make REVISION=B clock-report"
says = "neither sinks nor tree cells"
needs = ["build/jongsong_dem_b/final.def", "build/jongsong_dem_b/final.spef"]

[[fault]]
name = "slope_key_shift"
patch = "tests/faults/slope_key_shift.patch"
command = "python3 tests/model_selftest.py"
says = "FAIL slope_key_is_exact_floor"

# SLOPE RECIPROCAL
# Bin 5's reciprocal one below ceil(2^31 / 11): the key of a difference that
# 11 divides falls one under its floor, so a later cell on the same sight
# line becomes the steepest. The terrain run's equal-slope frame shows it.
[[fault]]
name = "slope_reciprocal_bin5_low"
build = "python3 tests/faults/rtl_mutant.py rtl/dem_sweep_lane.sv \"32'd195225787,\" \"32'd195225786,\""
fails = "bench"

# CLOCK GATES
[[fault]]
patch = "tests/faults/bank_gate_open.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bank_gate_late.patch"
fails = "bench"

[[fault]]
name = "lane_gate_open"
patch = "tests/faults/lane_gate_open.patch"
command = "make REVISION=B gate-check"
says = "GATE CHECK FAIL lane 2"
needs = ["build/jongsong_dem_b/final.v"]

# STATUS FLAGS
# Each build changes one text of the RTL in the fault's own copy.
[[fault]]
name = "status_overrun_pulse"
build = "python3 tests/faults/rtl_mutant.py rtl/dem_status.sv 'stat_overrun    <= overrun || (stat_overrun && !stat_frame_done);' 'stat_overrun    <= overrun;'"
fails = "bench"

[[fault]]
name = "status_error_pulse"
build = "python3 tests/faults/rtl_mutant.py rtl/dem_status.sv 'stat_cfg_error  <= cfg_error || (stat_cfg_error && !stat_frame_done);' 'stat_cfg_error  <= cfg_error;'"
fails = "bench"

[[fault]]
name = "status_overrun_sticky"
build = "python3 tests/faults/rtl_mutant.py rtl/dem_status.sv '(stat_overrun && !stat_frame_done)' 'stat_overrun'"
fails = "bench"

[[fault]]
name = "status_error_sticky"
build = "python3 tests/faults/rtl_mutant.py rtl/dem_status.sv '(stat_cfg_error && !stat_frame_done)' 'stat_cfg_error'"
fails = "bench"

[[fault]]
name = "status_overrun_clear_early"
build = "python3 tests/faults/rtl_mutant.py rtl/dem_status.sv '(stat_overrun && !stat_frame_done)' '(stat_overrun && !frame_done)'"
fails = "bench"

[[fault]]
name = "status_overrun_clear_wins"
build = "python3 tests/faults/rtl_mutant.py rtl/dem_status.sv 'stat_overrun    <= overrun || (stat_overrun && !stat_frame_done);' 'stat_overrun    <= (overrun || stat_overrun) && !stat_frame_done;'"
fails = "bench"

[[fault]]
name = "status_error_clear_wins"
build = "python3 tests/faults/rtl_mutant.py rtl/dem_status.sv 'stat_cfg_error  <= cfg_error || (stat_cfg_error && !stat_frame_done);' 'stat_cfg_error  <= (cfg_error || stat_cfg_error) && !stat_frame_done;'"
fails = "bench"

[[fault]]
name = "status_overrun_no_reset"
build = "python3 tests/faults/rtl_mutant.py rtl/dem_status.sv \"stat_overrun    <= 1'b0;\" 'stat_overrun    <= stat_overrun;'"
fails = "bench"

[[fault]]
name = "status_error_no_reset"
build = "python3 tests/faults/rtl_mutant.py rtl/dem_status.sv \"stat_cfg_error  <= 1'b0;\" 'stat_cfg_error  <= stat_cfg_error;'"
fails = "bench"


# STEP FLAG
[[fault]]
name = "step_gap_term_removed"
build = "python3 tests/faults/rtl_mutant.py rtl/dem_sweep_lane.sv '|| gap_close && !gap_tilt_ok;' ';'"
fails = "bench"

[[fault]]
name = "step_tilt_test_inverted"
build = "python3 tests/faults/rtl_mutant.py rtl/dem_sweep_lane.sv '|| gap_close && !gap_tilt_ok;' '|| gap_close && gap_tilt_ok;'"
fails = "bench"

[[fault]]
name = "step_rules_anded"
build = "python3 tests/faults/rtl_mutant.py rtl/dem_sweep_lane.sv '|| gap_close && !gap_tilt_ok;' '&& gap_close && !gap_tilt_ok;'"
fails = "bench"

[[fault]]
name = "step_span_one"
build = "python3 tests/faults/rtl_mutant.py rtl/dem_sweep_lane.sv '|| gap_close && !gap_tilt_ok;' \"|| entry_observed && previous_valid && gap_span >= 4'd1 && gap_span <= 4'd9 && !gap_tilt_ok;\""
fails = "bench"

[[fault]]
name = "step_span_ten"
build = "python3 tests/faults/rtl_mutant.py rtl/dem_sweep_lane.sv '|| gap_close && !gap_tilt_ok;' \"|| entry_observed && previous_valid && gap_span >= 4'd2 && gap_span <= 4'd10 && !gap_tilt_ok;\""
fails = "bench"

[[fault]]
name = "step_at_bound"
build = "python3 tests/faults/rtl_mutant.py rtl/dem_sweep_lane.sv '|| gap_close && !gap_tilt_ok;' \"|| gap_close && !({3'd0, gap_magnitude} < gap_bound);\""
fails = "bench"

[[fault]]
name = "gap_close_span_one"
build = "python3 tests/faults/rtl_mutant.py rtl/dem_sweep_lane.sv \"gap_span >= 4'd2 && gap_span <= 4'd9;\" \"gap_span >= 4'd1 && gap_span <= 4'd9;\""
fails = "bench"

[[fault]]
name = "gap_close_span_ten"
build = "python3 tests/faults/rtl_mutant.py rtl/dem_sweep_lane.sv \"gap_span >= 4'd2 && gap_span <= 4'd9;\" \"gap_span >= 4'd2 && gap_span <= 4'd10;\""
fails = "bench"

[[fault]]
name = "tilt_test_strict"
build = "python3 tests/faults/rtl_mutant.py rtl/dem_sweep_lane.sv \"{3'd0, gap_magnitude} <= gap_bound;\" \"{3'd0, gap_magnitude} < gap_bound;\""
fails = "bench"

[[fault]]
name = "gap_span_wraps"
build = "python3 tests/faults/rtl_mutant.py rtl/dem_sweep_lane.sv \"gap_span != 4'd10\" \"1'b1\""
fails = "bench"

[[fault]]
name = "gap_height_from_min"
build = "python3 tests/faults/rtl_mutant.py rtl/dem_sweep_lane.sv 'previous_height <= word_max;' 'previous_height <= word_min;'"
fails = "bench"

[[fault]]
name = "gap_crosses_sectors"
build = "python3 tests/faults/rtl_mutant.py rtl/dem_sweep_lane.sv 'if (entry_bin == LAST_BIN) begin' \"if (1'b0) begin\""
fails = "bench"

# LOCAL RESETS AND LANE COPIES
# The lane reset faults change no port, so only the lane gate check sees them.
[[fault]]
patch = "tests/faults/bank_local_reset.patch"
fails = "bench"

[[fault]]
name = "lane_reset_late"
patch = "tests/faults/lane_reset_late.patch"
command = "make REVISION=B gate-check"
says = "GATE CHECK FAIL lane 3"
needs = ["build/jongsong_dem_b/final.v"]

[[fault]]
name = "lane_gate_without_reset"
build = "python3 tests/faults/rtl_mutant.py rtl/jongsong_dem.sv '(lane_start | lane_busy[1] | ~lane_rst_n[1])' '(lane_start | lane_busy[1])'"
command = "make REVISION=B gate-check"
says = "GATE CHECK FAIL lane 1"
needs = ["build/jongsong_dem_b/final.v"]

[[fault]]
name = "sweep_height_other_buffer"
build = "python3 tests/faults/rtl_mutant.py rtl/dem_grid_ctrl.sv 'sweep_height[lane]    <= stored_height[launch_buf];' 'sweep_height[lane]    <= stored_height[lane == 2 ? ~launch_buf : launch_buf];'"
fails = "bench"

[[fault]]
name = "threshold_copy_never_loaded"
build = "python3 tests/faults/rtl_mutant.py rtl/dem_grid_ctrl.sv 'sweep_threshold[lane] <= stored_threshold[launch_buf];' 'sweep_threshold[lane] <= lane == 1 ? sweep_threshold[lane] : stored_threshold[launch_buf];'"
fails = "bench"

# LANE GATE IN THE NETLIST
[[fault]]
name = "lane_gate_open_in_netlist"
build = "python3 tests/faults/lane_gate_open_netlist.py build/jongsong_dem_b/final.v 2"
command = "make REVISION=B gate-check"
says = "GATE CHECK FAIL on: netlist"
needs = ["build/jongsong_dem_b/final.v"]

# POWER CLOCK GATES
# The gate check fails on a gate that never holds its clock, on an enable
# tied in the netlist, and on the configuration gate without its reset term.
[[fault]]
name = "power_gate_enable_tied_in_netlist"
build = "python3 tests/faults/gate_enable_tied.py build/jongsong_dem_b/final.v u_rotate.g_stage_gate[1].u_gate"
command = "make REVISION=B gate-check"
says = "GATE CHECK FAIL u_rotate.g_stage_gate[1].u_gate.u_cell has a constant enable"
needs = ["build/jongsong_dem_b/final.v"]

[[fault]]
name = "power_gate_enable_high"
build = "python3 tests/faults/rtl_mutant.py rtl/dem_bin.sv '.enable      (stage_point[stage]),' \".enable      (1'b1),\""
command = "make REVISION=B gate-check"
says = "never holding the clock"
needs = ["build/jongsong_dem_b/final.v"]

[[fault]]
name = "config_gate_without_reset"
build = "python3 tests/faults/rtl_mutant.py rtl/dem_config.sv '.enable      (cfg_write | ~rst_n),' '.enable      (cfg_write),'"
command = "make REVISION=B gate-check"
says = "GATE CHECK FAIL gate u_config.u_shadow_gate"
needs = ["build/jongsong_dem_b/final.v"]

# SPARE CELLS AND SPARE FLOPS
[[fault]]
name = "spare_input_open"
build = "python3 tests/faults/spare_input_open.py build/jongsong_dem_b/final.def spare_sweep_5_nand2_2_0 B"
command = "make REVISION=B spare-report"
says = "spare_sweep_5_nand2_2_0: input B is open"
needs = ["build/jongsong_dem_b/final.def", "build/jongsong_dem_b/4_place.def", "build/synth/jongsong_dem.v"]

[[fault]]
name = "spare_output_used"
build = "python3 tests/faults/spare_output_used.py build/jongsong_dem_b/final.def spare_sweep_5_inv_2_0 Y u_status.stat_overrun"
command = "make REVISION=B spare-report"
says = "spare_sweep_5_inv_2_0: output Y drives u_status.stat_overrun"
needs = ["build/jongsong_dem_b/final.def", "build/jongsong_dem_b/4_place.def", "build/synth/jongsong_dem.v"]

[[fault]]
name = "spare_a21oi_gone_near_lane_3"
build = "python3 tests/faults/remove_spares_near.py build/jongsong_dem_b/final.def u_lane_3.decide_longest a21oi_2 110"
command = "make REVISION=B spare-report"
says = "from a free a21oi_ spare"
needs = ["build/jongsong_dem_b/final.def", "build/jongsong_dem_b/4_place.def", "build/synth/jongsong_dem.v"]

[[fault]]
name = "spare_flop_behind_lane_gate"
build = "python3 tests/faults/spare_clock_moved.py build/jongsong_dem_b/final.def spare_sweep_20_sdfxtp_1_0 u_lane_2.busy"
command = "make REVISION=B spare-report"
says = "is behind the clock gate u_lane_gate_2"
needs = ["build/jongsong_dem_b/final.def", "build/jongsong_dem_b/4_place.def", "build/synth/jongsong_dem.v"]

[[fault]]
name = "spare_flop_output_to_logic"
build = "python3 tests/faults/spare_flop_output_shared.py build/jongsong_dem_b/final.def spare_sweep_20_sdfxtp_1_0 u_status.stat_overrun"
command = "make REVISION=B spare-report"
says = "spare_sweep_20_sdfxtp_1_0: output Q drives u_status.stat_overrun"
needs = ["build/jongsong_dem_b/final.def", "build/jongsong_dem_b/4_place.def", "build/synth/jongsong_dem.v"]
