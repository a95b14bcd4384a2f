source [file join [file dirname [info script]] setup.tcl]
set input $::env(INPUT)
set output $::env(OUTPUT)

# HOLD AT FF ON THE LAST ROUND'S EXTRACTION
# The ECO's rounds repair hold on the extraction of the round before, and
# their own route takes some of it back: Top 08's second round read
# dac_data[909]_reg at +0.9 ps after its repair, and its own extraction at
# -6.1 ps at FF. Its third round's hold repair then tried a resize on that
# register's input net, undid it and read the path on the net's estimated
# parasitics (9.0 ps of wire where the extraction has 5.6 ps): +0.03 ps, so
# nothing changed and the miss stayed. This stage reads the last round's
# extraction in a session of the fast corner in func mode and puts delay
# cells in front of every register input that misses hold, beside the
# register, with no repair command that could drop an extraction; it routes
# them and keeps its input when nothing misses. Shift mode's hold at FF is
# read after the Vt stage (hold_report.tcl).
suppress_message STA 1111
open_top_stage $top_dir/$input.odb {fast}
set ::clock_tree_built 1
# The extraction before the SDC, which picks the port budgets' reference
# register from the clock arrivals at hand, as sign-off does (row 45).
read_spef $top_dir/$input.spef
read_constraints $repo_dir/constraints/txm_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_$primary_tag]
if {$delay_master eq "NULL"} {
  error "HB1xp67_ASAP7_75t_$primary_tag is missing"
}

# Register data inputs under zero hold slack at FF, as database pins.
proc hold_misses {} {
  sta::worst_slack_cmd min
  set misses {}
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$slack < 0.0} {
      lappend misses [list [get_full_name $pin] $slack]
    }
  }
  return $misses
}
set misses [hold_misses]
puts "ECO: hold at FF before [sta::time_sta_ui [sta::worst_slack_cmd min]] ps, [llength $misses] register inputs under zero"
if {![llength $misses]} {
  puts "ECO: nothing misses hold, $input is kept as $output"
  foreach suffix {odb def v spef} {
    file copy -force $top_dir/$input.$suffix $top_dir/$output.$suffix
    # A copy keeps its source's date, which make would read as older than
    # this stage's inputs and run the stage again on every later call.
    file mtime $top_dir/$output.$suffix [clock seconds]
  }
  exit
}

# DELAY CELLS
# One HB1xp67 (about 15 ps at FF) in front of each input per 10 ps it
# misses, chained beside the register; setup on these paths has hundreds of
# ps at SS (the output strip's samples: +465 ps flat in Top 07).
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
set expected_unwired [unwired_nets]
remove_fillers
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
set nets {}
set index 0
foreach miss $misses {
  lassign $miss name slack
  set count [expr {int(ceil(-$slack / 10.0))}]
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  for {set step 0} {$step < $count} {incr step} {
    set net [$iterm getNet]
    set cell [odb::dbInst_create $block $delay_master hold_eco_h_$index]
    set fresh [odb::dbNet_create $block net_hold_eco_h_$index]
    $iterm disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $fresh
    $iterm connect $fresh
    $cell setLocation [expr {round($x - [$delay_master getWidth] / 2)}] [expr {round($y - [$delay_master getHeight] / 2)}]
    $cell setPlacementStatus PLACED
    lappend nets [$net getName] [$fresh getName]
    incr index
  }
  puts [format "ECO: %s misses hold by %.1f ps at FF, %d delay cells in front" $name [expr {-$slack}] $count]
}

# LEGALIZE NEW CELLS
# A new cell inside one of the floorplan's exclusive fences joins its group;
# every other cell is locked, so that only the new ones move.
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
detailed_placement -max_displacement {200 40}
foreach {inst status} $held {
  $inst setPlacementStatus $status
}
check_placement -verbose

# ROUTE
# The nets of the new cells are made again in the incremental global route,
# on the route stage's layers, and routed in detail.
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
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
foreach name [lsort -unique $nets] {
  remake_net $name
}
global_route -end_incremental -congestion_report_file $top_dir/reports/${output}_congestion.rpt
detailed_route -output_drc $top_dir/reports/${output}_route_drc.rpt -verbose 1
foreach name [unwired_nets] {
  if {$name ni $expected_unwired} {
    error "$name is left without wires"
  }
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
read_spef $top_dir/$output.spef
puts "ECO: hold at FF after the route [sta::time_sta_ui [sta::worst_slack_cmd min]] ps, [llength [hold_misses]] register inputs under zero"
