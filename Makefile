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

-include flow/top.mk
include flow/tile.mk

# SCAN SHIFT
# The placed tile is checked as it stands, so that the check never starts a
# rebuild of the flow (make tile-place builds it).
.PHONY: scan-shift
scan-shift:
	BUILD=$(BUILD) scripts/scan_shift.sh $(TILE_DIR)/3_2_place.odb $(BUILD)/scan-shift/txm_tile
