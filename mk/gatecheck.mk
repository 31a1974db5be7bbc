# LANE CLOCK GATE CHECK
# The sweep lanes' clocks reach no port or macro pin, so the testbench can't
# judge their gates. This simulation looks inside the RTL and replays every
# functional case. GATE_CHECK_ARGS takes its fault plusargs.
GATE_CHECK_CASES := workload terrain repeats config overrun reset random1 random2 random3
GATE_CHECK_DIR ?= $(SIM_DIR)/gate_check
GATE_CHECK_ARGS ?=

.PHONY: gate-check
gate-check:
	mkdir -p $(GATE_CHECK_DIR)
	status=0; \
	for name in $(GATE_CHECK_CASES); do \
	    $(SIM_TOOL) $(CELL_MODELS) $(SRAM_MODEL) $(RTL_FILES) scripts/gate_check_sim.sv --top gate_check_tb \
	        +test=$$name $(GATE_CHECK_ARGS) > $(GATE_CHECK_DIR)/$$name.log 2>&1 || status=1; \
	    grep -E '^(fault|case|lane|GATE CHECK)' $(GATE_CHECK_DIR)/$$name.log | tail -n 8; \
	    grep -q '^GATE CHECK PASS' $(GATE_CHECK_DIR)/$$name.log || status=1; \
	    ! grep -q 'FAIL' $(GATE_CHECK_DIR)/$$name.log || status=1; \
	done; \
	exit $$status
