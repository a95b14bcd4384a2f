BUILD ?= build
THREADS ?= 6
export THREADS

.PHONY: all ci fourstate
all: tile-place top-place

# Every landing: bench, coverage and mutants at both levels, the four-state
# run, the tile through global placement and the early constraint checks.
ci:
	BUILD=$(BUILD) scripts/ci.sh

fourstate:
	BUILD=$(BUILD) scripts/fourstate.sh

.DELETE_ON_ERROR:

# CONTENT STAMPS
# A stage depends on a stamp of its scripts' and sources' content rather than
# on their dates, so that a fresh checkout over a kept build folder reruns only
# the stages whose inputs changed. A stamp is rewritten only when the content
# differs.
.PHONY: FORCE
FORCE:

stamp = $(BUILD)/stamps/$(1).sha

define stamp_rule
$(call stamp,$(1)): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

-include flow/top.mk
include flow/tile.mk

# SCAN SHIFT
# The placed tile is checked as it stands, so that the check never starts a
# rebuild of the flow (make tile-place builds it).
.PHONY: scan-shift
scan-shift:
	BUILD=$(BUILD) scripts/scan_shift.sh $(TILE_DIR)/3_2_place.odb $(BUILD)/scan-shift/txm_tile
