BUILD ?= build
THREADS ?= 6
export THREADS

.PHONY: all ci
all: tile-place
ci: tile-gpl

.DELETE_ON_ERROR:

-include flow/top.mk
include flow/tile.mk
