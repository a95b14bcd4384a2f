set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common.tcl
set tile_dir $::env(TILE_DIR)

suppress_message STA 1111
open_stage $tile_dir/5_route.odb {slow fast}

# FILL
# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires on M1. Every flavor gets its own, because the placer
# matches a filler's implant to its neighbours'.
set fillers {}
foreach flavor [concat $vt_flavors $instance_flavors] {
  set tag [dict get $vt_tags $flavor]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supply_pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set filled 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    incr filled [expr {[$master getWidth] * [$master getHeight]}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "Fill: cells, taps and fill cover %.3f%% of the core" [expr {100.0 * $filled / $core_area}]]
if {$filled != [$core dx] * [$core dy]} {
  error "the rows are not filled"
}

# FINAL DATABASE
# Both are written before extraction, which drops the router's patches.
write_db $tile_dir/6_final.odb
write_def $tile_dir/6_final.def

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $tile_dir/6_final.spef
