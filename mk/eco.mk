# PATCHED COPY
# A change in metal only leaves the frozen RTL, model, bench and cases as
# they are, and the patches in eco/ are applied to a copy of them. The copy's own cases come from its patched
# generator, and its design file points at the copy.
ECO_COPY := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(wildcard rtl/*.sv model/*.py tb/*.sv tb/sram/*.v)

.PHONY: eco-source
eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCHES) $(ECO_SOURCES) design.json scripts/eco_design.py
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)/tests
	cp -r rtl model tb $(ECO_COPY)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -d $(ECO_COPY) < $$patch || exit 1; \
	done
	python3 $(ECO_COPY)/model/gen_cases.py > $(ECO_DIR)/gen_cases.log
	python3 scripts/eco_design.py design.json $(ECO_COPY) $@

# METAL-ONLY CHANGE
# Applies the committed plan to the base final layout of the revision, routes
# only the touched nets with every other net's wiring held, splices the new
# wiring into the patched layout, then checks, extracts and streams it out.
# No cell is added, moved or resized.
ECO_FLOW := flow/jongsong_dem/metal_eco.tcl scripts/eco_splice.py $(FLOW_COMMON)

.PHONY: metal-eco
metal-eco: $(ECO_RUN_DIR)/final.gds

$(ECO_RUN_DIR)/final.gds: $(RUN_DIR)/final.def $(ECO_PLAN) $(ECO_FLOW) $(PNR_SRAM_LEF) $(PNR_SRAM_LIB)
	rm -rf $(ECO_RUN_DIR)/reports $(ECO_RUN_DIR)/final.*
	mkdir -p $(ECO_RUN_DIR)/logs
	RESULTS_DIR=$(ECO_RUN_DIR) REPORTS_DIR=$(ECO_RUN_DIR)/reports ECO_SESSION=patch \
	    ECO_BASE_DEF=$(RUN_DIR)/final.def ECO_PLAN=$(ECO_PLAN) \
	    $(PNR_TOOL) flow/jongsong_dem/metal_eco.tcl 2>&1 | tee $(ECO_RUN_DIR)/logs/eco_patch.log
	RESULTS_DIR=$(ECO_RUN_DIR) REPORTS_DIR=$(ECO_RUN_DIR)/reports ECO_SESSION=route \
	    /usr/bin/time -f "eco route %e s %M kB" $(PNR_TOOL) flow/jongsong_dem/metal_eco.tcl 2>&1 | tee $(ECO_RUN_DIR)/logs/eco_route.log
	python3 scripts/eco_splice.py --base $(RUN_DIR)/final.def --patched $(ECO_RUN_DIR)/1_patched.def \
	    --routed $(ECO_RUN_DIR)/2_routed.def --touched $(ECO_RUN_DIR)/touched_nets.txt --out $(ECO_RUN_DIR)/final.def
	RESULTS_DIR=$(ECO_RUN_DIR) REPORTS_DIR=$(ECO_RUN_DIR)/reports ECO_SESSION=finish \
	    $(PNR_TOOL) flow/jongsong_dem/metal_eco.tcl 2>&1 | tee $(ECO_RUN_DIR)/logs/eco_finish.log
	test -f $@
