source [file join [file dirname [info script]] setup.tcl]
set input $::env(INPUT)
set output $::env(OUTPUT)

# SLEW AND HOLD ON THE ROUTED TOP
# The routed wires leave pins over the slew limit on the long sample nets
# and hold misses from the tiles into the output strip at FF. Both corners
# are loaded, so that slew is repaired at SS and hold at either corner. With
# both loaded, the register clock's latency mixes them and hold repair may
# add cells that a session of one corner would not. That costs area only.
# Setup is read back at SS by the stage's reports, a corner a session.
suppress_message STA 1111
open_top_stage $top_dir/$input.odb {slow fast}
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
foreach corner {slow fast} {
  read_spef -corner $corner $top_dir/$input.spef
}
unset_case_analysis [get_ports {scan_en scan_mode}]

# With both corners in one session the register clock's latency mixes them,
# which showed hold misses of up to -98 ps on its registers in the first ECO
# run of Top 05 that no session of one corner has. Its hold was repaired
# before routing, a corner a session, so this session's repair leaves the
# register clock's paths out. Sign-off times them as usual.
set_false_path -hold -from [get_clocks reg_clk]
set_false_path -hold -to [get_clocks reg_clk]
# scan_en and scan_mode are constant in every mode that sign-off times, so
# their own paths to the flops' SE pins and the clock mux get no delay cells.
set_false_path -hold -from [get_ports {scan_en scan_mode}]
puts "ECO: hold before [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"

# INCREMENTAL ROUTE
set unwired [unwired_nets]
remove_fillers
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_touch [get_nets clknet_*]
global_route -start_incremental

# CLOCK BALANCE ON ROUTED WIRES
# The tree was balanced on placement estimates. Routed, Top 04 clocked the
# output strip 30 ps later and the logic strip 10 to 20 ps earlier than
# estimated, because the trunk across the tiles and the strip's branches
# came out slower than the estimate's M5 and M6 and the logic strip's
# faster. Global route had read the strip 5 ps early, so only the extraction
# can judge it. Delay buffers in front of each group are taken out or added
# on the extracted arrivals at SS, before the repair reads hold.
source $flow_dir/top/balance.tcl
set pad_delay 15.5
set pad_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$primary_tag]
set sinks [balance_sinks]
set arrivals [balance_arrivals $sinks $tile_insertion slow]
puts "ECO: clock groups [join [lmap {group arrival} $arrivals {format "%s %.1f" $group $arrival}] {, }]"
lassign [balance_moves $arrivals $pad_delay] target moves
puts "ECO: target [format %.1f $target] ps, delay buffers to move $moves"
unset_dont_touch [get_nets clknet_*]
set balance_nets {}
set added 0
dict for {group count} $moves {
  for {set index 0} {$index < -$count} {incr index} {
    foreach net [balance_remove_pad $group] {
      lappend balance_nets [$net getName]
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    foreach net [balance_add_pad $group $pad_master clkbuf_pad_${group}_eco_$added] {
      lappend balance_nets [$net getName]
    }
    incr added
  }
}
set_dont_touch [get_nets clknet_*]
set arrivals [balance_arrivals $sinks $tile_insertion slow]
puts "ECO: clock groups after [join [lmap {group arrival} $arrivals {format "%s %.1f" $group $arrival}] {, }]"

# REPAIR
repair_design
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose
puts "ECO: hold after [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"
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
# Cells that the repair resized may move as well.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![$inst isPlaced] || ![dict exists $existing $name]} continue
  if {[lindex [dict get $existing $name] 0] ne [[$inst getMaster] getName]} continue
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

# A resized or moved cell loses the wires of its nets, which are routed again.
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
foreach name [lsort -unique $balance_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "ECO: $rewired nets of resized cells and the clock's delay buffers lose their wires"
global_route -end_incremental -congestion_report_file $top_dir/reports/${output}_congestion.rpt

# DETAILED ROUTE
set open_nets {}
foreach name [unwired_nets] {
  if {$name ni $unwired} {
    lappend open_nets $name
  }
}
puts "ECO: [llength $open_nets] nets to route"
# The router can stop on a pin that it finds no access to (DRT-1231) beside
# the new cells. The wires of every net within 2 um of that pin's cell go as
# well, and the route is run again, up to three times.
proc access_failures {text} {
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
set retried {}
for {set attempt 1} {[llength $open_nets]} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $top_dir/reports/${output}_route_drc.rpt -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} break
  set pins {}
  foreach pin [access_failures $text] {
    if {$pin ni $retried} {
      lappend pins $pin
    }
  }
  if {$attempt >= 3 || ![llength $pins]} {
    error $message
  }
  puts "ECO: route attempt $attempt stopped on [llength $pins] pins without access: $pins"
  lappend retried {*}$pins
  global_route -start_incremental
  set reach [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
  foreach pin $pins {
    set box [[$block findInst [file dirname $pin]] getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental -congestion_report_file $top_dir/reports/${output}_congestion_$attempt.rpt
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
