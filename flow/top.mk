TOP_DIR := $(BUILD)/txm
TILE_DB ?= $(BUILD)/txm_tile/3_2_place.odb
TILE_VIEWS ?= $(BUILD)/txm_tile/views

# slang resolves the tile's own modules even while it keeps the tile a black box.
TOP_RTL ?= rtl/txm_pkg.sv $(filter-out rtl/txm_pkg.sv rtl/txm.sv,$(sort $(wildcard rtl/*.sv))) rtl/txm.sv
TOP_SDC := constraints/txm_common.sdc constraints/txm_func.sdc constraints/txm_shift.sdc
TOP_TCL := flow/common.tcl flow/top/setup.tcl
TILE_VIEW_FILES := $(addprefix $(TILE_VIEWS)/txm_tile,.lef .v .spef _ss.lib _tt.lib _ff.lib)
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEW_CORNER_ss := slow
VIEW_CORNER_tt := typical
VIEW_CORNER_ff := fast

TOP_OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
TOP_ENV = TOP_DIR=$(TOP_DIR) TILE_VIEWS=$(TILE_VIEWS)
TOP_TIMED = /usr/bin/time -f '%e s, %M kB' -o $(TOP_DIR)/logs/$(basename $(notdir $@)).time

.PHONY: top-synth top-views top-floorplan top-place top-flat top-check top-clean

top-synth: $(TOP_DIR)/1_synth.v
top-views: $(TILE_VIEW_FILES)
top-floorplan: $(TOP_DIR)/2_2_pdn.odb
top-place: $(TOP_DIR)/3_3_detail_place.odb $(TOP_DIR)/reports/3_3_detail_place_func.rpt \
  $(TOP_DIR)/reports/3_3_detail_place_shift.rpt
top-flat: $(TOP_DIR)/reports/flat_slow.rpt

top-check: $(TOP_DIR)/3_3_detail_place.odb
	TOP_DB=$< $(TOP_OPENROAD) -log $(TOP_DIR)/logs/check_floorplan.log scripts/check_floorplan_top.tcl

top-clean:
	rm -rf $(TOP_DIR)

# SYNTHESIS
$(eval $(call stamp_rule,top_synth,$(TOP_RTL) flow/synth.tcl flow/common.tcl))
$(TOP_DIR)/1_synth.v: $(call stamp,top_synth)
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	DESIGN=txm RTL="$(TOP_RTL)" BLACKBOXES=txm_tile EXTRA_LIBS=$(KIT_LIB_DIR)/fakeram7_256x256.lib \
	  NETLIST=$@ REPORTS=$(TOP_DIR)/reports LIB_DIR=$(TOP_DIR)/lib TMPDIR=/tmp \
	  $(TOP_TIMED) yosys -q -l $(TOP_DIR)/logs/1_synth.log -c flow/synth.tcl

# TILE VIEWS
# The views take the placed tile as it stands. Named as the tile flow names it,
# the database would be rebuilt from here whenever a tile script changes, so
# the views refer to it by its absolute path, which make keeps apart from the
# tile's own target, and tile-place runs only when the file is missing.
TILE_PLACED := $(abspath $(TILE_DB))

$(TILE_PLACED):
	$(MAKE) tile-place

# One openroad session per corner. The slow one also writes the abstract, the
# netlist and the parasitics. Logs and run times go to the top's logs.
$(eval $(call stamp_rule,top_views,scripts/tile_views.tcl flow/common.tcl constraints/txm_tile_common.sdc \
  constraints/txm_tile_func.sdc))
$(TILE_VIEWS)/txm_tile_%.lib: $(TILE_PLACED) $(call stamp,top_views)
	@mkdir -p $(TOP_DIR)/logs
	TILE_DB=$(TILE_DB) TILE_SDC=constraints/txm_tile_func.sdc VIEW_DIR=$(TILE_VIEWS) \
	  VIEW_CORNER=$(VIEW_CORNER_$*) \
	  $(TOP_TIMED) $(TOP_OPENROAD) -log $(TOP_DIR)/logs/tile_views_$*.log scripts/tile_views.tcl

$(TILE_VIEWS)/txm_tile.lef $(TILE_VIEWS)/txm_tile.v $(TILE_VIEWS)/txm_tile.spef: $(TILE_VIEWS)/txm_tile_ss.lib

# FLOORPLAN AND POWER GRID
$(eval $(call stamp_rule,top_floorplan,flow/top/floorplan.tcl flow/tile/scan.tcl scripts/check_floorplan_top.tcl \
  $(TOP_TCL) $(TOP_SDC)))
$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/1_synth.v $(TILE_VIEWS)/txm_tile.lef $(TILE_VIEWS)/txm_tile_ss.lib \
    $(call stamp,top_floorplan)
	@mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) $(TOP_TIMED) $(TOP_OPENROAD) -log $(TOP_DIR)/logs/2_1_floorplan.log flow/top/floorplan.tcl

$(eval $(call stamp_rule,top_pdn,flow/top/pdn.tcl $(TOP_TCL)))
$(TOP_DIR)/2_2_pdn.odb: $(TOP_DIR)/2_1_floorplan.odb $(call stamp,top_pdn)
	$(TOP_ENV) $(TOP_TIMED) $(TOP_OPENROAD) -log $(TOP_DIR)/logs/2_2_pdn.log flow/top/pdn.tcl

# PLACEMENT
$(eval $(call stamp_rule,top_place,flow/top/place.tcl scripts/check_floorplan_top.tcl $(TOP_TCL) $(TOP_SDC)))
$(TOP_DIR)/3_3_detail_place.odb: $(TOP_DIR)/2_2_pdn.odb $(call stamp,top_place)
	$(TOP_ENV) $(TOP_TIMED) $(TOP_OPENROAD) -log $(TOP_DIR)/logs/3_place.log flow/top/place.tcl

$(eval $(call stamp_rule,top_place_report,flow/top/report.tcl $(TOP_TCL) $(TOP_SDC)))
$(TOP_DIR)/reports/3_3_detail_place_%.rpt: $(TOP_DIR)/3_3_detail_place.odb $(call stamp,top_place_report)
	$(TOP_ENV) STAGE=3_3_detail_place MODE=$* $(TOP_TIMED) $(TOP_OPENROAD) \
	  -log $(TOP_DIR)/logs/3_3_detail_place_$*.log flow/top/report.tcl

# FLAT TIMING
$(eval $(call stamp_rule,top_flat,scripts/flat_timing.tcl $(TOP_TCL) $(TOP_SDC)))
$(TOP_DIR)/reports/flat_slow.rpt: $(TOP_DIR)/3_3_detail_place.odb $(TILE_VIEWS)/txm_tile.v \
    $(TILE_VIEWS)/txm_tile.spef $(call stamp,top_flat)
	$(TOP_ENV) $(TOP_TIMED) sta -no_init -exit -threads $(THREADS) scripts/flat_timing.tcl \
	  > $(TOP_DIR)/logs/flat_slow.log 2>&1 || (tail -20 $(TOP_DIR)/logs/flat_slow.log; exit 1)
