source [file join [file dirname [info script]] setup.tcl]
set input $::env(INPUT)
set output $::env(OUTPUT)

# HOLD AT THE FAST CORNER
# The routed top is read with its extraction at the fast corner alone, so
# that the register clock's latency holds the fast delays, and each mode's
# hold misses get delay cells. Setup is read back at the slow corner after
# the new wires, by the stage's reports.
suppress_message STA 1111
open_top_stage $top_dir/$input.odb {fast}
set ::clock_tree_built 1
set block [ord::get_db_block]
set hold_margin 5
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_$primary_tag]

proc unwired_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

set unwired [unwired_nets]
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
remove_fillers
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

foreach mode {func shift} {
  read_constraints $repo_dir/constraints/txm_$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $top_dir/$input.spef
  if {$mode eq "shift"} {
    suppress_message STA 1521
    set_logic_dc [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"]
  }
  puts "ECO: $mode hold before [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $existing]}] cells added"

# LEGALIZE NEW CELLS
# Every other cell is locked, so that only the new ones move.
set held {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || ![dict exists $existing [$inst getName]]} continue
  lappend held $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $held {
  $inst setPlacementStatus $status
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $top_dir/reports/${output}_congestion.rpt

# DETAILED ROUTE
set open_nets {}
foreach name [unwired_nets] {
  if {$name ni $unwired} {
    lappend open_nets $name
  }
}
puts "ECO: [llength $open_nets] nets to route"
if {[llength $open_nets]} {
  detailed_route -output_drc $top_dir/reports/${output}_route_drc.rpt -verbose 1
}
if {[llength [unwired_nets]] != [llength $unwired]} {
  error "nets are left without wires"
}

# FILL
set fillers {}
foreach flavor [concat $vt_flavors $instance_flavors] {
  set tag [dict get $vt_tags $flavor]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supply_pins

write_db $top_dir/$output.odb
write_def $top_dir/$output.def
write_verilog $top_dir/$output.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_dir/$output.spef
