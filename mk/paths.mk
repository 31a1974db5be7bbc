# SIGN-OFF PATH REPORTS
# Both reports read a whole sign-off run as it stands and are made again on
# every call. Each session holds one mode at one corner, as sign-off does.
# PATHS_SRAM_VIEW must be the SRAM Liberty that the run read (the kit's for
# runs s4 and s5, the project's copy from then on). The scripts stop when the
# run's own session names another.
PATHS_RUN_DIR ?= $(SIGNOFF_DIR)
PATHS_REPORT_DIR ?= build/reports/$(DESIGN)$(REV_TAG)$(if $(ECO),-eco)
PATHS_WORK := $(PATHS_REPORT_DIR)/work
PATHS_MODES := func shift capture
PATHS_CORNER_setup := ss_100C_1v60
PATHS_CORNER_hold := ff_n40C_1v95
PATHS_SRAM_VIEW ?= $(PNR_SRAM_LIB)
PATHS_SESSION := $(OPENROAD) -no_init -no_splash -threads 1 -exit
paths_libs = $(CELL_DIR)/lib/sky130_fd_sc_hd__$(1).lib $(PATHS_SRAM_VIEW)

.PHONY: worst-paths sram-slew
worst-paths: $(PATHS_REPORT_DIR)/worst_paths.rpt
sram-slew: $(PATHS_REPORT_DIR)/sram_slew.rpt

# WORST PATHS
define PATHS_RULE
$(PATHS_WORK)/$(1)_$(2).txt: scripts/worst_paths.tcl FORCE
	mkdir -p $$(@D)
	rm -f $$@
	PATHS_RUN=$(PATHS_RUN_DIR) PATHS_MODE=$(1) PATHS_CORNER=$(PATHS_CORNER_$(2)) PATHS_CHECK=$(2) \
	    PATHS_LIBS="$(call paths_libs,$(PATHS_CORNER_$(2)))" PATHS_SDC=constraints/$(1).sdc PATHS_OUT=$$@ \
	    $(PATHS_SESSION) scripts/worst_paths.tcl 2>&1 | tee $$(basename $$@).log
	grep -q '^WORST PATHS DONE' $$(basename $$@).log
endef
$(foreach mode,$(PATHS_MODES),$(foreach check,setup hold,$(eval $(call PATHS_RULE,$(mode),$(check)))))

PATHS_PARTS := $(foreach mode,$(PATHS_MODES),$(PATHS_WORK)/$(mode)_setup.txt $(PATHS_WORK)/$(mode)_hold.txt)
$(PATHS_REPORT_DIR)/worst_paths.rpt: $(PATHS_PARTS)
	test "$$(grep -h '^margin ' $^ | wc -l)" -eq $(words $^)
	{ echo "WORST PATHS BY CLASS"; \
	  echo "Sign-off run $(PATHS_RUN_DIR). Setup at $(PATHS_CORNER_setup), hold at $(PATHS_CORNER_hold)."; \
	  echo "Each endpoint counts in the class of its worst path as sta.tsv lists it. Times in ns."; \
	  echo; grep -h '^margin ' $^; \
	  for part in $^; do echo; echo; cat $$part; done; } > $@.tmp
	mv $@.tmp $@

# SRAM INPUT SLEW
define SLEW_RULE
$(PATHS_WORK)/sram_slew_$(1).txt: scripts/sram_slew.tcl FORCE
	mkdir -p $$(@D)
	rm -f $$@
	SLEW_RUN=$(PATHS_RUN_DIR) SLEW_MODE=func SLEW_CORNER=$(1) SLEW_LIBS="$(call paths_libs,$(1))" \
	    SLEW_SDC=constraints/func.sdc SLEW_MACRO=$(SRAM) SLEW_MACRO_COUNT=$(if $(filter 1K,$(REVISION)),16,8) SLEW_OUT=$$@ \
	    $(PATHS_SESSION) scripts/sram_slew.tcl 2>&1 | tee $$(basename $$@).log
	grep -q '^SRAM SLEW DONE' $$(basename $$@).log
endef
$(foreach corner,$(PATHS_CORNER_setup) $(PATHS_CORNER_hold),$(eval $(call SLEW_RULE,$(corner))))

SLEW_PARTS := $(PATHS_WORK)/sram_slew_$(PATHS_CORNER_setup).txt $(PATHS_WORK)/sram_slew_$(PATHS_CORNER_hold).txt
$(PATHS_REPORT_DIR)/sram_slew.rpt: $(SLEW_PARTS)
	test "$$(grep -h '^SRAM INPUT SLEW AT ' $^ | wc -l)" -eq $(words $^)
	for part in $^; do cat $$part; echo; echo; done > $@.tmp
	mv $@.tmp $@

# 10 NS WORKLIST
# Endpoints under WORKLIST_THRESHOLD at the old period in the sign-off runs
# of WORKLIST_OLD (REVISION=FOLDER of a run's timing results), grouped by
# scripts/worklist_groups.tsv, with their slack in the runs of WORKLIST_NEW.
WORKLIST_THRESHOLD ?= 2.5
WORKLIST_OLD ?=
WORKLIST_NEW ?= A=build/signoff/$(DESIGN)/timing B=build/signoff/$(DESIGN)-b/timing
WORKLIST_OUT ?= build/reports/worklist.rst

.PHONY: worklist
worklist:
	test -n "$(WORKLIST_OLD)" || { echo "worklist: WORKLIST_OLD names no runs"; exit 1; }
	mkdir -p $(dir $(WORKLIST_OUT))
	python3 scripts/worklist.py --threshold $(WORKLIST_THRESHOLD) --old $(WORKLIST_OLD) \
	    $(if $(WORKLIST_NEW),--new $(WORKLIST_NEW)) --groups scripts/worklist_groups.tsv --out $(WORKLIST_OUT)
