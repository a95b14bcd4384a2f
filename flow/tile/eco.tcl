set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common.tcl
set repo_dir [file dirname $flow_dir]
set tile_dir $::env(TILE_DIR)

suppress_message STA 1111
open_stage $tile_dir/6_final.odb {slow fast}
set ::clock_tree_built 1
read_constraints $repo_dir/constraints/txm_tile_func.sdc

# PARASITICS
# The kit has one set of RC rules, so the routed extraction serves both corners.
foreach corner {slow fast} {
  read_spef -corner $corner $tile_dir/6_final.spef
}

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set pins {}
  foreach line [split [sta::redirect_string_end] \n] {
    if {[string match "*VIOLATED*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}

proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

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
set violators [slew_violators]
puts "ECO: [llength $violators] pins over the slew limit: $violators"
# With nothing over the limit the routed tile passes through as it stands.
if {![llength $violators]} {
  write_db $tile_dir/7_eco.odb
  write_def $tile_dir/7_eco.def
  file copy -force $tile_dir/6_final.spef $tile_dir/7_eco.spef
  exit
}

set block [ord::get_db_block]
set drivers {}
foreach pin $violators {
  set net [get_nets -of_objects [get_pins $pin]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    lappend drivers [get_full_name [get_cells -of_objects $driver]]
  }
}
set drivers [lsort -unique $drivers]

# DRIVER SWAP
# The slews are over by under 1% and the drivers are already at the largest
# inverter, so each one moves from LVT to the SLVT cell of the same size.
# That keeps the footprint and pin shapes. The swap is made before the
# incremental global route starts, because inside it the router marks the
# swapped cells' nets dirty and strips their wires.
set edited {}
foreach name $drivers {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set old_name [$master getName]
  if {![regsub {_ASAP7_75t_L$} $old_name {_ASAP7_75t_SL} new_name]} {
    error "$name ($old_name) has no faster flavor, so it needs a buffer"
  }
  dict set edited $name [list [$inst getLocation] [pin_shapes $master]]
  replace_cell $name $new_name
  puts "ECO: $name $old_name -> $new_name"
}

set left [slew_violators]
if {[llength $left]} {
  error "[llength $left] pins are still over the slew limit: $left"
}

# FILLERS OUT
# Layers and adjustment as in route.tcl, since the router keeps neither in
# the database.
remove_fillers
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -start_incremental

# LEGALIZE EDITED CELLS
# Every other cell is locked, so that only the edited ones can move, and
# gets its own status back afterwards.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $edited [$inst getName]] || ![$inst isPlaced]} continue
  lappend held $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $held {
  $inst setPlacementStatus $status
}
check_placement -verbose

# REWIRE CHANGED NETS
set rewired {}
dict for {name before} $edited {
  lassign $before location shapes
  set inst [$block findInst $name]
  if {[$inst getLocation] eq $location && [pin_shapes [$inst getMaster]] eq $shapes} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    lappend rewired [$net getName]
  }
}
puts "ECO: [llength $rewired] nets lose their wires: $rewired"
global_route -end_incremental -congestion_report_file $tile_dir/reports/7_eco_congestion.rpt

# DETAILED ROUTE
# Only where a net has lost its wires. The router otherwise reworks the
# whole tile for 6 minutes and shifts neighbouring wires, which cost 0.3 ps
# of fast-corner hold when tried.
set open_nets {}
foreach name [unwired_nets] {
  if {$name ni $unwired} {
    lappend open_nets $name
  }
}
puts "ECO: [llength $open_nets] nets to route: $open_nets"
if {[llength $open_nets]} {
  detailed_route -output_drc $tile_dir/reports/7_eco_route_drc.rpt -verbose 1
  check_antennas -report_file $tile_dir/reports/7_eco_antenna.rpt
}
if {[llength [unwired_nets]] != [llength $unwired]} {
  error "nets are left without wires"
}

# FILL
# As in finish.tcl, with plain fillers of every flavor.
set fillers {}
foreach flavor [concat $vt_flavors $instance_flavors] {
  set tag [dict get $vt_tags $flavor]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supply_pins

set core [$block getCoreArea]
set filled 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    incr filled [expr {[$master getWidth] * [$master getHeight]}]
  }
}
if {$filled != [$core dx] * [$core dy]} {
  error "the rows are not filled"
}

# FINAL DATABASE
write_db $tile_dir/7_eco.odb
write_def $tile_dir/7_eco.def

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $tile_dir/7_eco.spef
