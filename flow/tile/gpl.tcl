set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common.tcl
source $flow_dir/tile/scan.tcl
set repo_dir [file dirname $flow_dir]
set tile_dir $::env(TILE_DIR)

open_stage $tile_dir/2_2_pdn.odb
read_constraints $repo_dir/constraints/txm_tile_func.sdc

# PORT BUFFERS
# The resizer passes over ports held by case analysis, so scan_en is freed
# while the ports are buffered.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
set_case_analysis 0 [get_ports scan_en]

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.66

# SCAN CHAIN
stitch_scan_chain
check_constrained

write_db $tile_dir/3_1_gpl.odb
