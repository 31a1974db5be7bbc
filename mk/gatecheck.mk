# CLOCK GATE CHECK
# The sweep lanes' clocks reach no port or macro pin, so the testbench can't
# judge their gates. This simulation counts the edges at each lane gate cell
# and replays every functional case, on the RTL and on the final netlist, and
# both must pass. GATE_CHECK_ARGS takes its fault plusargs. It also counts
# the edges of each power gate, whose enable must not be constant in the
# netlist.
GATE_CHECK_CASES := workload terrain repeats config overrun reset random1 random2 random3 status step
GATE_CHECK_DIR ?= $(SIM_DIR)/gate_check
GATE_CHECK_NETLIST ?= $(FINAL_NETLIST)
GATE_CHECK_PROBES := $(GATE_CHECK_DIR)/netlist/gate_check_probes.svh
GATE_CHECK_ARGS ?=

# The power gates of release 3.1. Those of the configuration unit hold its
# local reset in their enable, so they must pass every local reset edge.
POWER_GATES := u_config.u_shadow_gate u_config.u_active_gate \
    $(foreach stage,0 1 2,u_rotate.g_stage_gate[$(stage)].u_gate) \
    $(foreach stage,0 1 2,u_bin.g_stage_gate[$(stage)].u_gate)
POWER_GATES_RESET := u_config.u_shadow_gate u_config.u_active_gate

# The 1 KB derivative's sixteen macro gates, one per macro where revision A
# has one per bank. They are counted with the power gates, must pass every
# edge of rst_n, and the SRAM model's own gate check judges every macro
# clock pin as in the block's testbench.
ifeq ($(REVISION),1K)
MACRO_GATES := $(foreach buffer,0 1,$(foreach bank,0 1 2 3,$(foreach half,lo hi,u_bank_$(buffer)_$(bank).u_gate_$(half))))
GATE_CHECK_DEFINES := -DGATE_CHECK_MACROS
GATE_CHECK_LABEL := power and macro gates
else
MACRO_GATES :=
GATE_CHECK_DEFINES :=
GATE_CHECK_LABEL := power gates
endif
GATE_PROBE_ARGS := --reset $(POWER_GATES_RESET) $(if $(MACRO_GATES),--reset-now $(MACRO_GATES))

# The netlist's gate cells and the registers that the check reads, found by
# their instance names: one gate cell per lane, the lane start register, and
# each lane's busy and last-cell registers.
.PHONY: gate-check-probes
gate-check-probes:
	test -f $(GATE_CHECK_NETLIST)
	mkdir -p $(dir $(GATE_CHECK_PROBES))
	awk '$$1 ~ /__s?dlclkp_[0-9]+$$/ && $$2 ~ /^\\u_lane_gate_[0-3]\./ { \
	         lane = $$2; sub(/^\\u_lane_gate_/, "", lane); lane = substr(lane, 1, 1); gates[lane]++; \
	         print "`define LANE_CLOCK_" lane " dut." $$2 " .GCLK"; \
	         print "`define LANE_ENABLE_" lane " dut." $$2 " .GATE" } \
	     $$1 ~ /__s?e?df[a-z]*_[0-9]+$$/ && $$2 ~ /^\\u_grid_ctrl\.lane_start(\$$.*)?$$/ { \
	         starts++; print "`define LANE_START dut." $$2 " .Q" } \
	     $$1 ~ /__s?e?df[a-z]*_[0-9]+$$/ && $$2 ~ /^\\u_lane_[0-3]\.(busy|cell_last)(\$$.*)?$$/ { \
	         lane = $$2; sub(/^\\u_lane_/, "", lane); lane = substr(lane, 1, 1); \
	         kind = $$2 ~ /\.busy/ ? "LANE_BUSY_" : "CELL_LAST_"; registers[kind lane]++; \
	         print "`define " kind lane " dut." $$2 " .Q" } \
	     END { for (lane = 0; lane < 4; lane++) \
	               if (gates[lane] != 1 || registers["LANE_BUSY_" lane] != 1 || registers["CELL_LAST_" lane] != 1) bad = bad " " lane; \
	           if (bad != "" || starts != 1) { \
	               printf "GATE CHECK FAIL the netlist lacks or repeats the gate cell or registers of lanes%s, or has %d lane start registers\n", bad, starts; \
	               exit 1 } }' \
	    $(GATE_CHECK_NETLIST) > $(GATE_CHECK_PROBES).tmp
	python3 scripts/gate_probes.py --netlist $(GATE_CHECK_NETLIST) $(GATE_PROBE_ARGS) \
	    --out $(dir $(GATE_CHECK_PROBES))power_gate_probes.svh $(POWER_GATES) $(MACRO_GATES)
	mv $(GATE_CHECK_PROBES).tmp $(GATE_CHECK_PROBES)

.PHONY: gate-check
gate-check:
	mkdir -p $(GATE_CHECK_DIR)/rtl $(GATE_CHECK_DIR)/netlist
	rm -f $(GATE_CHECK_PROBES) $(dir $(GATE_CHECK_PROBES))power_gate_probes.svh
	python3 scripts/gate_probes.py $(GATE_PROBE_ARGS) --out $(GATE_CHECK_DIR)/rtl/power_gate_probes.svh $(POWER_GATES) $(MACRO_GATES)
	failed=""; \
	$(MAKE) --no-print-directory gate-check-probes || failed=" netlist"; \
	for design in rtl netlist; do \
	    if [ $$design = rtl ]; then sources="$(RTL_FILES)"; defines="-I$(GATE_CHECK_DIR)/rtl"; \
	    else sources="$(GATE_CHECK_NETLIST)"; defines="-DGATE_CHECK_NETLIST -I$(dir $(GATE_CHECK_PROBES))"; \
	         test -f $(GATE_CHECK_PROBES) || continue; fi; \
	    for name in $(GATE_CHECK_CASES); do \
	        log=$(GATE_CHECK_DIR)/$$design/$$name.log; \
	        status=0; \
	        $(SIM_TOOL) $(CELL_MODELS) $(SRAM_MODEL) $$defines $(GATE_CHECK_DEFINES) $$sources scripts/gate_check_sim.sv --top gate_check_tb \
	            +test=$$name $(GATE_CHECK_ARGS) > $$log 2>&1 || status=1; \
	        echo "$$design $$name:"; \
	        grep -E '^(fault|case|lane|SRAM clock gates|MISMATCH|GATE CHECK)' $$log | awk '!/^(GATE CHECK FAIL lane|MISMATCH)/ || shown++ < 3'; \
	        grep -E '^gate ' $$log | awk '{ gates++; if ($$3 + 0 < $$6 + 0) held++ } END { printf "$(GATE_CHECK_LABEL): %d of %d held the clock in some cycles\n", held, gates }'; \
	        grep -q '^GATE CHECK PASS' $$log || status=1; \
	        ! grep -q 'FAIL' $$log || status=1; \
	        if [ $$status -ne 0 ] && [ "$${failed% $$design}" = "$$failed" ]; then failed="$$failed $$design"; fi; \
	    done; \
	done; \
	if [ -n "$$failed" ]; then echo "GATE CHECK FAIL on:$$failed (netlist $(GATE_CHECK_NETLIST))"; exit 1; fi; \
	echo "GATE CHECK PASS $(words $(GATE_CHECK_CASES)) cases on the RTL and on the netlist $(GATE_CHECK_NETLIST)"
