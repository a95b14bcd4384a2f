HIER_DIR := $(BUILD)/hier
HIER_DEV_DIR := $(BUILD)/hier-dev
SCAN_TOP_DIR := $(BUILD)/scan-shift/txm

# FINAL INPUTS
# For work ahead of the final databases, name the placed top and the ECO tile
# on the command line (see hier-dev below).
TOP_FINAL_DB ?= $(BUILD)/txm/7_vt.odb
TOP_NETLIST ?= $(BUILD)/txm/7_vt.v
TOP_SPEF ?= $(BUILD)/txm/7_vt.spef
TILE_FINAL_DB ?= $(BUILD)/txm_tile/8_vt.odb
TILE_NETLIST ?= $(BUILD)/txm_tile/8_vt.v
TILE_SPEF ?= $(BUILD)/txm_tile/8_vt.spef

# The checks take their inputs as they stand and never start the flow. Their
# stamps hash the inputs as well as the scripts, so that a report is redone
# when another database is named, and a missing input stops the check.
HIER_SDC := constraints/txm_common.sdc constraints/txm_func.sdc constraints/txm_shift.sdc /opt/signoff/sdc.tcl
HIER_INPUTS := $(TOP_NETLIST) $(TOP_SPEF) $(TILE_NETLIST) $(TILE_SPEF)
HIER_STA := sta -no_init -exit -threads $(THREADS)
HIER_OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
HIER_TIMED = /usr/bin/time -f '%e s, %M kB' -o $(HIER_DIR)/logs/$(basename $(notdir $@)).time

# flow/top/setup.tcl reads the top's folders, though only the files above are used.
HIER_ENV = TOP_DIR=$(BUILD)/txm TILE_VIEWS=$(BUILD)/txm_tile/views TOP_NETLIST=$(TOP_NETLIST) \
  TOP_SPEF=$(TOP_SPEF) TILE_NETLIST=$(TILE_NETLIST) TILE_SPEF=$(TILE_SPEF)

# A check passes only with its PASS line, which is kept beside the report.
# A failed check leaves its report and reruns the next time.
.PHONY: flat-timing view-compare clock-report top-scan-shift hier-dev

# FLAT TIMING
FLAT_CASES := func_slow func_fast shift_slow shift_fast

flat-timing: $(foreach case,$(FLAT_CASES),$(HIER_DIR)/flat_$(case).passed)
	@cat $^

# The nets across the tile boundary, joined at the tile pins, once for all cases
$(eval $(call stamp_rule,hier_boundary,scripts/spef_stitch.py $(TOP_SPEF) $(TILE_SPEF)))
$(HIER_DIR)/flat_boundary.spef: $(call stamp,hier_boundary)
	@mkdir -p $(HIER_DIR)/logs
	$(HIER_TIMED) python3 scripts/spef_stitch.py $(TOP_SPEF) $(TILE_SPEF) $@ > $(HIER_DIR)/logs/flat_boundary.log 2>&1 \
	  || { tail -5 $(HIER_DIR)/logs/flat_boundary.log; exit 1; }

$(eval $(call stamp_rule,hier_flat,scripts/flat_timing.tcl scripts/flat_reference.tcl flow/common.tcl flow/top/setup.tcl $(HIER_SDC) \
  $(HIER_INPUTS)))
$(HIER_DIR)/flat_%.passed: $(call stamp,hier_flat) $(HIER_DIR)/flat_boundary.spef
	@rm -f $@
	@mkdir -p $(HIER_DIR)/logs
	$(HIER_ENV) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) REPORT=$(HIER_DIR)/flat_$*.rpt \
	  BOUNDARY_SPEF=$(HIER_DIR)/flat_boundary.spef \
	  $(HIER_TIMED) $(HIER_STA) scripts/flat_timing.tcl > $(HIER_DIR)/logs/flat_$*.log 2>&1 \
	  || { tail -5 $(HIER_DIR)/logs/flat_$*.log; exit 1; }
	grep -h '^FLATTIMING PASS' $(HIER_DIR)/flat_$*.rpt > $@

# THE TILE'S VIEW AGAINST FLAT TIMING
# Each class of path across a tile's edge, read through the tile's timing
# view as sign-off reads the top and read flat, in both modes at SS and FF;
# scripts/view_compare.py sets them side by side and fails where a class
# parts by more than 5 ps or is missing.
VIEW_CASES := $(foreach reading,view flat,$(foreach case,$(FLAT_CASES),$(reading)_$(case)))
TILE_VIEW_LIBS := $(TILE_VIEWS)/txm_tile_ss.lib $(TILE_VIEWS)/txm_tile_ff.lib

view-compare: $(HIER_DIR)/view_compare.passed
	@cat $^

$(eval $(call stamp_rule,hier_view,scripts/view_compare.tcl scripts/flat_reference.tcl flow/common.tcl flow/top/setup.tcl \
  $(HIER_SDC) $(HIER_INPUTS) $(TOP_FINAL_DB) $(TILE_VIEW_LIBS)))
$(HIER_DIR)/view_%.rows: $(call stamp,hier_view) $(HIER_DIR)/flat_boundary.spef
	@mkdir -p $(HIER_DIR)/logs
	$(HIER_ENV) READING=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) CORNER=$(word 3,$(subst _, ,$*)) \
	  ROWS=$@.new BOUNDARY_SPEF=$(HIER_DIR)/flat_boundary.spef TOP_DB=$(TOP_FINAL_DB) THREADS=$(THREADS) \
	  $(HIER_TIMED) $(if $(filter view_%,$*),$(HIER_OPENROAD),$(HIER_STA)) scripts/view_compare.tcl \
	  > $(HIER_DIR)/logs/view_$*.log 2>&1 \
	  || { tail -5 $(HIER_DIR)/logs/view_$*.log; exit 1; }
	mv $@.new $@

$(eval $(call stamp_rule,hier_view_table,scripts/view_compare.py))
$(HIER_DIR)/view_compare.passed: $(foreach case,$(VIEW_CASES),$(HIER_DIR)/view_$(case).rows) $(call stamp,hier_view_table)
	@rm -f $@
	python3 scripts/view_compare.py $(HIER_DIR)/view_compare.rpt \
	  $(foreach case,$(FLAT_CASES),$(subst _,:,$(case)):$(HIER_DIR)/view_view_$(case).rows:$(HIER_DIR)/view_flat_$(case).rows)
	grep -h '^VIEWCOMPARE PASS' $(HIER_DIR)/view_compare.rpt > $@

# CLOCK ARRIVAL
clock-report: $(HIER_DIR)/clock_slow.passed $(HIER_DIR)/clock_fast.passed
	@cat $^

$(eval $(call stamp_rule,hier_clock,scripts/clock_tree_report.tcl flow/common.tcl flow/top/setup.tcl $(HIER_SDC) \
  $(HIER_INPUTS)))
$(HIER_DIR)/clock_%.passed: $(call stamp,hier_clock)
	@rm -f $@
	@mkdir -p $(HIER_DIR)/logs
	$(HIER_ENV) CORNER=$* REPORT=$(HIER_DIR)/clock_$*.rpt \
	  $(HIER_TIMED) $(HIER_STA) scripts/clock_tree_report.tcl > $(HIER_DIR)/logs/clock_$*.log 2>&1 \
	  || { tail -5 $(HIER_DIR)/logs/clock_$*.log; exit 1; }
	grep -h '^CLOCKTREE PASS' $(HIER_DIR)/clock_$*.rpt > $@

# SCAN SHIFT OF THE TOP
# The expected chain lengths are traced in the databases, which also fails
# on a flop that is on no chain or on two.
top-scan-shift: $(SCAN_TOP_DIR)/scan_shift.passed
	@cat $^

$(eval $(call stamp_rule,hier_scan,scripts/scan_shift.sh scripts/scan_netlist.tcl tests/scan/scan_bench.py \
  tests/scan/chain_lengths.tcl tests/scan/icg.v tb/models/fakeram7_256x256.sv $(TOP_FINAL_DB) $(TILE_FINAL_DB)))
$(SCAN_TOP_DIR)/scan_shift.passed: $(call stamp,hier_scan)
	@rm -f $@
	@mkdir -p $(SCAN_TOP_DIR)
	SCAN_DB=$(TOP_FINAL_DB) SCAN_BLOCKS=$(TILE_FINAL_DB) openroad -no_init -no_splash -exit -threads $(THREADS) \
	  tests/scan/chain_lengths.tcl > $(SCAN_TOP_DIR)/lengths.log 2>&1 \
	  || { grep -h 'SCANSHIFT FAIL\|Error' $(SCAN_TOP_DIR)/lengths.log; exit 1; }
	BUILD=$(BUILD) SCAN_BLOCKS=$(TILE_FINAL_DB) SCAN_MODELS=tb/models/fakeram7_256x256.sv \
	  SCAN_LENGTHS="$$(sed -n 's/^SCANLENGTHS //p' $(SCAN_TOP_DIR)/lengths.log)" \
	  /usr/bin/time -f '%e s, %M kB' -o $(SCAN_TOP_DIR)/scan_shift.time \
	  scripts/scan_shift.sh $(TOP_FINAL_DB) $(SCAN_TOP_DIR) | tee $(SCAN_TOP_DIR)/scan_shift.log
	grep -h '^SCANSHIFT PASS' $(SCAN_TOP_DIR)/scan_shift.log > $@

# DEVELOPMENT INPUTS
# The tile's netlist of a stage without one, written from its database.
hier-dev: $(HIER_DEV_DIR)/txm_tile_7_eco.v

$(call stamp,hier_flat) $(call stamp,hier_clock): | $(filter $(HIER_DEV_DIR)/%,$(TILE_NETLIST))

$(HIER_DEV_DIR)/txm_tile_%.v: $(abspath $(BUILD))/txm_tile/%.odb
	@mkdir -p $(@D)
	SCAN_DB=$< SCAN_NETLIST=$@ openroad -no_init -no_splash -exit -threads $(THREADS) \
	  scripts/scan_netlist.tcl > $(HIER_DEV_DIR)/txm_tile_$*.log 2>&1
