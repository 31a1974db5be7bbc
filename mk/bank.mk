# BANK WRAPPER COMPARISON
# Revision A's bank wrapper and the 1 KB derivative's are both module
# dem_sram_bank, so each runs in its own compile with the same seed, and
# their cap_data traces must be equal in every cycle. The 1 KB model takes
# its gate check package from the 512x32 model's file, which comes first.
# BANK_SIM=verilate builds the same testbench with Verilator, where the
# memories start at zero instead of unknown.
BANK_DIR := build/bank
BANK_SEED ?= 1
BANK_CYCLES ?= 20000
BANK_SIM ?= sim
BANK_TB := tests/bank/bank_tb.sv
BANK_FILES_a := tb/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v rtl/dem_clock_gate.sv rtl/dem_sram_bank.sv
BANK_FILES_1k := tb/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v \
    rtl/dem_clock_gate.sv rtl/sram_1k/dem_sram_bank.sv
BANK_CELLS := -DFUNCTIONAL -DUNIT_DELAY= $(CELL_DIR)/verilog/primitives.v $(CELL_DIR)/verilog/sky130_fd_sc_hd.v
BANK_ARGS = +seed=$(BANK_SEED) +cycles=$(BANK_CYCLES) +trace=$(BANK_DIR)/$(1)/cap_data.trace

.PHONY: bank-test
bank-test:
	rm -rf $(BANK_DIR)
	mkdir -p $(BANK_DIR)/a $(BANK_DIR)/1k
	@for wrapper in a 1k; do \
	    if [ "$(BANK_SIM)" = verilate ]; then \
	        files="$(BANK_FILES_a)"; [ $$wrapper = 1k ] && files="$(BANK_FILES_1k)"; \
	        echo "bank $$wrapper: Verilator build"; \
	        { $(SIM_VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module bank_tb \
	              --Mdir $(BANK_DIR)/$$wrapper/obj $(BANK_CELLS) $$files $(BANK_TB) \
	          && $(BANK_DIR)/$$wrapper/obj/Vbank_tb $(call BANK_ARGS,$$wrapper); } \
	            > $(BANK_DIR)/$$wrapper/bank.log 2>&1; \
	    else \
	        files="$(BANK_FILES_a)"; [ $$wrapper = 1k ] && files="$(BANK_FILES_1k)"; \
	        $(SIM_TOOL) -nospecify $(BANK_CELLS) $$files $(BANK_TB) --top bank_tb $(call BANK_ARGS,$$wrapper) \
	            > $(BANK_DIR)/$$wrapper/bank.log 2>&1; \
	    fi; \
	    echo $$? > $(BANK_DIR)/$$wrapper/status; \
	    echo "bank $$wrapper:"; grep -E '^(bank traffic|SRAM clock gates|BANK TB)' $(BANK_DIR)/$$wrapper/bank.log | head -n 8 || true; \
	done
	python3 tests/bank/compare_traces.py --seed $(BANK_SEED) $(BANK_DIR)/a $(BANK_DIR)/1k
