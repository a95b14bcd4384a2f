source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/vt_swap.tcl
set input $::env(INPUT)
set output $::env(OUTPUT)

# PORT PATHS AT SS ON THE LAST ROUND
# A session at SS in func mode on the ECO's last round and its extraction,
# ahead of the last hold session (eco_hold.tcl). Top 08's final database
# passed sign-off and missed two of the project's own checks on port paths:
# - the clock report: at SS, the west strip's leaf clknet_west_111111 clocked
#   its 18 stream input registers 538.3 ps on average, and two of them 25.5
#   ps after the port registers' mean (514.9 ps), against the plan's 25 ps.
#   The nearest other leaf's driver lay 68 um away, so the ECO's step that
#   moves a port register to a nearer leaf (eco_clock.tcl, within 30 um)
#   found none.
# - flat timing at SS: -29.0 ps from scan_in[0] into X tile 0's first scan
#   flop and -5.9 ps from core_rst_n into the register file's write address,
#   which the top's sessions read some 30 ps better. Both causes were found
#   later and mended where they lie: the tile's view (scripts/tile_views.tcl)
#   and the port budgets' reference in flat timing
#   (scripts/flat_reference.tcl).
# This stage gives the driver of a leaf with a port register more than 22
# ps from the port registers' mean the flavor of the same footprint that
# brings that leaf's port registers nearest the mean (no wire changes), and
# repairs setup with a margin of 5 ps. It routes what the repair changed,
# or keeps its input when nothing changes.
suppress_message STA 1111
open_top_stage $top_dir/$input.odb {slow}
set ::clock_tree_built 1
# The extraction before the SDC, which picks the port budgets' reference
# register from the clock arrivals at hand, as sign-off does (row 45).
read_spef $top_dir/$input.spef
read_constraints $repo_dir/constraints/txm_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $flow_dir/top/balance.tcl
puts "ECO: setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps at SS before"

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
# PORT REGISTERS' WINDOW
set port_limit 22.0
set port_clocks [port_register_clocks]
proc port_offsets {port_clocks} {
  set times [lmap iterm $port_clocks {pin_arrival $iterm}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set offsets {}
  foreach iterm $port_clocks time $times {
    lappend offsets $iterm [expr {$time - $mean}]
  }
  return [list $mean $offsets]
}
proc leaf_worst {leaf port_clocks mean} {
  set worst 0.0
  foreach iterm $port_clocks {
    if {[$iterm getNet] ne $leaf} continue
    set worst [expr {max($worst, abs([pin_arrival $iterm] - $mean))}]
  }
  return $worst
}
lassign [port_offsets $port_clocks] port_mean offsets
set leaves {}
set beyond 0
foreach {iterm offset} $offsets {
  if {abs($offset) > $port_limit} {
    dict set leaves [$iterm getNet] 1
    incr beyond
  }
}
puts [format "ECO: port registers' mean %.1f ps at SS, %d of %d more than %.0f ps from it, on %d leaves" \
  $port_mean $beyond [llength $port_clocks] $port_limit [dict size $leaves]]
set flavor_swaps 0
foreach leaf [dict keys $leaves] {
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "leaf [$leaf getName] has no driver"
  }
  set original [$driver getMaster]
  set best $original
  set best_worst [leaf_worst $leaf $port_clocks $port_mean]
  set tried [list [format "%s %.1f" [$original getName] $best_worst]]
  foreach tag [dict values $vt_tags] {
    set twin [vt_twin $original $tag]
    if {$twin eq "" || $twin eq $original} continue
    $driver swapMaster $twin
    set worst [leaf_worst $leaf $port_clocks $port_mean]
    lappend tried [format "%s %.1f" [$twin getName] $worst]
    if {$worst < $best_worst - 0.05} {
      set best $twin
      set best_worst $worst
    }
  }
  $driver swapMaster $best
  if {$best ne $original} {
    incr flavor_swaps
  }
  puts [format "ECO: leaf %s, driver %s: farthest port register from the mean with %s; takes %s" \
    [$leaf getName] [$driver getName] [join $tried ", "] [$best getName]]
}
lassign [port_offsets $port_clocks] port_mean offsets
set beyond 0
set farthest 0.0
foreach {iterm offset} $offsets {
  set farthest [expr {max($farthest, abs($offset))}]
  if {abs($offset) > $port_limit} {
    incr beyond
  }
}
puts [format "ECO: port registers' mean %.1f ps at SS after, farthest %.1f ps from it, %d more than %.0f ps" \
  $port_mean $farthest $beyond $port_limit]

# SETUP ON THE PORT PATHS
# Setup is repaired with a margin of 5 ps on every path. The repair runs
# inside an incremental global route, as in eco.tcl (its buffering reads the
# router's pin grid). Hold is left to the session at FF that follows.
remove_fillers
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set expected_unwired [unwired_nets]
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
read_spef $top_dir/$input.spef
source $flow_dir/top/boundary.tcl
puts "ECO: inputs: [input_slack]; tiles' scan inputs: [tile_scan_slack]; quadrant loops: [loop_slack]"
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
puts "ECO: after the setup repair, inputs: [input_slack]; tiles' scan inputs: [tile_scan_slack]; quadrant loops: [loop_slack]"
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $existing $name] || [lindex [dict get $existing $name] 0] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $existing]}] cells added, $changed added or resized"
puts "ECO: setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps at SS before the route"

proc fill_and_write {} {
  global vt_flavors instance_flavors vt_tags top_dir output platform_dir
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
  read_spef $top_dir/$output.spef
  puts "ECO: setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps at SS on the new extraction"
}

if {!$changed && !$flavor_swaps} {
  puts "ECO: nothing changes, $input is kept as $output"
  foreach suffix {odb def v spef} {
    file copy -force $top_dir/$input.$suffix $top_dir/$output.$suffix
    # A copy keeps its source's date, which make would read as older than
    # this stage's inputs and run the stage again on every later call.
    file mtime $top_dir/$output.$suffix [clock seconds]
  }
  exit
}
if {!$changed} {
  # Flavor swaps keep every wire: no route.
  global_route -end_incremental
  fill_and_write
  exit
}

# LEGALIZE NEW CELLS
# As in eco.tcl: a new cell inside an exclusive fence joins its group, and
# every unchanged cell is locked, so that only new and resized cells move.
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
  set name [$inst getName]
  if {![$inst isPlaced] || ![dict exists $existing $name]} continue
  if {[lindex [dict get $existing $name] 0] ne [[$inst getMaster] getName]} continue
  lappend held $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement {2000 300}
foreach {inst status} $held {
  $inst setPlacementStatus $status
}
check_placement -verbose

# ROUTE
# A resized or moved cell's nets lose their wires and are routed again with
# the new ones, on the route stage's layers; signal nets over 60 um among
# them then again on M4 to M7, since the incremental global route assigns
# no layers by resistance (eco.tcl).
proc remake_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  set fresh [odb::dbNet_create $block ${name}_eco_remade]
  $fresh setSigType [$net getSigType]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm $bterms {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $name
}
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} continue
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
set rewired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $existing $name]} continue
  lassign [dict get $existing $name] master location
  if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "ECO: $rewired nets of resized or moved cells lose their wires"
global_route -end_incremental -congestion_report_file $top_dir/reports/${output}_congestion.rpt
set long_signal {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL" || [$net isDoNotTouch]} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2 || [$net getName] in $expected_unwired} continue
  if {[pin_span $net] > 60.0} {
    lappend long_signal [$net getName]
  }
}
puts "ECO: [llength $long_signal] signal nets to route span more than 60 um, routed again on M4 to M7: $long_signal"
if {[llength $long_signal]} {
  set_routing_layers -signal M4-M7 -clock M4-M7
  global_route -start_incremental
  foreach name $long_signal {
    remake_net $name
  }
  global_route -end_incremental -congestion_report_file $top_dir/reports/${output}_congestion_long.rpt
  set_routing_layers -signal M2-M7 -clock M4-M7
}
set open_nets {}
foreach name [unwired_nets] {
  if {$name ni $expected_unwired} {
    lappend open_nets $name
  }
}
puts "ECO: [llength $open_nets] nets to route"
detailed_route -output_drc $top_dir/reports/${output}_route_drc.rpt -verbose 1
foreach name [unwired_nets] {
  if {$name ni $expected_unwired} {
    error "$name is left without wires"
  }
}
fill_and_write
