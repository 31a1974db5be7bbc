# SPARE CELLS
# Reads the placed and final layouts as they stand, and fails if either is
# missing, if a listed register lies too far from a free spare of a core
# kind, if a spare has an open input or a used output, if a spare flop is off
# its chain, drives logic or hangs on a gated, lone or distant clock leaf, or
# if a spare has moved or changed since placement. With ECO=1 the final
# layout is the metal-only change's, whose plan names the spares that it
# uses.
SPARE_REPORT := $(FINAL_DIR)/reports/spare_report.txt

.PHONY: spare-report
spare-report: $(PNR_SRAM_LEF)
	mkdir -p $(dir $(SPARE_REPORT))
	python3 scripts/spare_report.py --placed $(RUN_DIR)/4_place.def --final $(FINAL_DIR)/final.def $(if $(ECO),--patch $(ECO_PLAN)) \
	    --lef $(PNR_TECH_LEF) $(PNR_CELL_LEF) $(PNR_SRAM_LEF) --synth $(SYNTH_NETLIST) \
	    --settings flow/jongsong_dem/settings.tcl $(if $(filter 1K,$(REVISION)),flow/jongsong_dem/settings_1k.tcl) --revision $(REVISION) --out $(SPARE_REPORT)
