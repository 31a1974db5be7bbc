DESIGN := jongsong_dem
TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# KIT
PDK_ROOT ?= /opt/pdk
PDK ?= sky130A
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_DIR := $(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd
SRAM_DIR := $(PDK_ROOT)/$(PDK)/libs.ref/sky130_sram_macros
SRAM := $(if $(filter 1K,$(REVISION)),sky130_sram_1kbyte_1rw1r_32x256_8,sky130_sram_2kbyte_1rw1r_32x512_8)

PNR_TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
PNR_CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SLOW_CELL_LIB := $(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_CELL_LIB := $(CELL_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

# RUN
# ECO=1 points the checks and the sign-off run at the revision's metal-only
# ECO layout and at its patched design, built by mk/eco.mk from the plan and
# patches in eco/. Release 2.0 holds none, and release 1.2's stay at its tag.
# REVISION=1K is the derivative on the 1 KB SRAM: revision A's outline, pins
# and limits, with its own bank wrapper, netlist, macros and floorplan.
REVISION ?= A
ECO ?=
REV_SUFFIX := $(if $(filter B,$(REVISION)),_b,$(if $(filter 1K,$(REVISION)),_1k))
REV_TAG := $(if $(filter B,$(REVISION)),-b,$(if $(filter 1K,$(REVISION)),-1k))
REV_LETTER := $(if $(filter B,$(REVISION)),b,$(if $(filter 1K,$(REVISION)),1k,a))
SIGNOFF_CONFIG := signoff/$(DESIGN)$(REV_SUFFIX)$(if $(ECO),_eco).toml
SIGNOFF_DIR := build/signoff/$(DESIGN)$(REV_TAG)$(if $(ECO),-eco)
NUM_THREADS ?= 8
RUN_DIR ?= build/$(DESIGN)$(REV_SUFFIX)
ECO_RUN_DIR := $(RUN_DIR)_eco
FINAL_DIR := $(if $(ECO),$(ECO_RUN_DIR),$(RUN_DIR))
ECO_DIR := build/eco
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_PLAN := eco/layout_$(REV_LETTER).eco
ifneq ($(ECO),)
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("build/eco/design.json"))["files"]))')
endif
LOG_DIR := $(RUN_DIR)/logs
# The netlist and the router's constraints follow the revision even when a
# parent make of another revision exported its own, as make signoff does.
NETLIST := $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(SYNTH_NETLIST))
SDC_FILE := $(if $(filter command line,$(origin SDC_FILE)),$(SDC_FILE),$(SYNTH_SDC))
FUNC_SDC ?= constraints/func.sdc
OPENROAD ?= openroad

# The SRAM's LEF is a run-time copy with a gate area on each input, so that
# antenna repair protects the nets into the macro. The kit's LEF states none.
MACRO_DIR := build/macros
PNR_SRAM_LEF := $(MACRO_DIR)/$(SRAM).lef

# The SRAM's Liberty for layout and sign-off is a run-time copy in which every
# data and control input is held to SRAM_PIN_SLEW_NS. The view's own tables
# stop at 0.04 ns, which it sets as the limit on the address and mask pins
# and which no cell meets. Timing beyond 0.04 ns is extrapolated.
SRAM_PIN_SLEW_NS := 0.2
PNR_SRAM_LIB := $(MACRO_DIR)/$(SRAM)_TT_1p8V_25C.lib

export RESULTS_DIR := $(RUN_DIR)
export NUM_THREADS REVISION FLOORPLAN_1K SDC_FILE FUNC_SDC NETLIST CTS_TOOL_OPTIONS ROUTED_CLOCK_HOOK OPENROAD
export LEF_FILES := $(PNR_TECH_LEF) $(PNR_CELL_LEF) $(PNR_SRAM_LEF)
export SLOW_LIBS := $(SLOW_CELL_LIB) $(PNR_SRAM_LIB)
export FAST_LIBS := $(FAST_CELL_LIB) $(PNR_SRAM_LIB)
export RCX_RULES := $(PDK_ROOT)/$(PDK)/libs.tech/openlane/rules.openrcx.$(PDK).max.calibre
export MERGE_TECH := $(PLATFORM_DIR)/sky130hd.lyt
export CELL_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_DIR)/gds/$(SRAM).gds
export PYTHON_EXE ?= python3

STAGES := 1_floorplan 2_pdn 3_scan 4_place 5_cts 6_route 7_eco 8_finish
SCRIPT_1_floorplan := floorplan$(if $(filter 1K,$(REVISION)),_1k$(if $(filter F2,$(FLOORPLAN_1K)),_f2))
SCRIPT_2_pdn := pdn$(if $(filter 1K,$(REVISION)),_1k)
SCRIPT_3_scan := scan
SCRIPT_4_place := place
SCRIPT_5_cts := cts
SCRIPT_6_route := route
SCRIPT_7_eco := eco
SCRIPT_8_finish := finish

FLOW_COMMON := flow/jongsong_dem/setup.tcl flow/jongsong_dem/settings.tcl $(wildcard flow/lib/*.tcl)
STAGE_INPUTS_1_floorplan := $(NETLIST) $(PNR_TECH_LEF) $(PNR_CELL_LEF) $(PNR_SRAM_LEF) $(PNR_SRAM_LIB) \
    $(if $(filter 1K,$(REVISION)),views/$(DESIGN)_a.pins)
ENVIRONMENT_1_floorplan := $(FLOORPLAN_1K)
ENVIRONMENT_5_cts := $(CTS_TOOL_OPTIONS)

# REVISION A AS REFERENCE
# Revision B stitches the scan chains that revision A's scan stage listed,
# and its checks compare pins and macros with revision A's final layout.
REVISION_A_DIR := build/$(DESIGN)
REVISION_A_SCAN_CHAINS ?= $(REVISION_A_DIR)/scan_chains.txt
REVISION_A_DEF ?= $(REVISION_A_DIR)/final.def
export REVISION_A_SCAN_CHAINS REVISION_A_DEF
ifeq ($(REVISION),B)
STAGE_INPUTS_3_scan := $(REVISION_A_SCAN_CHAINS)
STAGE_INPUTS_4_place := $(REVISION_A_SCAN_CHAINS)

$(REVISION_A_SCAN_CHAINS):
	$(MAKE) REVISION=A place
	test -f $@

$(REVISION_A_DEF):
	$(MAKE) REVISION=A finish
	test -f $@

ci-checks check-floorplan check-layout signoff-command: $(REVISION_A_DEF)
endif

# The derivative's floorplan takes revision A's die and pins from the
# committed pin file, and sign-off holds them to revision A's final layout.
# Its frozen check reads revision A's final layout without its 2 KB macros,
# whose views the derivative's configuration does not load.
ifeq ($(REVISION),1K)
FLOW_COMMON += flow/jongsong_dem/settings_1k.tcl
REVISION_A_PINS_DEF := $(REVISION_A_DIR)/final_without_sram.def

$(REVISION_A_DEF):
	$(MAKE) REVISION=A finish
	test -f $@

$(REVISION_A_PINS_DEF): $(REVISION_A_DEF) scripts/drop_macros_def.py
	python3 scripts/drop_macros_def.py $< sky130_sram_2kbyte_1rw1r_32x512_8 $@

signoff-command: $(REVISION_A_DEF) $(REVISION_A_PINS_DEF)
endif

.PHONY: all floorplan pdn scan place cts route eco finish gpl ci-checks check-floorplan image early run-script clean-run FORCE
all: finish
floorplan: $(RUN_DIR)/1_floorplan.odb
pdn: $(RUN_DIR)/2_pdn.odb
scan: $(RUN_DIR)/3_scan.odb
place: $(RUN_DIR)/4_place.odb
cts: $(RUN_DIR)/5_cts.odb
route: $(RUN_DIR)/6_route.odb
eco: $(RUN_DIR)/7_eco.odb
finish: $(RUN_DIR)/8_finish.odb

# STAGES
# A stage runs again only when the content of its inputs changes: the
# signature file is rewritten, and its date moves, only when the checksums of
# the scripts, the settings, the previous stage's DEF, the netlist or the
# constraints differ, or the revision or the stage's tool options.
define STAGE_RULE
$(RUN_DIR)/$(1).sig: FORCE $(2) $(3)
	@mkdir -p $$(@D)
	@{ sha256sum flow/jongsong_dem/$(SCRIPT_$(1)).tcl $(FLOW_COMMON) $(2) $(3); \
	   echo "$(REVISION) $$(ENVIRONMENT_$(1))"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(RUN_DIR)/$(1).odb: $(RUN_DIR)/$(1).sig
	@mkdir -p $(LOG_DIR)
	rm -rf $(RUN_DIR)/reports/$(1)
	REPORTS_DIR=$(RUN_DIR)/reports/$(1) /usr/bin/time -f "$(1) %e s %M kB" \
	    $(PNR_TOOL) flow/jongsong_dem/$(SCRIPT_$(1)).tcl 2>&1 | tee $(LOG_DIR)/$(1).log
endef

$(eval $(call STAGE_RULE,1_floorplan,$(STAGE_INPUTS_1_floorplan),))
$(eval $(call STAGE_RULE,2_pdn,$(RUN_DIR)/1_floorplan.def,))
$(eval $(call STAGE_RULE,3_scan,$(RUN_DIR)/2_pdn.def,$(SDC_FILE) $(FUNC_SDC) $(STAGE_INPUTS_3_scan)))
$(eval $(call STAGE_RULE,4_place,$(RUN_DIR)/3_scan.def,$(SDC_FILE) $(FUNC_SDC) $(STAGE_INPUTS_4_place)))
$(eval $(call STAGE_RULE,5_cts,$(RUN_DIR)/4_place.def,$(SDC_FILE)))
$(eval $(call STAGE_RULE,6_route,$(RUN_DIR)/5_cts.def,$(SDC_FILE) $(ROUTED_CLOCK_HOOK)))
$(eval $(call STAGE_RULE,7_eco,$(RUN_DIR)/6_route.def,$(SDC_FILE)))
$(eval $(call STAGE_RULE,8_finish,$(RUN_DIR)/7_eco.def,$(SDC_FILE)))

$(RUN_DIR)/%.def: $(RUN_DIR)/%.odb ;

# MACRO VIEW
$(PNR_SRAM_LEF): $(SRAM_DIR)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	sed -e 's/^VERSION 5\.4 ;/VERSION 5.7 ;/' \
	    -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@.tmp
	test "$$(grep -c ANTENNAGATEAREA $@.tmp)" -eq "$$(grep -c 'DIRECTION INPUT' $<)"
	mv $@.tmp $@

$(PNR_SRAM_LIB): $(SRAM_KIT_LIB)
	@mkdir -p $(@D)
	sed -e 's/^\( *\)max_transition *: *0\.04 *;/\1max_transition : $(SRAM_PIN_SLEW_NS) ;/' \
	    -e 's/^\( *\)\(bus(din0)\|pin(csb0)\|pin(csb1)\|pin(web0)\) *{ *$$/&\n\1    max_transition : $(SRAM_PIN_SLEW_NS) ;/' $< > $@.tmp
	test "$$(grep -c 'max_transition : $(SRAM_PIN_SLEW_NS) ;' $@.tmp)" -eq 7
	! grep -q 'max_transition *: *0\.04' $@.tmp
	mv $@.tmp $@

# CHECKS
# The CI flow stops after global placement and holds that DEF to the
# floorplan and scan targets. Timing checks run inside the scan stage.
gpl: $(RUN_DIR)/3_scan.odb ci-checks

CHECK_DEF ?= $(RUN_DIR)/3_scan.def
ci-checks check-floorplan: $(RUN_DIR)/3_scan.odb
	CHECK_DEF=$(CHECK_DEF) FLOW_DIR=flow $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log

IMAGE_DEF ?= $(lastword $(wildcard $(foreach stage,$(STAGES),$(RUN_DIR)/$(stage).def)))
IMAGE_NAME ?= $(REV_LETTER)
image:
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(IMAGE_DEF) IMAGE_FILE=$(dir $(IMAGE_DEF))layout.png \
	    $(OPENROAD) -no_init -no_splash -exit scripts/layout_image.tcl
	convert $(dir $(IMAGE_DEF))layout.png -resize 900x -colors 64 runs/layout_$(IMAGE_NAME).png

early: $(RUN_DIR)/3_scan.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RUN_DIR)/3_scan.def

# Any script in the flow's environment, for looking into a saved stage.
SCRIPT ?=
run-script:
	REPORTS_DIR=$(RUN_DIR)/reports/scratch $(PNR_TOOL) $(SCRIPT)

clean-run:
	rm -rf $(RUN_DIR)

# CONTINUOUS INTEGRATION
# Function checks on the sources and on the patched copy of a change in
# metal when eco/ holds one, the flow through global placement with its floorplan and scan checks,
# equivalence of that netlist with the RTL, and the early sign-off of its
# constraints and taps. Each sign-off run gets its own folder, since a run
# empties it.
CI_DIR := build/ci

.PHONY: ci ci-model ci-function ci-function-eco ci-gate-check ci-equivalence ci-early
ECO_PLANNED := $(wildcard eco/layout_a.eco)
ci: ci-model ci-function $(if $(ECO_PLANNED),ci-function-eco) gpl ci-gate-check ci-equivalence ci-early ci-1k

ci-model:
	python3 tests/model_selftest.py

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

# A patched copy for a change in metal gets the same function checks from
# its own configuration.
ci-function-eco: $(ECO_DESIGN)
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function_eco

# The lane gate check runs on the RTL and on the CI flow's last netlist.
ci-gate-check: $(RUN_DIR)/3_scan.odb
	$(MAKE) gate-check GATE_CHECK_NETLIST=$(RUN_DIR)/3_scan.v

ci-equivalence: $(RUN_DIR)/3_scan.odb
	$(MAKE) equivalence-layout LAYOUT_NETLIST=$(RUN_DIR)/3_scan.v

ci-early: $(RUN_DIR)/3_scan.odb
	signoff run signoff/$(DESIGN).toml --early $(RUN_DIR)/3_scan.def --out $(CI_DIR)/early

# The derivative on the 1 KB SRAM: its lock, design and bench checks, the
# bank testbench against revision A's wrapper, and its flow through global
# placement with the floorplan check and the early sign-off. Its coverage,
# mutants, equivalence and layout are left to make signoff.
.PHONY: ci-1k ci-function-1k
ci-1k: ci-function-1k
	$(MAKE) REVISION=1K gpl
	$(MAKE) bank-test
	signoff run signoff/$(DESIGN)_1k.toml --early build/$(DESIGN)_1k/3_scan.def --out $(CI_DIR)/early_1k

ci-function-1k:
	signoff run signoff/$(DESIGN)_1k.toml --only lock,design,bench --out $(CI_DIR)/function_1k

# SCAN AND X SIMULATIONS
# Both run on the final netlist with the kit's cell models. xprop-sim also
# runs the RTL, which must stay known from the same start.
FINAL_NETLIST ?= $(FINAL_DIR)/final.v
CELL_MODELS := -nospecify -DFUNCTIONAL -DUNIT_DELAY= $(CELL_DIR)/verilog/primitives.v $(CELL_DIR)/verilog/sky130_fd_sc_hd.v
# The 1 KB model takes its gate check package from the 512x32 model's file,
# which must come first.
SRAM_MODEL := $(strip $(if $(filter 1K,$(REVISION)),tb/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v) tb/sram/$(SRAM).v)
SIM_DIR := build/sim$(REV_SUFFIX)$(if $(ECO),_eco)

.PHONY: scan-sim xprop-sim
scan-sim:
	test -f $(FINAL_NETLIST)
	mkdir -p $(SIM_DIR)
	$(SIM_TOOL) $(CELL_MODELS) $(SRAM_MODEL) $(FINAL_NETLIST) scripts/scan_shift_sim.sv --top scan_shift_tb \
	    +flops=$$(grep -c -E '^ *sky130_fd_sc_hd__sdf' $(FINAL_NETLIST)) +spare_flops=$$(grep -E '^ *sky130_fd_sc_hd__sdf' $(FINAL_NETLIST) | grep -c -E '^ *\S+ spare_') 2>&1 | tee $(SIM_DIR)/scan_shift.log
	grep -q '^SCAN SHIFT PASS' $(SIM_DIR)/scan_shift.log
	! grep -q 'FAIL' $(SIM_DIR)/scan_shift.log

xprop-sim: $(if $(ECO),eco-source)
	test -f $(FINAL_NETLIST)
	mkdir -p $(SIM_DIR)
	$(SIM_TOOL) $(CELL_MODELS) $(SRAM_MODEL) $(RTL_FILES) scripts/xprop_sim.sv --top xprop_tb 2>&1 | tee $(SIM_DIR)/xprop_rtl.log
	$(SIM_TOOL) $(CELL_MODELS) $(SRAM_MODEL) $(FINAL_NETLIST) scripts/xprop_sim.sv --top xprop_tb 2>&1 | tee $(SIM_DIR)/xprop_final.log
	grep -q '^XPROP PASS' $(SIM_DIR)/xprop_rtl.log
	grep -q '^XPROP PASS' $(SIM_DIR)/xprop_final.log
	! grep -q 'FAIL' $(SIM_DIR)/xprop_rtl.log $(SIM_DIR)/xprop_final.log

# LAYOUT REPORTS
# It reads the placed and final layouts as they stand, and fails if one is
# missing. check-layout shows the utilization against the frozen outline and
# holds the rest of the floorplan targets.
.PHONY: check-layout
check-layout:
	mkdir -p $(LOG_DIR)
	CHECK_MODE=layout CHECK_DEF=$(RUN_DIR)/4_place.def FLOW_DIR=flow $(OPENROAD) -no_init -no_splash -exit \
	    scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_layout_place.log
	CHECK_MODE=layout CHECK_DEF=$(FINAL_DIR)/final.def FLOW_DIR=flow $(OPENROAD) -no_init -no_splash -exit \
	    scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_layout_final$(if $(ECO),_eco).log

# SIGN-OFF
# make signoff builds revision A, then revision B from A's final layout,
# and runs the sign-off command on both side by side while the project's own
# checks run on each. Two runs took up to 37 GB, so four at once would not
# fit in the machine's 48 GB. The path and SRAM slew reports and the clock
# report on sign-off's extraction are drawn from each run at the end. When
# eco/ holds a plan for a change in metal, both base layouts are held to the
# checksums of their release, the change is applied to each, and the ECO
# layouts are judged as a second pair. Every part runs past a failure, and
# the target fails if any part failed. SIGNOFF_FLAGS takes --record or
# --release; SIGNOFF_PAIRS=eco judges the ECO layouts alone.
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= 6
SIGNOFF_PAIRS ?= base $(if $(ECO_PLANNED),eco) 1k
SIGNOFF_LOG_DIR := build/signoff/logs

.PHONY: signoff signoff-build signoff-command signoff-checks signoff-pair signoff-1k
ifeq ($(ECO),)
signoff-build: $(RUN_DIR)/8_finish.odb
	$(MAKE) image IMAGE_DEF=$(RUN_DIR)/final.def
else
signoff-build: $(ECO_RUN_DIR)/final.gds $(ECO_DESIGN) $(ECO_SYNTH_NETLIST)
	$(MAKE) image IMAGE_DEF=$(ECO_RUN_DIR)/final.def IMAGE_NAME=eco_$(REV_LETTER)
endif

# Magic, which the command runs for LVS, crashes when HOME is not set at all.
# An empty HOME serves.
signoff-command: $(PNR_SRAM_LEF) $(PNR_SRAM_LIB) $(if $(ECO),$(ECO_DESIGN) $(ECO_SYNTH_NETLIST),$(RUN_DIR)/views/$(DESIGN).pins)
	HOME="$${HOME-}" signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_DIR) $(SIGNOFF_FLAGS)

.NOTPARALLEL: signoff-checks
signoff-checks: check-layout clock-report spare-report scan-sim xprop-sim gate-check $(if $(ECO),mask-diff clock-wiring)

# One pair: the command on both revisions in the background, the own
# checks in the foreground. ECO selects the pair.
signoff-pair:
	@mkdir -p $(SIGNOFF_LOG_DIR)
	@failed=""; tag=$(if $(ECO),_eco); \
	$(MAKE) REVISION=A signoff-command > $(SIGNOFF_LOG_DIR)/command_a$$tag.log 2>&1 & command_a=$$!; \
	$(MAKE) REVISION=B signoff-command > $(SIGNOFF_LOG_DIR)/command_b$$tag.log 2>&1 & command_b=$$!; \
	for revision in A B; do \
	    $(MAKE) REVISION=$$revision signoff-checks || failed="$$failed checks-$$revision$$tag"; \
	done; \
	wait $$command_a || failed="$$failed command-A$$tag"; \
	wait $$command_b || failed="$$failed command-B$$tag"; \
	for revision in A B; do \
	    $(MAKE) -j 4 REVISION=$$revision worst-paths sram-slew || failed="$$failed reports-$$revision$$tag"; \
	    $(MAKE) REVISION=$$revision clock-stages || failed="$$failed clock-$$revision$$tag"; \
	done; \
	tail -n 4 $(SIGNOFF_LOG_DIR)/command_a$$tag.log $(SIGNOFF_LOG_DIR)/command_b$$tag.log; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

# The derivative on the 1 KB SRAM runs after the pair, since a third run of
# the command beside two would not fit in memory. Its own checks add the
# bank testbench. Sign-off's goals check judges its logic power.
signoff-1k:
	@mkdir -p $(SIGNOFF_LOG_DIR)
	@failed=""; \
	$(MAKE) REVISION=1K signoff-command > $(SIGNOFF_LOG_DIR)/command_1k.log 2>&1 & command=$$!; \
	$(MAKE) REVISION=1K signoff-checks || failed="$$failed checks-1K"; \
	$(MAKE) bank-test || failed="$$failed bank-test"; \
	wait $$command || failed="$$failed command-1K"; \
	$(MAKE) -j 4 REVISION=1K worst-paths sram-slew || failed="$$failed reports-1K"; \
	$(MAKE) REVISION=1K clock-stages || failed="$$failed clock-1K"; \
	tail -n 4 $(SIGNOFF_LOG_DIR)/command_1k.log; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

signoff:
	@mkdir -p $(SIGNOFF_LOG_DIR)
	@failed=""; \
	for revision in A B 1K; do \
	    $(MAKE) REVISION=$$revision signoff-build || failed="$$failed build-$$revision"; \
	done; \
	if [ -n "$(ECO_PLANNED)" ]; then \
	    $(MAKE) base-checksum || failed="$$failed base-checksum"; \
	    for revision in A B; do \
	        $(MAKE) REVISION=$$revision ECO=1 signoff-build || failed="$$failed build-$$revision-eco"; \
	    done; \
	fi; \
	if [ -n "$(filter base,$(SIGNOFF_PAIRS))" ]; then $(MAKE) signoff-pair || failed="$$failed base"; fi; \
	if [ -n "$(filter eco,$(SIGNOFF_PAIRS))" ]; then $(MAKE) ECO=1 signoff-pair || failed="$$failed eco"; fi; \
	if [ -n "$(filter 1k,$(SIGNOFF_PAIRS))" ]; then $(MAKE) signoff-1k || failed="$$failed 1k"; fi; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every part passed, pairs $(SIGNOFF_PAIRS)"

# POWER FEED
# The chip grid feeds the met5 straps at both die edges. Sign-off takes these
# points as its sources, since the straps' pins run along their whole length.
.PHONY: power-sources
power-sources: $(RUN_DIR)/final.def scripts/power_sources.py
	python3 scripts/power_sources.py $(RUN_DIR)/final.def signoff/$(DESIGN)$(REV_SUFFIX).sources.toml

# REPORT AND FAULT RULES
include $(sort $(wildcard mk/*.mk))
