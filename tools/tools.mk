# TOOLS
SYNTH_TOOL := gatesyn
PNR_EXE := laypnr
PNR_TOOL := $(PNR_EXE) -no_init -no_splash -exit
SIM_TOOL := poppy sim
SIM_VERILATE := poppy verilate
EQ_TOOL := eqcheck
SYNTH_THREADS ?= 4

# ROUTER OPTIONS
# The tree builder trades skew for slack unless it is bounded. Unbounded, the
# tree spread the arrivals by 1.7 ns on this block. With -max_skew 0.25 and
# timing on, release 2.0's tree came out at 0.128 ns (0.183 at 0.15); built
# for skew alone (-no_timing) at 0.1 it came out at 0.134 ns with the spare
# flops left off, and the routed repair takes it from there.
CTS_TOOL_OPTIONS := -max_skew 0.1 -no_timing
ROUTED_CLOCK_HOOK := tools/hooks/routed_clock_tree.tcl

# KIT
PDK_ROOT ?= /opt/pdk
KIT_REF ?= $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB_SLOW ?= $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF ?= $(KIT_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF ?= $(KIT_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
SRAM ?= $(if $(filter 1K,$(REVISION)),sky130_sram_1kbyte_1rw1r_32x256_8,sky130_sram_2kbyte_1rw1r_32x512_8)
SRAM_KIT_LIB ?= $(KIT_REF)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF ?= $(KIT_REF)/sky130_sram_macros/lef/$(SRAM).lef

# SRAM VIEW
# A copy without the 0.04 ns slew limit on the address and mask pins, which
# no cell meets. The constraints hold those pins to their own limit.
SRAM_LIB ?= build/lib/$(SRAM)_TT_1p8V_25C.lib

$(SRAM_LIB): $(SRAM_KIT_LIB)
	mkdir -p $(@D)
	test "$$(grep -c 'max_transition *: *0.04 *;' $<)" -eq 3
	sed '/max_transition *: *0.04 *;/d' $< > $@.tmp
	! grep -q 'max_transition *: *0.04' $@.tmp
	mv $@.tmp $@

# SYNTHESIS
TOP ?= jongsong_dem
# The derivative on the 1 KB SRAM (REVISION=1K) has its own file list and
# netlist; revisions A and B share theirs.
DESIGN_JSON := design$(if $(filter 1K,$(REVISION)),_1k).json
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SYNTH_DIR := build/synth$(if $(filter 1K,$(REVISION)),_1k)
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := $(SYNTH_DIR)/$(TOP).sdc
SYNTH_REFERENCE := $(SYNTH_DIR)/reference/$(TOP).ref.v
CONSTRAINTS := $(wildcard constraints/*.sdc)

$(SYNTH_NETLIST): $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl $(SRAM_LIB) $(DESIGN_JSON)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reference
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_TOOL) tools/synth.tcl top $(TOP) out $(SYNTH_DIR) sdc constraints/flow.sdc \
	    libs "$(CELL_LIB_SLOW) $(SRAM_LIB)" lefs "$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
	    files "$(RTL_FILES)" threads $(SYNTH_THREADS) 2> $(SYNTH_DIR)/synth.log \
	    || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep 'FLOW-040' $(SYNTH_DIR)/synth.log

$(SYNTH_REFERENCE): $(SYNTH_NETLIST)

# The patched copy of release 1.2, synthesized alike for its sign-off's
# equivalence check. Its file list is read when the rule runs, since make
# writes the copy.
ECO_SYNTH_DIR := build/eco/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

$(ECO_SYNTH_NETLIST): build/eco/design.json $(CONSTRAINTS) tools/synth.tcl $(SRAM_LIB)
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTH_TOOL) tools/synth.tcl top $(TOP) out $(ECO_SYNTH_DIR) sdc constraints/flow.sdc \
	    libs "$(CELL_LIB_SLOW) $(SRAM_LIB)" lefs "$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
	    files "$$(python3 -c 'import json; print(" ".join(json.load(open("build/eco/design.json"))["files"]))')" \
	    threads $(SYNTH_THREADS) 2> $(ECO_SYNTH_DIR)/synth.log \
	    || { tail -n 20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep 'FLOW-040' $(ECO_SYNTH_DIR)/synth.log

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

# The router's constraints as one file, with the sourced parts written in.
$(SYNTH_SDC): $(CONSTRAINTS) $(SYNTH_NETLIST)
	awk '/^set constraints /{next} /^source \[file join \$$constraints /{name = $$5; sub(/\]$$/, "", name); \
	    file = "constraints/" name; while ((getline line < file) > 0) print line; close(file); next} {print}' \
	    constraints/flow.sdc > $@.tmp
	! grep -q 'file join' $@.tmp
	mv $@.tmp $@

# TRIAL SYNTHESIS
# The binning unit alone at the release clock, and at TRIAL_PERIOD to find
# how much room its CORDIC stages leave.
TRIAL_DIR := build/trial
TRIAL_PERIOD ?= 8.5

.PHONY: trial-bin
trial-bin:
	mkdir -p $(TRIAL_DIR)
	for period in 10.0 $(TRIAL_PERIOD); do \
	    sed "s/-period 10.0 /-period $$period /" constraints/trial_bin.sdc > $(TRIAL_DIR)/trial_bin_$$period.sdc; \
	    grep -q -- "-period $$period " $(TRIAL_DIR)/trial_bin_$$period.sdc || exit 1; \
	    $(SYNTH_TOOL) tools/trial.tcl top dem_bin out $(TRIAL_DIR)/dem_bin_$$period sdc $(TRIAL_DIR)/trial_bin_$$period.sdc \
	        libs "$(CELL_LIB_SLOW)" lefs "$(TECH_LEF) $(CELL_LEF)" files rtl/dem_bin.sv \
	        threads $(SYNTH_THREADS) 2> $(TRIAL_DIR)/dem_bin_$$period.log \
	        || { tail -n 20 $(TRIAL_DIR)/dem_bin_$$period.log; exit 1; }; \
	    grep 'FLOW-040' $(TRIAL_DIR)/dem_bin_$$period.log || exit 1; \
	done

.PHONY: synth
synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

# EQUIVALENCE
# The checker refuses inputs in its working folder and paths through links,
# so each job runs in the real folder with copies of its inputs in in/.
EQ_DIR := build/eqcheck

.PHONY: equivalence-synth
equivalence-synth: $(SYNTH_NETLIST) $(SRAM_LIB)
	rm -rf $(EQ_DIR)/synth
	mkdir -p $(EQ_DIR)/synth/in
	cp $(SYNTH_REFERENCE) $(EQ_DIR)/synth/in/reference.v
	cp $(SYNTH_REFERENCE).boxes $(EQ_DIR)/synth/in/reference.v.boxes
	cp $(SYNTH_NETLIST) $(EQ_DIR)/synth/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/synth/in/stages
	cp $(CELL_LIB_SLOW) $(EQ_DIR)/synth/in/cells.lib
	cp $(SRAM_LIB) $(EQ_DIR)/synth/in/sram.lib
	cp tools/eqcheck/synth.yaml $(EQ_DIR)/synth/job.yaml
	cd $$(realpath $(EQ_DIR)/synth) && $(EQ_TOOL) --config job.yaml

# The scan-stitched netlist is compared with scan_en held low, and without
# scan_out on either side. The synthesis stages guide it as well, since the
# checker found no answer in 30 minutes without them.
LAYOUT_NETLIST ?=

.PHONY: equivalence-layout
equivalence-layout: $(SYNTH_NETLIST) $(SRAM_LIB)
	test -f "$(LAYOUT_NETLIST)"
	rm -rf $(EQ_DIR)/layout
	mkdir -p $(EQ_DIR)/layout/in
	$(SYNTH_TOOL) ref --top $(TOP) --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB) --ignore-assertions \
	    --remove-port scan_out -o $(EQ_DIR)/layout/in/reference.v $(RTL_FILES)
	tclsh tools/eqcheck/drop_port.tcl $(TOP) scan_out < $(LAYOUT_NETLIST) > $(EQ_DIR)/layout/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/layout/in/stages
	cp $(CELL_LIB_SLOW) $(EQ_DIR)/layout/in/cells.lib
	cp $(SRAM_LIB) $(EQ_DIR)/layout/in/sram.lib
	cp tools/eqcheck/layout.yaml $(EQ_DIR)/layout/job.yaml
	cd $$(realpath $(EQ_DIR)/layout) && $(EQ_TOOL) --config job.yaml
