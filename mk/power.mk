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

# The derivative's stand-in for sign-off's power figures: its power check
# stops on the 2 KB macro's fixed power in the specification's limits for
# revision A, after writing the instance table. The table's standard cells
# and clock tree are held to the specification's 45.0 mW.
.PHONY: power-table-1k
power-table-1k:
	$(MAKE) REVISION=1K power-worklist POWER_LOGIC_LIMIT_MW=45.0 \
	    POWER_TABLE_ONLY="sign-off's power check stops on sky130_sram_2kbyte_1rw1r_32x512_8 in the limits for revision A, which is not in this layout"
