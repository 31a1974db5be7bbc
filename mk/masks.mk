# MASKS AND CLOCK WIRING OF THE ECO
# Both compare a revision's 1.1 layout with its metal-only ECO layout as they
# stand, and fail if a file is missing. mask-diff fails if any layer below
# li1 differs, and clock-wiring if any clock net's wires or pins differ.
BEFORE_RUN_DIR ?= $(RUN_DIR)
AFTER_RUN_DIR ?= $(RUN_DIR)_eco
BEFORE_GDS ?= $(BEFORE_RUN_DIR)/final.gds
AFTER_GDS ?= $(AFTER_RUN_DIR)/final.gds
BEFORE_DEF ?= $(BEFORE_RUN_DIR)/final.def
AFTER_DEF ?= $(AFTER_RUN_DIR)/final.def
MASK_REPORT := $(AFTER_RUN_DIR)/reports/mask_diff.txt
CLOCK_WIRING_REPORT := $(AFTER_RUN_DIR)/reports/clock_wiring.txt

.PHONY: mask-diff clock-wiring gds-checksum
mask-diff:
	mkdir -p $(dir $(MASK_REPORT))
	python3 scripts/mask_diff.py --before $(BEFORE_GDS) --after $(AFTER_GDS) --out $(MASK_REPORT)

clock-wiring:
	mkdir -p $(dir $(CLOCK_WIRING_REPORT))
	python3 scripts/clock_wiring.py --before $(BEFORE_DEF) --after $(AFTER_DEF) --out $(CLOCK_WIRING_REPORT)

# CONTENT CHECKSUMS
# The GDS writer stamps the date into every library and cell header, so the
# GDS checksums zero those dates. The DEF holds no date and is summed whole.
CHECKSUM_RUN_DIRS ?= build/$(DESIGN) build/$(DESIGN)_b

gds-checksum:
	python3 scripts/gds_checksum.py $(addsuffix /final.gds,$(CHECKSUM_RUN_DIRS))
	sha256sum $(addsuffix /final.def,$(CHECKSUM_RUN_DIRS))

# RELEASE 1.1 BASE
# The layouts that the metal-only change starts from must be release 1.1's
# byte for byte. eco/release_1_1.sha256 holds the checksums of the 1.1
# release commit built in a clean checkout of its own; GDS dates are zeroed.
BASE_CHECKSUMS := eco/release_1_1.sha256

.PHONY: base-checksum
base-checksum:
	mkdir -p build/eco
	{ for revision in build/$(DESIGN) build/$(DESIGN)_b; do \
	      echo "$$(sha256sum < $$revision/final.def | cut -d' ' -f1)  def      $$revision/final.def"; \
	      python3 scripts/gds_checksum.py $$revision/final.gds | grep '  content  '; \
	  done; } > build/eco/base_checksums.txt
	diff $(BASE_CHECKSUMS) build/eco/base_checksums.txt && echo "base-checksum: both 1.1 layouts equal release 1.1"
