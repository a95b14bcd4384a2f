source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/top/scan.tcl

open_top_stage $top_dir/2_2_pdn.odb
read_constraints $repo_dir/constraints/txm_func.sdc
set_routing_layers -signal M2-M7 -clock M2-M7

# GLOBAL PLACEMENT
# The tiles and SRAMs stay where the floorplan put them.
global_placement -density 0.60

# SCAN CHAINS
stitch_top_chains [lmap row {0 1 2 3 4 5 6 7} {set row output_$row}] $port_buffer_cell
write_db $top_dir/3_1_global_place.odb

# ELECTRICAL REPAIR
# The resizer passes over nets held by case analysis, so the scan controls
# are freed while their fanout is repaired. The fanout limit makes a tree of
# the core reset, which reaches every output register. Wires may run two tile
# pitches unbuffered, because a repeater placed over a tile is legalized into
# a channel up to 40 um away, and shorter segments only add detours on nets
# that cross a tile.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
set_max_fanout 20 [current_design]
repair_design -max_wire_length 160
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# SETUP REPAIR
repair_timing -setup -repair_tns 100
write_db $top_dir/3_2_repair.odb

# LEGALIZATION
detailed_placement -max_displacement {60 40}
optimize_mirroring
check_placement -verbose
global_connect

# CHECKS
check_macros
check_supply_pins
check_constrained
source $repo_dir/scripts/check_floorplan_top.tcl
write_db $top_dir/3_3_detail_place.odb

# FLAT TIMING INPUTS
write_verilog $top_dir/3_place.v
estimate_parasitics -placement -spef_file $top_dir/3_place.spef
