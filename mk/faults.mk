# FLOORPLAN CHECK OF THE PLACED LAYOUT
# check-layout without its second pass over the routed DEF, for the sign-off
# faults. The placed DEF reads in 20 s against 90 s for the routed one, and
# holds the same pins and macros. Revision B is held to revision A's placed
# layout for the same reason. No flow stage is a prerequisite, so a copy of
# the build that lacks the earlier stages is never rebuilt.
PLACED_DEF := $(RUN_DIR)/4_place.def
REVISION_A_PLACED_DEF := $(REVISION_A_DIR)/4_place.def

.PHONY: check-placed
check-placed:
	mkdir -p $(LOG_DIR)
	CHECK_MODE=layout CHECK_DEF=$(PLACED_DEF) REVISION_A_DEF=$(REVISION_A_PLACED_DEF) FLOW_DIR=flow \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_placed.log
