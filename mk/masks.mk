# MASKS AND CLOCK WIRING OF THE ECO
# Both compare a revision's base layout with its metal-only ECO layout as they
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

# BASE OF A CHANGE IN METAL
# The layouts that a metal-only change starts from must be those of the
# release that it changes, byte for byte. eco/base.sha256 holds the checksums
# of that release's commit, built in a clean checkout of its own; GDS dates
# are zeroed. make base-checksums writes the file from the layouts in build/.
BASE_CHECKSUMS := eco/base.sha256

.PHONY: base-checksum base-checksums
build/eco/base_checksums.txt: FORCE
	mkdir -p build/eco
	{ for revision in build/$(DESIGN) build/$(DESIGN)_b build/$(DESIGN)_1k; do \
	      echo "$$(sha256sum < $$revision/final.def | cut -d' ' -f1)  def      $$revision/final.def"; \
	      python3 scripts/gds_checksum.py $$revision/final.gds | grep '  content  '; \
	  done; } > $@

base-checksum: build/eco/base_checksums.txt
	test -f $(BASE_CHECKSUMS)
	diff $(BASE_CHECKSUMS) build/eco/base_checksums.txt && echo "base-checksum: every base layout equals the release"

base-checksums: build/eco/base_checksums.txt
	mkdir -p $(dir $(BASE_CHECKSUMS))
	cp build/eco/base_checksums.txt $(BASE_CHECKSUMS)
