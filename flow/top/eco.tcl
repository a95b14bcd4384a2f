source [file join [file dirname [info script]] setup.tcl]
set input $::env(INPUT)
set output $::env(OUTPUT)

set corner $::env(CORNER)

# HOLD AT ONE CORNER
# The routed top is read with its extraction at one corner alone, so that
# the register clock's latency holds that corner's delays, and the hold
# misses get delay cells. The stage runs at FF and then at SS. Setup is
# read back at SS after the new wires, by the stage's reports.
suppress_message STA 1111
open_top_stage $top_dir/$input.odb [list $corner]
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

# Both modes in one session: with scan_en and scan_mode freed, the func
# constraints time the shift paths too, and the clock mux passes clk to the
# register clock's flops as it does in shift mode. The SDC is read once,
# since the port budgets' reference pins cannot be replaced in a session.
read_constraints $repo_dir/constraints/txm_func.sdc
set_propagated_clock [all_clocks]
read_spef $top_dir/$input.spef
unset_case_analysis [get_ports {scan_en scan_mode}]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "ECO: hold at $corner before $hold_before ps"

# Where hold is already met, the database passes through unchanged.
if {$hold_before >= 0} {
  puts "ECO: nothing to repair at $corner"
  write_db $top_dir/$output.odb
  write_def $top_dir/$output.def
  write_verilog $top_dir/$output.v
  file copy -force $top_dir/$input.spef $top_dir/$output.spef
  exit
}

# INCREMENTAL ROUTE
set unwired [unwired_nets]
remove_fillers
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_touch [get_nets clknet_*]
global_route -start_incremental

# REPAIR
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose
puts "ECO: hold at $corner after [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $existing]}] cells added"

# LEGALIZE NEW CELLS
# A new cell placed inside one of the floorplan's exclusive fences joins its
# group, or the legalizer could not keep it there. Every other cell is
# locked, so that only the new ones move.
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} continue
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
      }
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || ![dict exists $existing [$inst getName]]} continue
  lappend held $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
# A buffer placed at a tile pin has to leave the tile for a channel, which
# can lie most of a tile height away.
detailed_placement -max_displacement {2000 300}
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
