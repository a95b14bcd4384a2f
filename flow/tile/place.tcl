set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common.tcl
source $flow_dir/tile/ports.tcl
set repo_dir [file dirname $flow_dir]
set tile_dir $::env(TILE_DIR)

open_stage $tile_dir/3_1_gpl.odb
read_constraints $repo_dir/constraints/txm_tile_func.sdc
place_output_drivers_at_pins
estimate_parasitics -placement

# ELECTRICAL REPAIR
# scan_en is freed again, because the resizer passes over its fanout while
# the case analysis holds it.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
report_wns -digits 1
report_tns -digits 1

# SETUP REPAIR
repair_timing -setup -repair_tns 100

# LEGALIZATION
place_output_drivers_at_pins
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_supply_pins
check_macros
check_constrained
write_db $tile_dir/3_2_place.odb
