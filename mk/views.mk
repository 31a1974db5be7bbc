# HAND-OFF VIEWS
# The views are written from the routed layout as it stands, without
# rebuilding any stage. Each timing view comes from its own session with one
# corner loaded and wires extracted at that corner's RC.
VIEWS_DIR := $(RUN_DIR)/views
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_RC_ss_100C_1v60 := max
VIEW_RC_tt_025C_1v80 := nom
VIEW_RC_ff_n40C_1v95 := min
VIEW_WORK := $(VIEWS_DIR)/work
VIEW_MODEL_SDC := $(VIEW_WORK)/$(DESIGN)_model.sdc
VIEW_CONSTRAINTS := $(wildcard constraints/*.sdc)
VIEW_SESSION := $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef .v _pg.v .sdc)
VIEW_TIMING := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEW_FILES := $(VIEW_SESSION) $(VIEW_TIMING) $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).pins
CHECK_VIEWS := python3 scripts/check_views.py --design $(DESIGN) --def $(RUN_DIR)/final.def \
    --views $(VIEWS_DIR) --corners "$(VIEW_CORNERS)"

.PHONY: views pin-order check-views
views: $(VIEW_FILES)
	mkdir -p $(VIEW_WORK)
	$(CHECK_VIEWS) 2>&1 | tee $(VIEW_WORK)/check_views.log

$(VIEW_SESSION) $(VIEW_MODEL_SDC) &: $(RUN_DIR)/final.def $(RUN_DIR)/final.spef $(VIEW_CONSTRAINTS) \
        scripts/write_views.tcl $(PNR_SRAM_LEF) $(SRAM_LIB)
	mkdir -p $(VIEWS_DIR) $(VIEW_WORK)
	VIEW_DEF=$(RUN_DIR)/final.def VIEW_SPEF=$(RUN_DIR)/final.spef VIEW_SDC=$(FUNC_SDC) VIEW_DIR=$(VIEWS_DIR) \
	    VIEW_MODEL_SDC=$(VIEW_MODEL_SDC) $(OPENROAD) -no_init -no_splash -exit scripts/write_views.tcl \
	    2>&1 | tee $(VIEW_WORK)/views.log

define VIEW_CORNER_RULE
$(VIEWS_DIR)/$(DESIGN)_$(1).lib $(VIEWS_DIR)/$(DESIGN)_$(1).spef &: $(RUN_DIR)/final.def $(VIEW_MODEL_SDC) \
        scripts/write_timing_view.tcl $(PNR_SRAM_LEF) $(SRAM_LIB)
	mkdir -p $(VIEWS_DIR) $(VIEW_WORK)
	VIEW_DEF=$(RUN_DIR)/final.def VIEW_CORNER=$(1) VIEW_DIR=$(VIEWS_DIR) VIEW_MODEL_SDC=$(VIEW_MODEL_SDC) \
	    VIEW_LIBS="$(CELL_DIR)/lib/sky130_fd_sc_hd__$(1).lib $(SRAM_LIB)" \
	    VIEW_RCX_RULES=$(PDK_ROOT)/$(PDK)/libs.tech/openlane/rules.openrcx.$(PDK).$(VIEW_RC_$(1)).calibre \
	    $(OPENROAD) -no_init -no_splash -exit scripts/write_timing_view.tcl 2>&1 | tee $(VIEW_WORK)/views_$(1).log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call VIEW_CORNER_RULE,$(corner))))

$(VIEWS_DIR)/$(DESIGN).gds: $(RUN_DIR)/final.gds scripts/gds_pins.py
	mkdir -p $(VIEWS_DIR)
	$(PYTHON_EXE) scripts/gds_pins.py $< $@

$(VIEWS_DIR)/$(DESIGN).pins: $(RUN_DIR)/final.def scripts/pin_order.tcl
	mkdir -p $(VIEWS_DIR)
	PIN_DEF=$< PIN_FILE=$@ $(OPENROAD) -no_init -no_splash -exit scripts/pin_order.tcl

# The committed pin-order file of each revision is a copy of the built one,
# which the sign-off configuration compares with it.
PIN_ORDER := views/$(DESIGN)_$(if $(filter B,$(REVISION)),b,a).pins
pin-order: $(PIN_ORDER)

$(PIN_ORDER): $(VIEWS_DIR)/$(DESIGN).pins
	mkdir -p $(@D)
	cp $< $@

# Both revisions' pin-order files must agree on the west, east and south
# pins and on the order of the north pins.
PINS_A ?= build/$(DESIGN)/views/$(DESIGN).pins
PINS_B ?= build/$(DESIGN)_b/views/$(DESIGN).pins
check-views:
	mkdir -p $(VIEW_WORK)
	$(CHECK_VIEWS) --revisions $(PINS_A) $(PINS_B) 2>&1 | tee $(VIEW_WORK)/check_views.log
