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
-include flow/hier.mk

# SCAN SHIFT
# The placed tile is checked as it stands, so that the check never starts a
# rebuild of the flow (make tile-place builds it).
.PHONY: scan-shift
scan-shift:
	BUILD=$(BUILD) scripts/scan_shift.sh $(TILE_DIR)/3_2_place.odb $(BUILD)/scan-shift/txm_tile

# HAND-OFF VIEWS
# The top's final layout, its abstract, netlists, extractions, timing views
# of each corner, resolved constraints of both modes and the Vt table, with
# the tile's netlist and extraction, which the top's netlist instantiates.
# Each corner has a late and an early view, from one openroad session; the
# slow one also writes the abstract and the chip's constraints for txm.
.PHONY: handoff handoff-compare
HANDOFF_DIR := $(BUILD)/handoff
TOP_FINAL_STAGE := 7_vt
TILE_FINAL_STAGE := 8_vt
HANDOFF_TIMED = /usr/bin/time -f '%e s, %M kB' -o $(basename $@).time

handoff: $(addprefix $(HANDOFF_DIR)/,txm.gds txm.lef $(foreach corner,ss tt ff,txm_$(corner)_late.lib txm_$(corner)_early.lib) \
  txm_chip.sdc txm_func.sdc txm_shift.sdc txm.v txm.spef txm_tile.v txm_tile.spef vt_table.csv)

$(HANDOFF_DIR)/txm.gds $(HANDOFF_DIR)/txm.v $(HANDOFF_DIR)/txm.spef: $(HANDOFF_DIR)/%: $(TOP_DIR)/$(TOP_FINAL_STAGE).gds
	@mkdir -p $(@D)
	cp $(TOP_DIR)/$(TOP_FINAL_STAGE)$(suffix $@) $@

$(HANDOFF_DIR)/txm_tile.v $(HANDOFF_DIR)/txm_tile.spef: $(HANDOFF_DIR)/%: $(TILE_DIR)/$(TILE_FINAL_STAGE).gds
	@mkdir -p $(@D)
	cp $(TILE_DIR)/$(TILE_FINAL_STAGE)$(suffix $@) $@

$(HANDOFF_DIR)/txm_%_late.lib: $(TOP_DIR)/$(TOP_FINAL_STAGE).gds scripts/handoff_views.tcl
	@mkdir -p $(@D)
	$(TOP_ENV) STAGE=$(TOP_FINAL_STAGE) VIEW_CORNER=$(VIEW_CORNER_$*) HANDOFF_DIR=$(HANDOFF_DIR) \
	  /usr/bin/time -f '%e s, %M kB' -o $(HANDOFF_DIR)/txm_$*.time \
	  $(TOP_OPENROAD) -log $(HANDOFF_DIR)/txm_$*.log scripts/handoff_views.tcl

$(HANDOFF_DIR)/txm_%_early.lib: $(HANDOFF_DIR)/txm_%_late.lib ;
$(HANDOFF_DIR)/txm.lef $(HANDOFF_DIR)/txm_chip.sdc: $(HANDOFF_DIR)/txm_ss_late.lib ;

$(HANDOFF_DIR)/txm_%.sdc: $(TOP_DIR)/$(TOP_FINAL_STAGE).gds scripts/handoff_views.tcl
	@mkdir -p $(@D)
	$(TOP_ENV) STAGE=$(TOP_FINAL_STAGE) VIEW_CORNER=slow SDC_MODE=$* HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(TOP_OPENROAD) -log $(HANDOFF_DIR)/txm_$*_sdc.log scripts/handoff_views.tcl

$(HANDOFF_DIR)/vt_table.csv: $(TOP_DIR)/$(TOP_FINAL_STAGE).gds $(TILE_DIR)/$(TILE_FINAL_STAGE).gds scripts/vt_mix.tcl
	@mkdir -p $(@D)
	echo "level,database,SLVT,LVT,RVT,cells" > $@.new
	for db in $(TILE_DIR)/$(TILE_FINAL_STAGE).odb $(TOP_DIR)/$(TOP_FINAL_STAGE).odb; do \
	  ODB=$$db VTMIX_CSV=1 openroad -no_init -no_splash -exit scripts/vt_mix.tcl | sed -n 's/^VTMIXCSV //p' >> $@.new; \
	done
	mv $@.new $@

# THE HAND-OFF VIEWS AGAINST FLAT TIMING
# Each class of port paths at SS and FF, read by a chip through the late and
# early views in a wrapper (scripts/handoff_compare.tcl, READING=chip) and
# read flat through both netlists and extractions (READING=flat), in the
# same port context; scripts/handoff_compare.py fails where a class parts by
# more than 5 ps or is missing. The chip is read twice, with its AXI4-Lite
# master on clk and on its own register clock (MASTER_CLOCK=reg_clk), since
# txm_chip.sdc's multicycles must give the same relations on either. The
# reading on reg_clk is compared with flat timing and, in master_clocks.rpt,
# with the reading on clk, which needs no flat timing. Like the other checks
# it takes its inputs as they stand and never starts the flow. Other views
# can be named per corner (HANDOFF_LATE_ss, HANDOFF_EARLY_ss, ...) with a
# folder of their own (HANDOFF_COMPARE_DIR); the flat readings stay in the
# hand-off folder.
HANDOFF_COMPARE_DIR ?= $(HANDOFF_DIR)/compare
HANDOFF_FLAT_DIR := $(HANDOFF_DIR)/compare
HANDOFF_CHIP_SDC ?= $(HANDOFF_DIR)/txm_chip.sdc
HANDOFF_BOUNDARY_SPEF ?= $(HIER_DIR)/flat_boundary.spef
HANDOFF_LATE_ss ?= $(HANDOFF_DIR)/txm_ss_late.lib
HANDOFF_EARLY_ss ?= $(HANDOFF_DIR)/txm_ss_early.lib
HANDOFF_LATE_ff ?= $(HANDOFF_DIR)/txm_ff_late.lib
HANDOFF_EARLY_ff ?= $(HANDOFF_DIR)/txm_ff_early.lib
HANDOFF_STA := sta -no_init -exit -threads $(THREADS)

handoff-compare: $(HANDOFF_COMPARE_DIR)/master_clocks.passed $(HANDOFF_COMPARE_DIR)/handoff_compare.passed
	@cat $^

$(eval $(call stamp_rule,handoff_flat,scripts/handoff_compare.tcl flow/common.tcl flow/top/setup.tcl $(HIER_SDC) \
  $(HIER_INPUTS)))
$(HANDOFF_FLAT_DIR)/flat_%.rows: $(call stamp,handoff_flat) $(HANDOFF_BOUNDARY_SPEF)
	@mkdir -p $(@D)
	$(HIER_ENV) READING=flat CORNER=$(VIEW_CORNER_$*) ROWS=$@.new BOUNDARY_SPEF=$(HANDOFF_BOUNDARY_SPEF) \
	  $(HANDOFF_TIMED) $(HANDOFF_STA) scripts/handoff_compare.tcl > $(basename $@).log 2>&1 \
	  || { tail -5 $(basename $@).log; exit 1; }
	mv $@.new $@

$(eval $(call stamp_rule,handoff_chip,scripts/handoff_compare.tcl $(HANDOFF_CHIP_SDC) \
  $(foreach corner,ss ff,$(HANDOFF_LATE_$(corner)) $(HANDOFF_EARLY_$(corner)))))
$(HANDOFF_COMPARE_DIR)/chip_%.rows: $(call stamp,handoff_chip)
	@mkdir -p $(@D)
	$(HIER_ENV) READING=chip CORNER=$(VIEW_CORNER_$*) ROWS=$@.new LATE_LIB=$(HANDOFF_LATE_$*) \
	  EARLY_LIB=$(HANDOFF_EARLY_$*) CHIP_SDC=$(HANDOFF_CHIP_SDC) \
	  $(HANDOFF_TIMED) $(HANDOFF_STA) scripts/handoff_compare.tcl > $(basename $@).log 2>&1 \
	  || { tail -5 $(basename $@).log; exit 1; }
	mv $@.new $@

$(HANDOFF_COMPARE_DIR)/reg_clk_%.rows: $(call stamp,handoff_chip)
	@mkdir -p $(@D)
	$(HIER_ENV) READING=chip MASTER_CLOCK=reg_clk CORNER=$(VIEW_CORNER_$*) ROWS=$@.new LATE_LIB=$(HANDOFF_LATE_$*) \
	  EARLY_LIB=$(HANDOFF_EARLY_$*) CHIP_SDC=$(HANDOFF_CHIP_SDC) \
	  $(HANDOFF_TIMED) $(HANDOFF_STA) scripts/handoff_compare.tcl > $(basename $@).log 2>&1 \
	  || { tail -5 $(basename $@).log; exit 1; }
	mv $@.new $@

$(eval $(call stamp_rule,handoff_table,scripts/handoff_compare.py))
$(HANDOFF_COMPARE_DIR)/master_clocks.passed: $(foreach corner,ss ff,$(HANDOFF_COMPARE_DIR)/reg_clk_$(corner).rows \
    $(HANDOFF_COMPARE_DIR)/chip_$(corner).rows) $(call stamp,handoff_table)
	@rm -f $@
	python3 scripts/handoff_compare.py $(HANDOFF_COMPARE_DIR)/master_clocks.rpt \
	  $(foreach corner,ss ff,$(VIEW_CORNER_$(corner)):$(HANDOFF_COMPARE_DIR)/reg_clk_$(corner).rows:$(HANDOFF_COMPARE_DIR)/chip_$(corner).rows)
	grep -h '^HANDOFFCOMPARE PASS' $(HANDOFF_COMPARE_DIR)/master_clocks.rpt > $@

$(HANDOFF_COMPARE_DIR)/handoff_compare.passed: $(foreach corner,ss ff,$(HANDOFF_COMPARE_DIR)/chip_$(corner).rows \
    $(HANDOFF_COMPARE_DIR)/reg_clk_$(corner).rows $(HANDOFF_FLAT_DIR)/flat_$(corner).rows) $(call stamp,handoff_table)
	@rm -f $@
	python3 scripts/handoff_compare.py $(HANDOFF_COMPARE_DIR)/handoff_compare.rpt \
	  $(foreach corner,ss ff,$(VIEW_CORNER_$(corner)):$(HANDOFF_COMPARE_DIR)/chip_$(corner).rows:$(HANDOFF_FLAT_DIR)/flat_$(corner).rows) \
	  $(foreach corner,ss ff,$(VIEW_CORNER_$(corner)):$(HANDOFF_COMPARE_DIR)/reg_clk_$(corner).rows:$(HANDOFF_FLAT_DIR)/flat_$(corner).rows)
	grep -h '^HANDOFFCOMPARE PASS' $(HANDOFF_COMPARE_DIR)/handoff_compare.rpt > $@

# VT REPORT
# Vt mix, leakage at TT and slack of tile and top on the databases that enter
# the Vt stage and on those that leave it, in runs/vt-report.rst and .csv.
# The databases are named by absolute path and only where they exist, so
# that make never starts the flow that writes them; the script stops on a
# missing one.
.PHONY: vt-report
TILE_BEFORE_STAGE ?= 7_eco
TOP_BEFORE_STAGE ?= 6_eco
VT_REPORT_INPUTS := $(abspath $(foreach stage,$(TILE_BEFORE_STAGE) $(TILE_FINAL_STAGE),$(TILE_DIR)/$(stage).odb \
  $(TILE_DIR)/$(stage).spef) $(foreach stage,$(TOP_BEFORE_STAGE) $(TOP_FINAL_STAGE),$(TOP_DIR)/$(stage).odb \
  $(TOP_DIR)/$(stage).spef))

vt-report: | $(wildcard $(VT_REPORT_INPUTS))
	BUILD=$(BUILD) TILE_BEFORE_STAGE=$(TILE_BEFORE_STAGE) TILE_AFTER_STAGE=$(TILE_FINAL_STAGE) \
	  TOP_BEFORE_STAGE=$(TOP_BEFORE_STAGE) TOP_AFTER_STAGE=$(TOP_FINAL_STAGE) SESSIONS=4 SESSION_THREADS=1 \
	  python3 scripts/vt_report.py

# SIGN-OFF
# Every level from a clean checkout to its final database, the signoff
# command on each and the project's own checks. It takes hours and runs
# outside CI. Thread counts are pinned per level in scripts/signoff.sh
# (TILE_THREADS, TOP_THREADS), not taken from THREADS.
.PHONY: signoff
signoff:
	BUILD=$(BUILD) scripts/signoff.sh
