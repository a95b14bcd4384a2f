source [file join [file dirname [info script]] setup.tcl]

suppress_message STA 1111
open_top_stage $top_dir/4_cts.odb {slow}
set ::clock_tree_built 1
read_constraints $repo_dir/constraints/txm_func.sdc
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Signals use M2 to M7, and over a tile only M6 and M7, which the tile's
# abstract leaves free. M8 and M9 carry the supply. global_route stops with
# an error on overflow.
# Clock nets keep to M4 to M7, and long nets get the low-resistance layers:
# in the first route the trunk ran 84 um on M2 (120 ps) and the Y quadrant
# loop 350 um on M3 in the column channel, which missed by 55 ps. The tree
# is left as built, so the repairs below may not touch its nets.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_touch [get_nets clknet_*]
global_route -resistance_aware -critical_nets_percentage 20 \
  -congestion_report_file $top_dir/reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1

# SETUP REPAIR ON ROUTED WIRES
# Only setup is repaired here, since this session holds the slow corner
# alone. Hold is checked at the fast corner after routing.
# Detailed routing lengthened the long sample and symbol nets of Top 04 past
# the slew limit, so slew and capacitance keep a margin here.
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement -max_displacement {60 40}
global_route -end_incremental -congestion_report_file $top_dir/reports/5_1_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement -max_displacement {60 40}
global_route -end_incremental -congestion_report_file $top_dir/reports/5_1_congestion_timing.rpt

check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $top_dir/5_1_grt.odb

# ANTENNAS
repair_antennas -iterations 5
check_antennas -report_file $top_dir/reports/5_1_antenna.rpt

# DETAILED ROUTE
# The thread count is fixed by THREADS, because the result depends on it.
puts "Route: detailed route on $thread_count threads"
detailed_route -output_drc $top_dir/reports/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $top_dir/reports/5_2_antenna.rpt
write_db $top_dir/5_route.odb
