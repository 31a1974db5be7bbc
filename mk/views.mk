# HAND-OFF VIEWS
# The package is written from the routed layout as it stands, without
# rebuilding any stage, and from the sign-off run that judged that layout.
# Each timing view comes from sessions of its own with one corner loaded.
# With ECO=1 the package is the release 1.2 one, of the metal-only ECO
# layout and its sign-off run.
VIEWS_DIR := $(FINAL_DIR)/views
VIEW_WORK := $(VIEWS_DIR)/work
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift capture
VIEW_RC_ss_100C_1v60 := max
VIEW_RC_tt_025C_1v80 := nom
VIEW_RC_ff_n40C_1v95 := min
VIEW_CUT_LEF := $(CELL_DIR)/techlef/sky130_fd_sc_hd__nom.tlef
VIEW_MODEL_SDC := $(VIEW_WORK)/$(DESIGN)_model.sdc
VIEW_CONSTRAINTS := $(wildcard constraints/*.sdc)
VIEW_SRAM_LIB := $(PNR_SRAM_LIB)
VIEW_SIGNED := $(VIEW_WORK)/signed_layout.txt
VIEW_INPUTS := $(FINAL_DIR)/final.def $(PNR_SRAM_LEF) $(VIEW_SRAM_LIB) $(VIEW_SIGNED)

VIEW_LAYOUT := $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef .v _pg.v)
VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEW_LIB := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner)_early.lib)
VIEW_REPORTS := $(addprefix $(VIEWS_DIR)/$(DESIGN),_timing.rpt _worst_paths.rpt _spares.rpt _ir.rpt _ir.png _liberty_check.rpt)
VIEW_FILES := $(VIEW_LAYOUT) $(VIEW_SDC) $(VIEW_SPEF) $(VIEW_LIB) $(VIEW_REPORTS) \
    $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .pins .scan)
CHECK_VIEWS := python3 scripts/check_views.py --design $(DESIGN) --def $(FINAL_DIR)/final.def \
    --views $(VIEWS_DIR) --corners "$(VIEW_CORNERS)" --modes "$(VIEW_MODES)"

.PHONY: views pin-order check-views compare-liberty
views: $(VIEW_FILES)
	mkdir -p $(VIEW_WORK)
	$(CHECK_VIEWS) 2>&1 | tee $(VIEW_WORK)/check_views.log

# SIGNED LAYOUT
# Every view must come from the layout that the sign-off run judged: the DEF
# and GDS that the run recorded as its inputs, or the DEF that it exported,
# which comes without a GDS to compare.
$(VIEW_SIGNED): $(FINAL_DIR)/final.def $(FINAL_DIR)/final.gds $(SIGNOFF_DIR)/report.json
	mkdir -p $(@D)
	def=$$(sha256sum $(FINAL_DIR)/final.def | cut -d' ' -f1); gds=$$(sha256sum $(FINAL_DIR)/final.gds | cut -d' ' -f1); \
	if grep -q "\"$$def\"" $(SIGNOFF_DIR)/report.json; then \
	    grep -q "\"$$gds\"" $(SIGNOFF_DIR)/report.json \
	        || { echo "views: $(FINAL_DIR)/final.gds is not the GDS that $(SIGNOFF_DIR) judged"; exit 1; }; \
	    echo "$(FINAL_DIR)/final.def $$def and final.gds $$gds, inputs of the sign-off run in $(SIGNOFF_DIR)" > $@; \
	elif cmp -s $(FINAL_DIR)/final.def $(SIGNOFF_DIR)/layout/final.def; then \
	    echo "$(FINAL_DIR)/final.def $$def, as exported by the sign-off run in $(SIGNOFF_DIR); final.gds not compared" > $@; \
	else \
	    echo "views: $(FINAL_DIR)/final.def ($$def) is not the layout that $(SIGNOFF_DIR) judged"; exit 1; \
	fi

# LAYOUT VIEWS
$(VIEW_LAYOUT) &: $(VIEW_INPUTS) scripts/write_views.tcl
	mkdir -p $(VIEW_WORK)
	VIEW_DEF=$(FINAL_DIR)/final.def VIEW_DIR=$(VIEWS_DIR) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/write_views.tcl 2>&1 | tee $(VIEW_WORK)/views.log

$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL_DIR)/final.gds $(VIEW_SIGNED) scripts/gds_pins.py
	mkdir -p $(VIEWS_DIR)
	$(PYTHON_EXE) scripts/gds_pins.py $< $@

# Sign-off reads the pin-order file, so it is made before any run has judged
# the layout, without the check above.
$(VIEWS_DIR)/$(DESIGN).pins: $(FINAL_DIR)/final.def scripts/pin_order.tcl
	mkdir -p $(VIEWS_DIR)
	PIN_DEF=$< PIN_FILE=$@ $(OPENROAD) -no_init -no_splash -exit scripts/pin_order.tcl

# The chains are traced in the written netlist, from scan_in[i] to
# scan_out[i], and must be the ones that the scan stage listed. Revision B
# lists revision A's.
$(VIEWS_DIR)/$(DESIGN).scan: $(VIEWS_DIR)/$(DESIGN).v $(RUN_DIR)/scan_chains.txt scripts/scan_chains.py
	python3 scripts/scan_chains.py --netlist $< --design $(DESIGN) --expect $(RUN_DIR)/scan_chains.txt \
	    --out $@.tmp
	mv $@.tmp $@

# PARASITICS AND PORT SLEWS
# Extracted with the kit's RC rules and cut resistances of each corner. The
# same session reads the functional constraints with their driving cells and
# notes the slew each one gives at its input, for the model session.
define VIEW_PARASITICS_RULE
$(VIEWS_DIR)/$(DESIGN)_$(1).spef $(VIEW_WORK)/$(DESIGN)_$(1)_slews.sdc &: $(VIEW_INPUTS) $(VIEW_CONSTRAINTS) \
        scripts/write_timing_view.tcl scripts/port_timing.tcl
	mkdir -p $(VIEW_WORK)
	VIEW_STEP=parasitics VIEW_DEF=$(FINAL_DIR)/final.def VIEW_CORNER=$(1) VIEW_DIR=$(VIEWS_DIR) \
	    VIEW_LIBS="$(CELL_DIR)/lib/sky130_fd_sc_hd__$(1).lib $(VIEW_SRAM_LIB)" \
	    VIEW_RCX_RULES=$(PDK_ROOT)/$(PDK)/libs.tech/openlane/rules.openrcx.$(PDK).$(VIEW_RC_$(1)).calibre \
	    VIEW_CUT_LEF=$(VIEW_CUT_LEF) VIEW_PORT_SDC=$(FUNC_SDC) VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN)_$(1).spef \
	    VIEW_SLEWS=$(VIEW_WORK)/$(DESIGN)_$(1)_slews.sdc \
	    $(OPENROAD) -no_init -no_splash -exit scripts/write_timing_view.tcl 2>&1 | tee $(VIEW_WORK)/parasitics_$(1).log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call VIEW_PARASITICS_RULE,$(corner))))

# CONSTRAINTS
# Each mode is read on the slow corner's parasitics, where the budgets find
# their reference pin, and written out with that pin named.
define VIEW_MODE_RULE
$(VIEWS_DIR)/$(DESIGN)_$(1).sdc $(if $(filter func,$(1)),$(VIEW_MODEL_SDC)) &: $(VIEW_INPUTS) $(VIEW_CONSTRAINTS) \
        $(VIEWS_DIR)/$(DESIGN)_ss_100C_1v60.spef scripts/write_views.tcl
	mkdir -p $(VIEW_WORK)
	VIEW_MODE=$(1) VIEW_SDC=constraints/$(1).sdc VIEW_DEF=$(FINAL_DIR)/final.def VIEW_DIR=$(VIEWS_DIR) \
	    SLOW_LIBS="$(SLOW_CELL_LIB) $(VIEW_SRAM_LIB)" \
	    VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN)_ss_100C_1v60.spef VIEW_MODEL_SDC=$(VIEW_MODEL_SDC) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/write_views.tcl 2>&1 | tee $(VIEW_WORK)/constraints_$(1).log
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call VIEW_MODE_RULE,$(mode))))

# TIMING MODELS
define VIEW_MODEL_RULE
$(VIEWS_DIR)/$(DESIGN)_$(1).lib $(VIEWS_DIR)/$(DESIGN)_$(1)_early.lib $(VIEW_WORK)/$(DESIGN)_$(1)_ports.tsv &: \
        $(VIEW_INPUTS) $(VIEW_MODEL_SDC) \
        $(VIEWS_DIR)/$(DESIGN)_$(1).spef $(VIEW_WORK)/$(DESIGN)_$(1)_slews.sdc \
        scripts/write_timing_view.tcl scripts/port_timing.tcl
	VIEW_STEP=model VIEW_DEF=$(FINAL_DIR)/final.def VIEW_CORNER=$(1) VIEW_DIR=$(VIEWS_DIR) \
	    VIEW_LIBS="$(CELL_DIR)/lib/sky130_fd_sc_hd__$(1).lib $(VIEW_SRAM_LIB)" \
	    VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN)_$(1).spef VIEW_SLEWS=$(VIEW_WORK)/$(DESIGN)_$(1)_slews.sdc \
	    VIEW_MODEL_SDC=$(VIEW_MODEL_SDC) VIEW_PORTS=$(VIEW_WORK)/$(DESIGN)_$(1)_ports.tsv \
	    $(OPENROAD) -no_init -no_splash -exit scripts/write_timing_view.tcl 2>&1 | tee $(VIEW_WORK)/model_$(1).log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call VIEW_MODEL_RULE,$(corner))))

# TIMING REPORTS
# The summary and the worst paths come from the sign-off run of this layout.
$(VIEWS_DIR)/$(DESIGN)_timing.rpt: $(SIGNOFF_DIR)/report.json $(VIEW_SIGNED) scripts/timing_summary.py
	mkdir -p $(VIEWS_DIR)
	python3 scripts/timing_summary.py --run $(SIGNOFF_DIR) --modes "$(VIEW_MODES)" --corners "$(VIEW_CORNERS)" \
	    --out $@.tmp
	mv $@.tmp $@

VIEW_PATHS_DIR = $(or $(PATHS_DIR),$(PATHS_REPORT_DIR))

$(VIEWS_DIR)/$(DESIGN)_worst_paths.rpt: worst-paths $(VIEW_SIGNED)
	test -n "$(VIEW_PATHS_DIR)"
	test -s $(VIEW_PATHS_DIR)/worst_paths.rpt
	mkdir -p $(VIEWS_DIR)
	cp $(VIEW_PATHS_DIR)/worst_paths.rpt $@

# SPARE CELLS
$(VIEWS_DIR)/$(DESIGN)_spares.rpt: spare-report $(VIEW_SIGNED)
	grep -q '^SPARE REPORT PASS' $(SPARE_REPORT)
	mkdir -p $(VIEWS_DIR)
	cp $(SPARE_REPORT) $@

# IR DROP
# IR_RUN may name another run of the sign-off command on this layout, such as
# one of power and ir alone with the feed points of the sources file.
IR_RUN ?= $(SIGNOFF_DIR)
IR_SOURCES := signoff/$(DESIGN)$(REV_SUFFIX).sources.toml

$(VIEWS_DIR)/$(DESIGN)_ir.rpt $(VIEWS_DIR)/$(DESIGN)_ir.png &: $(IR_RUN)/report.json $(IR_SOURCES) $(VIEW_SIGNED) \
        scripts/ir_report.py
	mkdir -p $(VIEWS_DIR)
	$(PYTHON_EXE) scripts/ir_report.py --run $(IR_RUN) --sources $(IR_SOURCES) --def $(FINAL_DIR)/final.def \
	    --supply 1.8 --report $(VIEWS_DIR)/$(DESIGN)_ir.rpt --picture $(VIEWS_DIR)/$(DESIGN)_ir.png

# LIBERTY AGAINST SIGN-OFF
# Each corner's ports are timed again on sign-off's own database and
# parasitics, in two sessions: one notes the slews of the driving cells, the
# other measures without them. The table fails on any port where the Liberty
# is kinder than sign-off.
COMPARE_KIT_LIBS = $(CELL_DIR)/lib/sky130_fd_sc_hd__$(1).lib $(VIEW_SRAM_LIB)
COMPARE_TIMING := $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/signoff_$(corner)_ports.tsv)

define COMPARE_RULE
$(VIEW_WORK)/signoff_$(1)_ports.tsv: $(SIGNOFF_DIR)/report.json $(VIEW_SIGNED) $(FUNC_SDC) $(VIEW_CONSTRAINTS) \
        scripts/compare_liberty.tcl scripts/port_timing.tcl
	mkdir -p $(VIEW_WORK)
	COMPARE_STEP=slews COMPARE_DB=$(SIGNOFF_DIR)/layout/final.odb COMPARE_SPEF=$(SIGNOFF_DIR)/parasitics/$(1).spef \
	    COMPARE_LIBS="$(call COMPARE_KIT_LIBS,$(1))" COMPARE_SDC=$(FUNC_SDC) COMPARE_SLEWS=$(VIEW_WORK)/signoff_$(1)_slews.sdc \
	    $(OPENROAD) -no_init -no_splash -exit scripts/compare_liberty.tcl 2>&1 | tee $(VIEW_WORK)/compare_slews_$(1).log
	COMPARE_STEP=measure COMPARE_DB=$(SIGNOFF_DIR)/layout/final.odb COMPARE_SPEF=$(SIGNOFF_DIR)/parasitics/$(1).spef \
	    COMPARE_LIBS="$(call COMPARE_KIT_LIBS,$(1))" COMPARE_SDC=$(FUNC_SDC) COMPARE_SLEWS=$(VIEW_WORK)/signoff_$(1)_slews.sdc \
	    COMPARE_OUT=$$@.tmp $(OPENROAD) -no_init -no_splash -exit scripts/compare_liberty.tcl 2>&1 | tee $(VIEW_WORK)/compare_$(1).log
	mv $$@.tmp $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call COMPARE_RULE,$(corner))))

compare-liberty: $(VIEWS_DIR)/$(DESIGN)_liberty_check.rpt

$(VIEWS_DIR)/$(DESIGN)_liberty_check.rpt: $(VIEW_LIB) $(COMPARE_TIMING) scripts/compare_liberty.py
	python3 scripts/compare_liberty.py --design $(DESIGN) --views $(VIEWS_DIR) --run $(SIGNOFF_DIR) \
	    --corners "$(VIEW_CORNERS)" --work $(VIEW_WORK) --out $@.tmp
	mv $@.tmp $@

# PIN ORDER
# The committed pin-order file of each revision is a copy of the built one,
# which the sign-off configuration compares with it.
PIN_ORDER := views/$(DESIGN)_$(REV_LETTER).pins
pin-order: $(PIN_ORDER)

$(PIN_ORDER): $(VIEWS_DIR)/$(DESIGN).pins
	mkdir -p $(@D)
	cp $< $@

# BOTH REVISIONS
# The two packages must agree on the west, east and south pins, on the order
# of the north pins, and on the pin set, directions and layers. With
# REVISION=1K the derivative's package takes revision B's place.
RUN_DIR_A ?= build/$(DESIGN)$(if $(ECO),_eco)
RUN_DIR_B ?= build/$(DESIGN)$(if $(filter 1K,$(REVISION)),_1k,_b)$(if $(ECO),_eco)
check-views:
	mkdir -p $(RUN_DIR_A)/views/work
	python3 scripts/check_views.py --design $(DESIGN) --corners "$(VIEW_CORNERS)" --modes "$(VIEW_MODES)" \
	    --def $(RUN_DIR_A)/final.def --views $(RUN_DIR_A)/views \
	    --def $(RUN_DIR_B)/final.def --views $(RUN_DIR_B)/views 2>&1 | tee $(RUN_DIR_A)/views/work/check_views_both$(REV_SUFFIX).log
