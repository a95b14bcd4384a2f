set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common.tcl
source $flow_dir/vt_swap.tcl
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

# HOLD AT FF ON THE EXTRACTION
# The route stage repairs hold on global route estimates with a 10 ps margin,
# and the detailed route takes some of it back (65 register inputs under
# 6 ps at FF in the first route of the 95.04 um wide tile). Each mode is read
# in a session of the fast corner alone, as sign-off reads it, since with
# both corners loaded the port budgets count from another register. Register
# inputs under the Vt stage's 6 ps hold margin get delay cells in front of
# them where setup allows.
set hold_margin 6.0
proc hold_needs {mode} {
  global flow_dir repo_dir tile_dir thread_count hold_margin
  set script [string map [list @FLOW@ $flow_dir @REPO@ $repo_dir @DIR@ $tile_dir @MODE@ $mode @MARGIN@ $hold_margin] {
  if {[catch {
    source @FLOW@/common.tcl
    suppress_message STA 1111
    open_stage @DIR@/6_final.odb {fast}
    set ::clock_tree_built 1
    read_constraints @REPO@/constraints/txm_tile_@MODE@.sdc
    read_spef @DIR@/6_final.spef
    if {"@MODE@" eq "shift"} {
      suppress_message STA 1521
      set_logic_dc [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"]
    }
    sta::worst_slack_cmd min
    foreach pin [all_registers -data_pins] {
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack eq "INF"} continue
      if {$slack < @MARGIN@} {
        puts [list ECO-HOLD [get_full_name $pin] $slack]
      }
    }
  } message]} {
    puts "ECO-ERROR $message"
    exit 1
  }
  }]
  set needs {}
  foreach line [split [exec openroad -no_init -no_splash -exit -threads $thread_count << $script 2>@1] \n] {
    if {[lindex $line 0] eq "ECO-HOLD"} {
      dict set needs [lindex $line 1] [lindex $line 2]
    } elseif {[lindex $line 0] eq "ECO-ERROR"} {
      error "hold session in $mode mode: $line"
    }
  }
  return $needs
}
set hold_needs {}
foreach mode {func shift} {
  dict for {pin slack} [hold_needs $mode] {
    if {![dict exists $hold_needs $pin] || $slack < [dict get $hold_needs $pin]} {
      dict set hold_needs $pin $slack
    }
  }
}
puts "ECO: [dict size $hold_needs] register inputs under $hold_margin ps of hold at FF"

set unwired [unwired_nets]
set violators [slew_violators]
puts "ECO: [llength $violators] pins over the slew limit: $violators"
# With nothing to mend the routed tile passes through as it stands.
if {![llength $violators] && ![dict size $hold_needs]} {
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
remove_fillers

# NARROW WINDOWS
# Some inputs lie in a narrow window between setup at SS and hold at FF, such
# as the neighbour inputs, whose registers hang on long leaf wires along the
# north and south edges and are clocked early against the mean at SS and
# late at FF. Where setup at SS has under 60 ps, an input with at least 1 ps
# of hold is left as it is, and one under 1 ps gets a single BUFx2 (about
# 10 ps at FF and 21 ps at SS) if setup has 22 ps for it. With less, the
# cells of its worst hold path move to a slower flavor of the same footprint,
# from the register's side, until hold has 1 ps, as long as setup at SS
# keeps 2 ps; no wire changes. Registers and clock cells keep their flavor.
# The gain at FF is read in this session's func mode and counted for both
# modes, since the data path is the same. An input left under 0 ps stops the
# stage.
set delay_needs {}
set buffer_needs {}
set clock_cells [vt_clock_cells]
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [vt_name $inst] 1
}
set slower {SL {L R} L {R} R {}}
set stuck {}
dict for {name slack} $hold_needs {
  set setup [vt_pin_slack $name max]
  if {$setup >= 60.0} {
    dict set delay_needs $name $slack
    continue
  }
  if {$slack >= 1.0} {
    puts [format "ECO: %s has %.1f ps of hold at FF and %.1f ps of setup at SS, left as it is" $name $slack $setup]
    continue
  }
  if {$setup >= 22.0} {
    dict set buffer_needs $name $slack
    continue
  }
  set before [vt_pin_slack $name min]
  set gained 0.0
  set swapped {}
  set end [find_timing_paths -to [get_pins $name] -path_delay min -scenes fast]
  set cells {}
  foreach pin [[$end path] pins] {
    if {[$pin instance] eq [sta::top_instance]} continue
    set cell [vt_name [$pin instance]]
    if {[dict exists $registers $cell] || [dict exists $clock_cells $cell] || $cell in $cells} continue
    lappend cells $cell
  }
  foreach cell $cells {
    set inst [$block findInst $cell]
    foreach tag [dict get $slower [vt_tag [[$inst getMaster] getName]]] {
      if {$slack + $gained >= 1.0} break
      set master [$inst getMaster]
      set twin [vt_twin $master $tag]
      if {$twin eq ""} break
      vt_swap $cell $twin
      if {[vt_pin_slack $name max] < 2.0} {
        vt_swap $cell $master
        break
      }
      set gained [expr {[vt_pin_slack $name min] - $before}]
      lappend swapped "$cell $tag"
    }
  }
  puts [format "ECO: %s has %.1f ps of hold at FF and %.1f ps of setup at SS; %.1f ps more at FF, setup %.1f ps, from %s" \
    $name $slack $setup $gained [vt_pin_slack $name max] [join $swapped ", "]]
  if {$slack + $gained < 0.0} {
    lappend stuck [format "%s (%.1f ps)" $name [expr {$slack + $gained}]]
  }
}
if {[llength $stuck]} {
  error "[llength $stuck] inputs stay under zero hold slack at FF: [join $stuck ", "]"
}

# DELAY CELLS
# One HB1xp67 (about 15 ps at FF) per 10 ps short of the margin, chained in
# front of the register input and beside it, where setup at SS has 60 ps.
set delay_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_$primary_tag]
set delay_nets {}
set index 0
dict for {name slack} $delay_needs {
  set count [expr {int(ceil(($hold_margin - $slack) / 10.0))}]
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  lassign [[$iterm getInst] getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    set net [$iterm getNet]
    set cell [odb::dbInst_create $block $delay_master hold_eco_t_$index]
    set fresh [odb::dbNet_create $block net_hold_eco_t_$index]
    $iterm disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $fresh
    $iterm connect $fresh
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    dict set edited [$cell getName] [list {} {}]
    lappend delay_nets [$net getName] [$fresh getName]
    incr index
  }
  puts [format "ECO: %s has %.1f ps of hold at FF, %d delay cells in front" $name $slack $count]
}
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$primary_tag]
dict for {name slack} $buffer_needs {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  lassign [[$iterm getInst] getLocation] x y
  set net [$iterm getNet]
  set cell [odb::dbInst_create $block $buffer_master hold_eco_t_$index]
  set fresh [odb::dbNet_create $block net_hold_eco_t_$index]
  $iterm disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $fresh
  $iterm connect $fresh
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  dict set edited [$cell getName] [list {} {}]
  lappend delay_nets [$net getName] [$fresh getName]
  incr index
  puts [format "ECO: %s has %.1f ps of hold at FF, a buffer in front, setup at SS now %.1f ps" $name $slack [vt_pin_slack $name max]]
}

# Layers and adjustment as in route.tcl, since the router keeps neither in
# the database.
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
# The delay cells' nets are made again inside the incremental route, so that
# the router sees their new pins.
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
foreach name [lsort -unique $delay_nets] {
  remake_net $name
  lappend rewired $name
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
