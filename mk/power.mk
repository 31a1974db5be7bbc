# POWER WORKLIST
# Power of a sign-off run by class and unit, with the share of workload
# cycles in which each register group changes, and the candidate groups of
# scripts/power_groups.tsv. POWER_OLD may name an older run folder, with its
# layout netlist in POWER_OLD_NETLIST, to compare against.
POWER_RUN ?= $(SIGNOFF_DIR)
POWER_NETLIST ?= $(FINAL_DIR)/final.v
POWER_OLD ?=
POWER_OLD_NETLIST ?=
# POWER_TABLE_ONLY gives the reason to read a run whose power check stopped
# after its instance table, without the report's figures.
POWER_TABLE_ONLY ?=
POWER_LOGIC_LIMIT_MW ?=
POWER_REPORT_DIR ?= build/reports/$(DESIGN)$(REV_TAG)$(if $(ECO),-eco)/power

.PHONY: power-worklist
power-worklist:
	mkdir -p $(POWER_REPORT_DIR)
	$(PYTHON_EXE) scripts/power_worklist.py --run $(POWER_RUN) --netlist $(POWER_NETLIST) \
	    $(if $(POWER_OLD),--old $(POWER_OLD) --old-netlist "$(POWER_OLD_NETLIST)") \
	    $(if $(POWER_TABLE_ONLY),--table-only "$(POWER_TABLE_ONLY)") \
	    $(if $(POWER_LOGIC_LIMIT_MW),--logic-limit-mw $(POWER_LOGIC_LIMIT_MW)) \
	    --groups scripts/power_groups.tsv --out $(POWER_REPORT_DIR)

# The derivative's power worklist: an analysis, as make power-worklist is.
# Sign-off's goals check judges logic_power_mw; this target judges nothing.
.PHONY: power-table-1k
power-table-1k:
	$(MAKE) REVISION=1K power-worklist
