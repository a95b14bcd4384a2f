set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common.tcl
source $flow_dir/tile/ports.tcl
set repo_dir [file dirname $flow_dir]
set tile_dir $::env(TILE_DIR)

suppress_message STA 1111
open_stage $tile_dir/4_cts.odb {slow fast}
set ::clock_tree_built 1
read_constraints $repo_dir/constraints/txm_tile_func.sdc

# GLOBAL ROUTE
# Signals and supply end at M5. The clock keeps to M4 and M5, the layers its
# tree was estimated on. global_route stops with an error on overflow.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_report_file $tile_dir/reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# REPAIR ON ROUTED WIRES
# Long nets land on M2 and M3, which the placement estimate undercharges, and
# the reset fanout from rst_n loses about 60 ps at SS. Repair follows the
# stock flow, with scan_en freed and the same hold margin as after the tree.
set hold_margin 10
unset_case_analysis [get_ports scan_en]
# As at the top, with margins: in the 95 um wide tile the extraction read a
# 103-load net at 347 ps of slew at SS against the 320 ps limit, which this
# repair had passed on the global route's wires.
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
place_output_drivers_at_pins
detailed_placement
global_route -end_incremental -congestion_report_file $tile_dir/reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin $hold_margin -repair_tns 100 -verbose
global_route -start_incremental
place_output_drivers_at_pins
detailed_placement
global_route -end_incremental -congestion_report_file $tile_dir/reports/5_1_congestion_timing.rpt
set_case_analysis 0 [get_ports scan_en]

check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# ANTENNAS
check_antennas -report_file $tile_dir/reports/5_1_antenna.rpt

# DETAILED ROUTE
# The router takes its layers from set_routing_layers above, so nothing is
# routed over M5. The thread count is fixed by THREADS, because the result
# depends on it.
puts "Route: detailed route on $thread_count threads"
detailed_route -output_drc $tile_dir/reports/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $tile_dir/reports/5_2_antenna.rpt

write_db $tile_dir/5_route.odb
