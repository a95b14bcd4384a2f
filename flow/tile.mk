TILE_DIR := $(BUILD)/txm_tile
TILE_RTL ?= $(addprefix rtl/,txm_pkg.sv txm_clock_gate.sv txm_tile_prefix_adder.sv txm_tile_csa_tree.sv \
  txm_tile_round.sv txm_mapper.sv txm_exchange.sv txm_coef_bank.sv txm_shaper.sv txm_tile.sv)
TILE_SDC := constraints/txm_tile_common.sdc constraints/txm_tile_func.sdc constraints/txm_tile_shift.sdc

TILE_OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
TILE_TIMED = /usr/bin/time -f '%e s, %M kB' -o $(TILE_DIR)/logs/$(basename $(notdir $@)).time

.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-check tile-clean

tile-synth: $(TILE_DIR)/1_synth.v
tile-floorplan: $(TILE_DIR)/2_2_pdn.odb
tile-gpl: $(TILE_DIR)/3_1_gpl.odb
tile-place: $(TILE_DIR)/3_2_place.odb $(TILE_DIR)/reports/3_2_place_func.rpt $(TILE_DIR)/reports/3_2_place_shift.rpt

tile-check: $(TILE_DIR)/3_2_place.odb
	TILE_DIR=$(TILE_DIR) $(TILE_OPENROAD) -log $(TILE_DIR)/logs/check_floorplan.log scripts/check_floorplan_tile.tcl

tile-clean:
	rm -rf $(TILE_DIR)

# SYNTHESIS
$(eval $(call stamp_rule,tile_synth,$(TILE_RTL) flow/synth.tcl flow/common.tcl))
$(TILE_DIR)/1_synth.v: $(call stamp,tile_synth)
	@mkdir -p $(TILE_DIR)/logs $(TILE_DIR)/reports
	DESIGN=txm_tile RTL="$(TILE_RTL)" NETLIST=$@ REPORTS=$(TILE_DIR)/reports LIB_DIR=$(TILE_DIR)/lib TMPDIR=/tmp \
	  $(TILE_TIMED) yosys -q -l $(TILE_DIR)/logs/1_synth.log -c flow/synth.tcl

# FLOORPLAN AND POWER GRID
$(eval $(call stamp_rule,tile_floorplan,flow/tile/floorplan.tcl flow/tile/scan.tcl flow/common.tcl $(TILE_SDC)))
$(TILE_DIR)/2_1_floorplan.odb: $(TILE_DIR)/1_synth.v $(call stamp,tile_floorplan)
	TILE_DIR=$(TILE_DIR) $(TILE_TIMED) $(TILE_OPENROAD) -log $(TILE_DIR)/logs/2_1_floorplan.log flow/tile/floorplan.tcl

$(eval $(call stamp_rule,tile_pdn,flow/tile/pdn.tcl flow/common.tcl))
$(TILE_DIR)/2_2_pdn.odb: $(TILE_DIR)/2_1_floorplan.odb $(call stamp,tile_pdn)
	TILE_DIR=$(TILE_DIR) $(TILE_TIMED) $(TILE_OPENROAD) -log $(TILE_DIR)/logs/2_2_pdn.log flow/tile/pdn.tcl

# PLACEMENT
$(eval $(call stamp_rule,tile_gpl,flow/tile/gpl.tcl flow/tile/scan.tcl flow/common.tcl $(TILE_SDC)))
$(TILE_DIR)/3_1_gpl.odb: $(TILE_DIR)/2_2_pdn.odb $(call stamp,tile_gpl)
	TILE_DIR=$(TILE_DIR) $(TILE_TIMED) $(TILE_OPENROAD) -log $(TILE_DIR)/logs/3_1_gpl.log flow/tile/gpl.tcl

$(eval $(call stamp_rule,tile_place,flow/tile/place.tcl flow/tile/ports.tcl flow/common.tcl $(TILE_SDC)))
$(TILE_DIR)/3_2_place.odb: $(TILE_DIR)/3_1_gpl.odb $(call stamp,tile_place)
	TILE_DIR=$(TILE_DIR) $(TILE_TIMED) $(TILE_OPENROAD) -log $(TILE_DIR)/logs/3_2_place.log flow/tile/place.tcl

$(eval $(call stamp_rule,tile_place_report,flow/tile/report.tcl $(TILE_SDC)))
$(TILE_DIR)/reports/3_2_place_%.rpt: $(TILE_DIR)/3_2_place.odb $(call stamp,tile_place_report)
	TILE_DIR=$(TILE_DIR) STAGE=3_2_place MODE=$* $(TILE_TIMED) $(TILE_OPENROAD) -log $(TILE_DIR)/logs/3_2_place_$*.log flow/tile/report.tcl

# CLOCK TREE
.PHONY: tile-cts tile-route tile-gds

TILE_CORNER_REPORTS = $(foreach mode,func shift,$(TILE_DIR)/reports/$(1)_$(mode).rpt)

tile-cts: $(TILE_DIR)/4_cts.odb $(call TILE_CORNER_REPORTS,4_cts)

$(eval $(call stamp_rule,tile_cts,flow/tile/cts.tcl flow/tile/ports.tcl flow/common.tcl $(TILE_SDC)))
$(TILE_DIR)/4_cts.odb: $(TILE_DIR)/3_2_place.odb $(call stamp,tile_cts)
	TILE_DIR=$(TILE_DIR) $(TILE_TIMED) $(TILE_OPENROAD) -log $(TILE_DIR)/logs/4_cts.log flow/tile/cts.tcl

# Both corners, with the SPEF of a routed stage where there is one.
$(eval $(call stamp_rule,tile_corner_report,flow/tile/corner_report.tcl flow/common.tcl $(TILE_SDC)))
$(TILE_DIR)/reports/4_cts_%.rpt: $(TILE_DIR)/4_cts.odb $(call stamp,tile_corner_report)
	TILE_DIR=$(TILE_DIR) STAGE=4_cts MODE=$* $(TILE_TIMED) $(TILE_OPENROAD) -log $(TILE_DIR)/logs/4_cts_$*.log flow/tile/corner_report.tcl

$(TILE_DIR)/reports/6_final_%.rpt: $(TILE_DIR)/6_final.odb $(call stamp,tile_corner_report)
	TILE_DIR=$(TILE_DIR) STAGE=6_final MODE=$* $(TILE_TIMED) $(TILE_OPENROAD) -log $(TILE_DIR)/logs/6_final_$*.log flow/tile/corner_report.tcl

# ROUTING AND FILL
tile-route: $(TILE_DIR)/6_final.odb $(call TILE_CORNER_REPORTS,6_final)

$(eval $(call stamp_rule,tile_route,flow/tile/route.tcl flow/tile/ports.tcl flow/common.tcl $(TILE_SDC)))
$(TILE_DIR)/5_route.odb: $(TILE_DIR)/4_cts.odb $(call stamp,tile_route)
	TILE_DIR=$(TILE_DIR) $(TILE_TIMED) $(TILE_OPENROAD) -log $(TILE_DIR)/logs/5_route.log flow/tile/route.tcl

$(eval $(call stamp_rule,tile_finish,flow/tile/finish.tcl flow/common.tcl))
$(TILE_DIR)/6_final.odb: $(TILE_DIR)/5_route.odb $(call stamp,tile_finish)
	TILE_DIR=$(TILE_DIR) $(TILE_TIMED) $(TILE_OPENROAD) -log $(TILE_DIR)/logs/6_final.log flow/tile/finish.tcl

$(TILE_DIR)/6_final.def $(TILE_DIR)/6_final.spef: $(TILE_DIR)/6_final.odb

# GDS
tile-gds: $(TILE_DIR)/6_final.gds

# The time file is named apart, since 6_final.time belongs to the fill stage.
$(eval $(call stamp_rule,tile_gds,scripts/gds_stream.py))
$(TILE_DIR)/6_final.gds: $(TILE_DIR)/6_final.def $(TILE_DIR)/6_final.odb $(call stamp,tile_gds)
	/usr/bin/time -f '%e s, %M kB' -o $(TILE_DIR)/logs/6_final_gds.time \
	  klayout -zz -r scripts/gds_stream.py -rd def_file=$< -rd design=txm_tile -rd gds_file=$@ \
	  > $(TILE_DIR)/logs/6_final_gds.log 2>&1

# ECO ON THE ROUTED TILE
.PHONY: tile-eco

tile-eco: $(TILE_DIR)/7_eco.gds $(call TILE_CORNER_REPORTS,7_eco)

$(eval $(call stamp_rule,tile_eco,flow/tile/eco.tcl flow/common.tcl $(TILE_SDC)))
$(TILE_DIR)/7_eco.odb: $(TILE_DIR)/6_final.odb $(TILE_DIR)/6_final.spef $(call stamp,tile_eco)
	TILE_DIR=$(TILE_DIR) $(TILE_TIMED) $(TILE_OPENROAD) -log $(TILE_DIR)/logs/7_eco.log flow/tile/eco.tcl

$(TILE_DIR)/7_eco.def $(TILE_DIR)/7_eco.spef: $(TILE_DIR)/7_eco.odb

$(TILE_DIR)/reports/7_eco_%.rpt: $(TILE_DIR)/7_eco.odb $(call stamp,tile_corner_report)
	TILE_DIR=$(TILE_DIR) STAGE=7_eco MODE=$* $(TILE_TIMED) $(TILE_OPENROAD) -log $(TILE_DIR)/logs/7_eco_$*.log flow/tile/corner_report.tcl

$(TILE_DIR)/7_eco.gds: $(TILE_DIR)/7_eco.def $(TILE_DIR)/7_eco.odb $(call stamp,tile_gds)
	/usr/bin/time -f '%e s, %M kB' -o $(TILE_DIR)/logs/7_eco_gds.time \
	  klayout -zz -r scripts/gds_stream.py -rd def_file=$< -rd design=txm_tile -rd gds_file=$@ \
	  > $(TILE_DIR)/logs/7_eco_gds.log 2>&1

# VT RECOVERY ON THE ROUTED TILE
.PHONY: tile-vt

tile-vt: $(addprefix $(TILE_DIR)/8_vt.,odb def v spef gds) $(call TILE_CORNER_REPORTS,8_vt)

$(eval $(call stamp_rule,tile_vt,flow/tile/vt.tcl flow/vt_swap.tcl flow/common.tcl $(TILE_SDC)))
$(TILE_DIR)/8_vt.odb: $(TILE_DIR)/7_eco.odb $(TILE_DIR)/7_eco.spef $(call stamp,tile_vt)
	TILE_DIR=$(TILE_DIR) $(TILE_TIMED) $(TILE_OPENROAD) -log $(TILE_DIR)/logs/8_vt.log flow/tile/vt.tcl

$(TILE_DIR)/8_vt.def $(TILE_DIR)/8_vt.v $(TILE_DIR)/8_vt.spef: $(TILE_DIR)/8_vt.odb

$(TILE_DIR)/reports/8_vt_%.rpt: $(TILE_DIR)/8_vt.odb $(call stamp,tile_corner_report)
	TILE_DIR=$(TILE_DIR) STAGE=8_vt MODE=$* $(TILE_TIMED) $(TILE_OPENROAD) -log $(TILE_DIR)/logs/8_vt_$*.log flow/tile/corner_report.tcl

$(TILE_DIR)/8_vt.gds: $(TILE_DIR)/8_vt.def $(TILE_DIR)/8_vt.odb $(call stamp,tile_gds)
	/usr/bin/time -f '%e s, %M kB' -o $(TILE_DIR)/logs/8_vt_gds.time \
	  klayout -zz -r scripts/gds_stream.py -rd def_file=$< -rd design=txm_tile -rd gds_file=$@ \
	  > $(TILE_DIR)/logs/8_vt_gds.log 2>&1
