TOP_DIR := $(BUILD)/txm
TILE_DB ?= $(BUILD)/txm_tile/8_vt.odb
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

.PHONY: top-synth top-views top-floorplan top-place top-check top-clean

top-synth: $(TOP_DIR)/1_synth.v
top-views: $(TILE_VIEW_FILES)
top-floorplan: $(TOP_DIR)/2_2_pdn.odb
top-place: $(TOP_DIR)/3_3_detail_place.odb $(TOP_DIR)/reports/3_3_detail_place_func.rpt \
  $(TOP_DIR)/reports/3_3_detail_place_shift.rpt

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
# The views take the tile's final database and its extraction as they stand.
# Named as the tile flow names it, the database would be rebuilt from here
# whenever a tile script changes, so the views refer to it by its absolute
# path, which make keeps apart from the tile's own target, and the tile flow
# runs only when the file is missing.
TILE_FINAL := $(abspath $(TILE_DB))

$(TILE_FINAL):
	$(MAKE) $(TILE_DB)

# One openroad session per corner. The slow one also writes the abstract, the
# netlist and the parasitics. Logs and run times go to the top's logs.
$(eval $(call stamp_rule,top_views,scripts/tile_views.tcl flow/common.tcl constraints/txm_tile_common.sdc \
  constraints/txm_tile_func.sdc))
$(TILE_VIEWS)/txm_tile_%.lib: $(TILE_FINAL) $(call stamp,top_views)
	@mkdir -p $(TOP_DIR)/logs
	TILE_DB=$(TILE_DB) TILE_SDC=constraints/txm_tile_func.sdc VIEW_DIR=$(TILE_VIEWS) \
	  VIEW_CORNER=$(VIEW_CORNER_$*) \
	  $(TOP_TIMED) $(TOP_OPENROAD) -log $(TOP_DIR)/logs/tile_views_$*.log scripts/tile_views.tcl

$(TILE_VIEWS)/txm_tile.lef $(TILE_VIEWS)/txm_tile.v $(TILE_VIEWS)/txm_tile.spef: $(TILE_VIEWS)/txm_tile_ss.lib
$(TILE_VIEWS)/txm_tile_%.insertion: $(TILE_VIEWS)/txm_tile_%.lib

# FLOORPLAN AND POWER GRID
$(eval $(call stamp_rule,top_floorplan,flow/top/floorplan.tcl flow/top/scan.tcl flow/tile/scan.tcl scripts/check_floorplan_top.tcl \
  $(TOP_TCL) $(TOP_SDC)))
$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/1_synth.v $(TILE_VIEWS)/txm_tile.lef $(TILE_VIEWS)/txm_tile_ss.lib \
    $(call stamp,top_floorplan)
	@mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) $(TOP_TIMED) $(TOP_OPENROAD) -log $(TOP_DIR)/logs/2_1_floorplan.log flow/top/floorplan.tcl

$(eval $(call stamp_rule,top_pdn,flow/top/pdn.tcl $(TOP_TCL)))
$(TOP_DIR)/2_2_pdn.odb: $(TOP_DIR)/2_1_floorplan.odb $(call stamp,top_pdn)
	$(TOP_ENV) $(TOP_TIMED) $(TOP_OPENROAD) -log $(TOP_DIR)/logs/2_2_pdn.log flow/top/pdn.tcl

# PLACEMENT
$(eval $(call stamp_rule,top_place,flow/top/place.tcl flow/top/scan.tcl flow/tile/scan.tcl scripts/check_floorplan_top.tcl $(TOP_TCL) $(TOP_SDC)))
$(TOP_DIR)/3_3_detail_place.odb: $(TOP_DIR)/2_2_pdn.odb $(call stamp,top_place)
	$(TOP_ENV) $(TOP_TIMED) $(TOP_OPENROAD) -log $(TOP_DIR)/logs/3_place.log flow/top/place.tcl

$(eval $(call stamp_rule,top_place_report,flow/top/report.tcl $(TOP_TCL) $(TOP_SDC)))
$(TOP_DIR)/reports/3_3_detail_place_%.rpt: $(TOP_DIR)/3_3_detail_place.odb $(call stamp,top_place_report)
	$(TOP_ENV) STAGE=3_3_detail_place MODE=$* $(TOP_TIMED) $(TOP_OPENROAD) \
	  -log $(TOP_DIR)/logs/3_3_detail_place_$*.log flow/top/report.tcl

# CLOCK TREE
# The tree is built at the slow corner. Hold is repaired at the fast corner in
# func and then shift mode, and setup at the slow corner, one corner a session.
.PHONY: top-cts
top-cts: $(TOP_DIR)/4_cts.odb

$(eval $(call stamp_rule,top_cts,flow/top/cts.tcl $(TOP_TCL) $(TOP_SDC)))
$(TOP_DIR)/4_1_tree.odb: $(TOP_DIR)/3_3_detail_place.odb $(TILE_VIEWS)/txm_tile_ss.lib $(TILE_VIEWS)/txm_tile_ss.insertion \
    $(call stamp,top_cts)
	$(TOP_ENV) $(TOP_TIMED) $(TOP_OPENROAD) -log $(TOP_DIR)/logs/4_1_tree.log flow/top/cts.tcl

$(eval $(call stamp_rule,top_repair,flow/top/repair.tcl $(TOP_TCL) $(TOP_SDC)))
$(TOP_DIR)/4_2_hold.odb: $(TOP_DIR)/4_1_tree.odb $(TILE_VIEWS)/txm_tile_ff.lib $(call stamp,top_repair)
	$(TOP_ENV) CORNER=fast MODE=func INPUT=4_1_tree OUTPUT=4_2_hold $(TOP_TIMED) $(TOP_OPENROAD) \
	  -log $(TOP_DIR)/logs/4_2_hold.log flow/top/repair.tcl

$(TOP_DIR)/4_3_hold_shift.odb: $(TOP_DIR)/4_2_hold.odb $(call stamp,top_repair)
	$(TOP_ENV) CORNER=fast MODE=shift INPUT=4_2_hold OUTPUT=4_3_hold_shift $(TOP_TIMED) $(TOP_OPENROAD) \
	  -log $(TOP_DIR)/logs/4_3_hold_shift.log flow/top/repair.tcl

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_3_hold_shift.odb $(call stamp,top_repair)
	$(TOP_ENV) CORNER=slow MODE=func INPUT=4_3_hold_shift OUTPUT=4_cts $(TOP_TIMED) $(TOP_OPENROAD) \
	  -log $(TOP_DIR)/logs/4_cts.log flow/top/repair.tcl

# ROUTING AND FILL
.PHONY: top-route top-gds
top-route: $(TOP_DIR)/6_final.odb

$(eval $(call stamp_rule,top_route,flow/top/route.tcl flow/top/boundary.tcl $(TOP_TCL) $(TOP_SDC)))
$(TOP_DIR)/5_route.odb: $(TOP_DIR)/4_cts.odb $(call stamp,top_route)
	$(TOP_ENV) $(TOP_TIMED) $(TOP_OPENROAD) -log $(TOP_DIR)/logs/5_route.log flow/top/route.tcl

$(eval $(call stamp_rule,top_finish,flow/top/finish.tcl $(TOP_TCL)))
$(TOP_DIR)/6_final.odb: $(TOP_DIR)/5_route.odb $(call stamp,top_finish)
	$(TOP_ENV) $(TOP_TIMED) $(TOP_OPENROAD) -log $(TOP_DIR)/logs/6_final.log flow/top/finish.tcl

$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef: $(TOP_DIR)/6_final.odb

# Setup at SS in both modes on any stage after the tree, with its extraction
# where it has one.
$(TOP_DIR)/reports/%_func.rpt $(TOP_DIR)/reports/%_shift.rpt: $(TOP_DIR)/%.odb $(call stamp,top_place_report)
	$(TOP_ENV) STAGE=$* MODE=func $(TOP_OPENROAD) -log $(TOP_DIR)/logs/$*_func.log flow/top/report.tcl
	$(TOP_ENV) STAGE=$* MODE=shift $(TOP_OPENROAD) -log $(TOP_DIR)/logs/$*_shift.log flow/top/report.tcl

# ECO ON THE ROUTED TOP
# A session at FF reads the strips' port registers (eco_strips.tcl). Then
# sessions of one corner (eco_clock.tcl): at SS the clock groups, the
# register clock's tap, X tile 7's skew and clock pin slew, then at FF the
# shift mode's register clock, each repairing hold between clk and the
# register clock at its corner. Then two rounds with both corners loaded
# (eco.tcl), a session each: the first repairs slew, setup and hold with
# delay cells and routes every change incrementally (6_eco_1); the second
# reads the first one's extraction and mends what still misses by flavor
# swaps, which need no new wire, writing its result with no route when they
# suffice (design review row 53); else it repairs what is left and reroutes
# it and the nets of any routing marker, or keeps its input (6_eco_2); the
# third does the same on the second's result (6_eco_3). A session at SS
# mends the port paths (6_eco_4), and a last session at FF puts delay cells
# in front of what still misses hold and routes them (6_eco).
.PHONY: top-eco
top-eco: $(TOP_DIR)/6_eco.odb

$(eval $(call stamp_rule,top_eco,flow/top/eco.tcl flow/top/eco_clock.tcl flow/top/eco_strips.tcl flow/top/balance.tcl \
  flow/top/boundary.tcl $(TOP_TCL) $(TOP_SDC)))
$(TOP_DIR)/6_final_strips_fast.txt: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(call stamp,top_eco)
	$(TOP_ENV) INPUT=6_final OUTPUT=6_final_strips_fast.txt $(TOP_OPENROAD) \
	  -log $(TOP_DIR)/logs/6_final_strips_fast.log flow/top/eco_strips.tcl

$(TOP_DIR)/6_eco_a.odb: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(TOP_DIR)/6_final_strips_fast.txt $(call stamp,top_eco)
	$(TOP_ENV) INPUT=6_final OUTPUT=6_eco_a CORNER=slow SPEF=6_final.spef STRIPS=6_final_strips_fast.txt \
	  $(TOP_TIMED) $(TOP_OPENROAD) -log $(TOP_DIR)/logs/6_eco_a.log flow/top/eco_clock.tcl

$(TOP_DIR)/6_eco_b.odb: $(TOP_DIR)/6_eco_a.odb $(call stamp,top_eco)
	$(TOP_ENV) INPUT=6_eco_a OUTPUT=6_eco_b CORNER=fast SPEF=6_final.spef $(TOP_TIMED) $(TOP_OPENROAD) \
	  -log $(TOP_DIR)/logs/6_eco_b.log flow/top/eco_clock.tcl

$(TOP_DIR)/6_eco_1.odb: $(TOP_DIR)/6_eco_b.odb $(call stamp,top_eco)
	$(TOP_ENV) INPUT=6_eco_b OUTPUT=6_eco_1 ECO_ROUND=1 SPEF=6_final.spef $(TOP_TIMED) $(TOP_OPENROAD) \
	  -log $(TOP_DIR)/logs/6_eco_1.log flow/top/eco.tcl

$(TOP_DIR)/6_eco_1.spef $(TOP_DIR)/6_eco_1.def $(TOP_DIR)/6_eco_1.v: $(TOP_DIR)/6_eco_1.odb

$(TOP_DIR)/6_eco_2.odb: $(TOP_DIR)/6_eco_1.odb $(TOP_DIR)/6_eco_1.spef $(call stamp,top_eco)
	$(TOP_ENV) INPUT=6_eco_1 OUTPUT=6_eco_2 ECO_ROUND=2 $(TOP_TIMED) $(TOP_OPENROAD) \
	  -log $(TOP_DIR)/logs/6_eco_2.log flow/top/eco.tcl

$(TOP_DIR)/6_eco_2.spef $(TOP_DIR)/6_eco_2.def $(TOP_DIR)/6_eco_2.v: $(TOP_DIR)/6_eco_2.odb

# A third round as the second: the second round's own route took 7 ps of
# hold back on a sample register of Top 08 (dac_data[909]_reg, -6.1 ps at
# FF after a repair that read +0.9 ps).
$(TOP_DIR)/6_eco_3.odb: $(TOP_DIR)/6_eco_2.odb $(TOP_DIR)/6_eco_2.spef $(call stamp,top_eco)
	$(TOP_ENV) INPUT=6_eco_2 OUTPUT=6_eco_3 ECO_ROUND=3 $(TOP_TIMED) $(TOP_OPENROAD) \
	  -log $(TOP_DIR)/logs/6_eco_3.log flow/top/eco.tcl

$(TOP_DIR)/6_eco_3.spef $(TOP_DIR)/6_eco_3.def $(TOP_DIR)/6_eco_3.v: $(TOP_DIR)/6_eco_3.odb

# The port paths at SS (eco_ports.tcl): the flavor of a late port
# register leaf's driver, and setup with a margin of 5 ps.
$(eval $(call stamp_rule,top_eco_ports,flow/top/eco_ports.tcl flow/top/boundary.tcl \
  flow/top/balance.tcl flow/vt_swap.tcl $(TOP_TCL) $(TOP_SDC)))
$(TOP_DIR)/6_eco_4.odb: $(TOP_DIR)/6_eco_3.odb $(TOP_DIR)/6_eco_3.spef $(call stamp,top_eco_ports)
	$(TOP_ENV) INPUT=6_eco_3 OUTPUT=6_eco_4 $(TOP_TIMED) $(TOP_OPENROAD) \
	  -log $(TOP_DIR)/logs/6_eco_4.log flow/top/eco_ports.tcl

$(TOP_DIR)/6_eco_4.spef $(TOP_DIR)/6_eco_4.def $(TOP_DIR)/6_eco_4.v: $(TOP_DIR)/6_eco_4.odb

# Delay cells in front of the register inputs that still miss hold at FF on
# the last extraction (eco_hold.tcl): Top 08's third round read that
# register on an estimate after a resize it undid, and kept its input.
$(eval $(call stamp_rule,top_eco_hold,flow/top/eco_hold.tcl $(TOP_TCL) $(TOP_SDC)))
$(TOP_DIR)/6_eco.odb: $(TOP_DIR)/6_eco_4.odb $(TOP_DIR)/6_eco_4.spef $(call stamp,top_eco_hold)
	$(TOP_ENV) INPUT=6_eco_4 OUTPUT=6_eco $(TOP_TIMED) $(TOP_OPENROAD) \
	  -log $(TOP_DIR)/logs/6_eco.log flow/top/eco_hold.tcl

$(TOP_DIR)/6_eco.spef $(TOP_DIR)/6_eco.def $(TOP_DIR)/6_eco.v: $(TOP_DIR)/6_eco.odb

# VT RECOVERY
# Cells with setup slack move to RVT on the routed database, with no new
# wires. Hold is then read at the fast corner in both modes.
.PHONY: top-vt
top-vt: $(TOP_DIR)/7_vt.gds $(TOP_DIR)/reports/7_vt_hold_func.rpt $(TOP_DIR)/reports/7_vt_hold_shift.rpt

$(eval $(call stamp_rule,top_vt,flow/top/vt.tcl flow/vt_swap.tcl flow/top/boundary.tcl \
  $(TOP_TCL) $(TOP_SDC)))
# Sign-off and the hand-off read the tile's typical view too, which no stage
# before this one needs.
$(TOP_DIR)/7_vt.odb: $(TOP_DIR)/6_eco.odb $(TOP_DIR)/6_eco.spef $(call stamp,top_vt) | $(TILE_VIEWS)/txm_tile_tt.lib
	$(TOP_ENV) $(TOP_TIMED) $(TOP_OPENROAD) -log $(TOP_DIR)/logs/7_vt.log flow/top/vt.tcl

$(TOP_DIR)/7_vt.def $(TOP_DIR)/7_vt.v $(TOP_DIR)/7_vt.spef: $(TOP_DIR)/7_vt.odb

$(eval $(call stamp_rule,top_hold_report,flow/top/hold_report.tcl $(TOP_TCL) $(TOP_SDC)))
$(TOP_DIR)/reports/%_hold_func.rpt $(TOP_DIR)/reports/%_hold_shift.rpt: $(TOP_DIR)/%.odb $(call stamp,top_hold_report)
	$(TOP_ENV) STAGE=$* MODE=func $(TOP_OPENROAD) -log $(TOP_DIR)/logs/$*_hold_func.log flow/top/hold_report.tcl
	$(TOP_ENV) STAGE=$* MODE=shift $(TOP_OPENROAD) -log $(TOP_DIR)/logs/$*_hold_shift.log flow/top/hold_report.tcl

# GDS
# The tiles come from the tile's final GDS. The SRAMs have no layout in the
# kit and stay empty cells, as signoff takes them as black boxes.
TILE_GDS := $(basename $(TILE_FINAL)).gds
top-gds: $(TOP_DIR)/6_final.gds

# The database is named too: the DEF comes from the database's recipe, and
# make does not look at its date again after that recipe ran, so a GDS
# written before a stage ran again was kept (Top 07, Vt stage run twice).
$(TOP_DIR)/%.gds: $(TOP_DIR)/%.def $(TOP_DIR)/%.odb $(TILE_GDS) $(call stamp,tile_gds)
	/usr/bin/time -f '%e s, %M kB' -o $(TOP_DIR)/logs/$*_gds.time \
	  klayout -zz -r scripts/gds_stream.py -rd def_file=$< -rd design=txm -rd gds_file=$@ \
	  -rd block_gds=$(TILE_GDS) -rd black_boxes=fakeram7_256x256 > $(TOP_DIR)/logs/$*_gds.log 2>&1
