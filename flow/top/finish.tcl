source [file join [file dirname [info script]] setup.tcl]

suppress_message STA 1111
open_top_stage $top_dir/5_route.odb {slow}
set block [ord::get_db_block]

# FILL
# As in the tile, with plain fillers of every flavor.
set fillers {}
foreach flavor [concat $vt_flavors $instance_flavors] {
  set tag [dict get $vt_tags $flavor]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supply_pins

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
write_db $top_dir/6_final.odb
write_def $top_dir/6_final.def
write_verilog $top_dir/6_final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_dir/6_final.spef
