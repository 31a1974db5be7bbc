# CLOCK REPORT
# Insertion delay and skew by group, and each spare flop's leaf and stub, of
# one layout with its parasitics: the final layout with the flow's own
# extraction, unless CLOCK_DEF and CLOCK_SPEF name others. With
# CLOCK_SKEW_LIMIT_NS set it fails on a register skew over that figure.
CLOCK_DEF ?= $(FINAL_DIR)/final.def
CLOCK_SPEF ?= $(FINAL_DIR)/final.spef
CLOCK_REPORT ?= $(FINAL_DIR)/reports/clock_report.txt
CLOCK_SKEW_LIMIT_NS ?=
CLOCK_SESSION := $(OPENROAD) -no_init -no_splash -exit scripts/clock_report.tcl

.PHONY: clock-report
clock-report: $(PNR_SRAM_LIB)
	mkdir -p $(LOG_DIR) $(dir $(CLOCK_REPORT))
	CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC=$(FUNC_SDC) CLOCK_REPORT=$(CLOCK_REPORT) \
	    CLOCK_SKEW_LIMIT_NS=$(CLOCK_SKEW_LIMIT_NS) $(CLOCK_SESSION) 2>&1 | tee $(LOG_DIR)/clock_report$(if $(ECO),_eco).log

# SKEW BY STAGE
# The clock report after the routed repair, after the ECO stage and on the
# final layout, side by side. The final layout takes the slow-corner
# extraction of the sign-off run in CLOCK_SIGNOFF_RUN, or the flow's own when
# that is empty, and its register skew is held to the register skew limit in
# the flow settings. A sign-off run older than the final layout is refused,
# since its parasitics would be of another layout. The three sessions run at
# once.
CLOCK_SIGNOFF_RUN ?= $(SIGNOFF_DIR)
CLOCK_SIGNOFF_CORNER := ss_100C_1v60
CLOCK_FINAL_SPEF = $(if $(CLOCK_SIGNOFF_RUN),$(CLOCK_SIGNOFF_RUN)/parasitics/$(CLOCK_SIGNOFF_CORNER).spef,$(FINAL_DIR)/final.spef)
CLOCK_FINAL_LABEL = $(if $(CLOCK_SIGNOFF_RUN),sign-off,final)
CLOCK_BOUND_NS = $(shell awk '$$1 == "set" && $$2 == "clock_skew_limit_ns" {print $$3}' flow/jongsong_dem/settings.tcl)
CLOCK_STAGES_DIR ?= $(FINAL_DIR)/reports/clock_stages
CLOCK_STAGES_REPORT ?= $(FINAL_DIR)/reports/clock_stages.txt

.PHONY: clock-stages
clock-stages: $(PNR_SRAM_LIB)
	test -n "$(CLOCK_BOUND_NS)"
	$(if $(CLOCK_SIGNOFF_RUN),test $(FINAL_DIR)/final.def -ot $(CLOCK_FINAL_SPEF) || \
	    { echo "CLOCK STAGES FAIL $(CLOCK_FINAL_SPEF) is missing or older than $(FINAL_DIR)/final.def"; exit 1; })
	rm -rf $(CLOCK_STAGES_DIR)
	mkdir -p $(CLOCK_STAGES_DIR)
	CLOCK_DEF=$(RUN_DIR)/6_route.def CLOCK_SPEF=$(RUN_DIR)/6_route.spef CLOCK_SDC=$(FUNC_SDC) \
	    CLOCK_REPORT=$(CLOCK_STAGES_DIR)/1_route.txt $(CLOCK_SESSION) > $(CLOCK_STAGES_DIR)/1_route.log 2>&1 & route=$$!; \
	CLOCK_DEF=$(RUN_DIR)/7_eco.def CLOCK_SPEF=$(RUN_DIR)/7_eco.spef CLOCK_SDC=$(FUNC_SDC) \
	    CLOCK_REPORT=$(CLOCK_STAGES_DIR)/2_eco.txt $(CLOCK_SESSION) > $(CLOCK_STAGES_DIR)/2_eco.log 2>&1 & eco=$$!; \
	CLOCK_DEF=$(FINAL_DIR)/final.def CLOCK_SPEF=$(CLOCK_FINAL_SPEF) CLOCK_SDC=$(FUNC_SDC) \
	    CLOCK_REPORT=$(CLOCK_STAGES_DIR)/3_$(CLOCK_FINAL_LABEL).txt $(CLOCK_SESSION) > $(CLOCK_STAGES_DIR)/3_final.log 2>&1 & final=$$!; \
	status=0; \
	for session in $$route $$eco $$final; do wait $$session || status=1; done; \
	tail -n 2 $(CLOCK_STAGES_DIR)/*.log; \
	awk -v bound=$(CLOCK_BOUND_NS) -v judged=$(CLOCK_FINAL_LABEL) -v failed=$$status \
	    -v files="$(CLOCK_STAGES_DIR)/1_route.txt $(CLOCK_STAGES_DIR)/2_eco.txt $(CLOCK_STAGES_DIR)/3_$(CLOCK_FINAL_LABEL).txt" ' \
	    BEGIN { \
	        stages = split(files, file, " "); \
	        for (s = 1; s <= stages; s++) { \
	            name[s] = file[s]; sub(/^.*\/[0-9]_/, "", name[s]); sub(/\.txt$$/, "", name[s]); \
	            while ((getline line < file[s]) > 0) { \
	                n = split(line, word, " "); \
	                if (word[1] == "Layout") layout[s] = word[2]; \
	                if (word[1] == "Parasitics") parasitics[s] = word[2]; \
	                if (n == 6 && word[2] ~ /^[0-9]+$$/ && word[6] ~ /^[0-9.]+$$/) { \
	                    if (!(word[1] in known)) { known[word[1]] = 1; order[++groups] = word[1] } \
	                    skew[word[1], s] = word[6]; sinks[word[1]] = word[2] } } } \
	        print "Skew of clk in ns by group, rising edge, slow corner with extracted wires, no derate."; \
	        print "The register skew is that of the flops group, and the " judged " figure is judged."; \
	        print ""; \
	        for (s = 1; s <= stages; s++) printf "%-9s %s with %s\n", name[s], layout[s], parasitics[s]; \
	        print ""; \
	        printf "%-16s %6s", "group", "sinks"; for (s = 1; s <= stages; s++) printf " %9s", name[s]; print ""; \
	        for (g = 1; g <= groups; g++) { \
	            printf "%-16s %6d", order[g], sinks[order[g]]; \
	            for (s = 1; s <= stages; s++) printf " %9s", ((order[g], s) in skew) ? skew[order[g], s] : "-"; print "" } \
	        print ""; \
	        for (s = 1; s <= stages; s++) if (!(("flops", s) in skew)) missing = missing " " name[s]; \
	        if (failed || missing != "") { \
	            print "CLOCK STAGES FAIL the clock report failed or is missing:" missing " (see the logs in the folder)"; exit 1 } \
	        figures = sprintf("%s %.3f, %s %.3f, %s %.3f ns", name[1], skew["flops", 1], name[2], skew["flops", 2], \
	                          name[3], skew["flops", 3]); \
	        if (skew["flops", 3] + 0 > bound + 0) { \
	            printf "CLOCK STAGES FAIL register skew %.3f ns on the %s figure, over the bound of %s ns (%s)\n", \
	                skew["flops", 3], judged, bound, figures; exit 1 } \
	        printf "CLOCK STAGES PASS register skew %.3f ns on the %s figure, within the bound of %s ns (%s)\n", \
	            skew["flops", 3], judged, bound, figures }' \
	    > $(CLOCK_STAGES_REPORT).tmp; \
	judged=$$?; \
	mv $(CLOCK_STAGES_REPORT).tmp $(CLOCK_STAGES_REPORT); \
	cat $(CLOCK_STAGES_REPORT); \
	exit $$judged
