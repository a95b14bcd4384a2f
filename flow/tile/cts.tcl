set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common.tcl
source $flow_dir/tile/ports.tcl
set repo_dir [file dirname $flow_dir]
set tile_dir $::env(TILE_DIR)
set sdc $repo_dir/constraints/txm_tile_func.sdc

# The kit's fast RVT Liberty lacks a few XOR and XNOR arcs of the slow one
# (STA-1111). Those cells are never used, so the warning is muted.
suppress_message STA 1111
open_stage $tile_dir/3_2_place.odb {slow fast}
read_constraints $sdc

# CLOCK WIRES
# The tree is routed on M4 and M5, which have well under half the resistance
# of the platform's clock estimate (51 ohm/um), so it is sized on those layers.
set_wire_rc -clock -layers {M4 M5}
estimate_parasitics -placement

# CLOCK TREE
set clock_buffer BUFx12f_ASAP7_75t_$primary_tag
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# BUDGETS AFTER THE TREE
# The port delays count from the registers' mean clock arrival, which exists
# only now, so the SDC is read again with the tree marked as built.
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "Clock: mean arrival at %s %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_wns -digits 1
report_tns -digits 1

# TIMING REPAIR
# scan_en is freed, so that the shift paths from QN to SI get hold repair as
# well. The margin covers hold that flat timing reads a few ps worse than the
# tile alone.
set hold_margin 10
unset_case_analysis [get_ports scan_en]
repair_timing -setup -hold -hold_margin $hold_margin -repair_tns 100 -verbose
set_case_analysis 0 [get_ports scan_en]

# LEGALIZATION
place_output_drivers_at_pins
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

check_supply_pins
check_constrained
write_db $tile_dir/4_cts.odb
