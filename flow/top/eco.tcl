source [file join [file dirname [info script]] setup.tcl]
set input $::env(INPUT)
set output $::env(OUTPUT)
set round $::env(ECO_ROUND)

# SLEW, SETUP AND HOLD ON THE ROUTED TOP
# The routed wires leave pins over the slew limit on the long sample nets
# and hold misses from the tiles into the output strip at FF. Both corners
# are loaded, so that slew and setup are repaired at SS and hold at either
# corner. In the first round (6_eco_1) the input is the routed top with the
# clock edits and crossing repairs of eco_clock.tcl (6_eco_a, 6_eco_b), read
# with the routed top's extraction; this session routes their nets with its
# own. The second round (6_eco) reads the first one's extraction, repairs
# only what misses and reroutes it and the nets of any routing marker, or
# keeps its input when nothing is left.
suppress_message STA 1111
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$input.spef"}]
open_top_stage $top_dir/$input.odb {slow fast}
set ::clock_tree_built 1
set block [ord::get_db_block]
# The first round's hold margin covers the hold that its own route takes
# back: the route of the first round of Top 06 changed the coupling of nets
# that it did not touch, and its repair's +5.0 ps came out at -2.7 ps; the
# second round's, with the whole-tile retry, at -11.8 ps. The second round
# repairs only what misses, so that it keeps its input when nothing does.
set hold_margin [expr {$round == 1 ? 12 : 0}]
set setup_margin [expr {$round == 1 ? 20 : 0}]
# Slew and load margins in per cent of the limits, as in the route stage.
set slew_margin [expr {$round == 1 ? 20 : 0}]
set cap_margin [expr {$round == 1 ? 10 : 0}]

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
# The extraction comes first: the SDC picks the port budgets' reference
# register from the clock arrivals that the session has when it is read, and
# sign-off reads them with the extraction (design review row 45).
foreach corner {slow fast} {
  read_spef -corner $corner $top_dir/$spef
}
read_constraints $repo_dir/constraints/txm_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en scan_mode}]

# With both corners in one session the register clock's latency mixes them
# on the paths between it and clk: -151.5 ps of hold at FF where a session
# of one corner reads +11.4 ps (Top 07's routed top), and a phantom -95 ps
# setup miss in the tree stage's first two-corner session. Paths within the
# register clock read alike in both. eco_clock.tcl repairs the crossings'
# hold a corner a session, so this session leaves them out of hold and
# setup. Sign-off and the stage reports time them, a corner a session.
foreach {from to} {clk reg_clk reg_clk clk} {
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -setup -from [get_clocks $from] -to [get_clocks $to]
}
# scan_en and scan_mode are constant in every mode that sign-off times, so
# their own paths to the flops' SE pins and the clock mux get no delay cells.
set_false_path -hold -from [get_ports {scan_en scan_mode}]
puts "ECO: round $round, hold before [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"

# Nets of the routing markers that the last round's detailed route left.
proc marker_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [regexp -all -inline {net:\S+} $sources] {
      lappend nets [string map {\\ ""} [string range $source 4 end]]
    }
  }
  close $handle
  return [lsort -unique $nets]
}
set markers {}
if {$round > 1} {
  set markers [marker_nets $top_dir/reports/${input}_route_drc.rpt]
  puts "ECO: [llength $markers] nets of routing markers: $markers"
}

# Drivers of input pins over limit ps of slew at SS (the session's worst),
# as a dict of driver name to 1.
proc slew_drivers {limit} {
  set drivers {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return $drivers
}

# Worst slew in ps at SS over the loads of a cell's outputs.
proc load_slew {name} {
  set worst 0.0
  foreach pin [get_pins -of_objects [sta::find_instance $name] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [get_property $load slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc write_outputs {} {
  global top_dir output platform_dir
  write_db $top_dir/$output.odb
  write_def $top_dir/$output.def
  write_verilog $top_dir/$output.v
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $top_dir/$output.spef
}

# LATER ROUNDS: FLAVOR SWAPS BEFORE ANY NEW WIRE
# A round with an edit routes the whole top again: the detailed route takes
# up every net's guide however few nets changed (Top 10: 47 to 57 minutes a
# round; its second round added one delay cell for -2.8 ps of hold at an
# SRAM input, its third mended -0.9 ps and four drivers over the slew limit
# after the second's route, design review row 53). A later round therefore
# first mends what it finds by flavor swaps, which keep the footprint, the
# pin shapes and the metal (vt_twin), so that no wire changes and the
# extraction it reads stays the layout's:
# - an endpoint under 0 ps of hold at either corner moves the cells of its
#   worst hold path, from its start, to a slower flavor (SL, L, R) until it
#   has 1 ps, as long as each swapped cell keeps 10 ps of setup on its worst
#   path and its loads stay within the slew limit; registers, clock cells,
#   the port budgets' reference registers, SRAMs and tiles keep theirs;
# - a driver of loads over the slew limit moves to a faster flavor (R, L,
#   SL), as long as its worst hold path keeps 1 ps or what it had.
# When no hold or setup miss, no slew or load violator and no routing marker
# is left, the round writes the swapped database with no route. Whatever is
# left goes on to the repair below, which inserts and resizes cells and
# routes them; the swapped cells keep their wires there.
set late_swaps {}
if {$round > 1} {
  source $flow_dir/vt_swap.tcl
  set slew_limit 320
  set faster {R {L SL} L {SL} SL {}}
  set slower {SL {L R} L {R} R {}}
  dict for {name found} [slew_drivers $slew_limit] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [string match clkbuf_* $name]} continue
    set original [$inst getMaster]
    if {[vt_tag [$original getName]] eq ""} continue
    set hold_floor [expr {min(1.0, [vt_cell_slack $name min])}]
    set mended 0
    foreach tag [dict get $faster [vt_tag [$original getName]]] {
      set twin [vt_twin $original $tag]
      if {$twin eq ""} break
      vt_swap $name $twin
      if {[vt_cell_slack $name min] < $hold_floor} break
      if {[load_slew $name] <= $slew_limit} {
        set mended 1
        break
      }
    }
    if {$mended} {
      dict set late_swaps $name [$original getName]
      puts [format "ECO: %s %s -> %s, loads at %.1f ps" $name [$original getName] \
        [[$inst getMaster] getName] [load_slew $name]]
    } elseif {[$inst getMaster] ne $original} {
      vt_swap $name $original
    }
  }
  set clock_cells [vt_clock_cells]
  set registers {}
  foreach inst [all_registers -cells] {
    dict set registers [vt_name $inst] 1
  }
  dict for {end found} [vt_late_ends min 0.0] {
    lassign $found slack pins
    set before [vt_pin_slack $end min]
    foreach pin $pins {
      if {[vt_pin_slack $end min] >= 1.0} break
      if {[$pin instance] eq [sta::top_instance]} continue
      set name [vt_name [$pin instance]]
      if {[dict exists $registers $name] || [dict exists $clock_cells $name]} continue
      set inst [$block findInst $name]
      if {[vt_tag [[$inst getMaster] getName]] eq ""} continue
      foreach tag [dict get $slower [vt_tag [[$inst getMaster] getName]]] {
        if {[vt_pin_slack $end min] >= 1.0} break
        set master [$inst getMaster]
        set twin [vt_twin $master $tag]
        if {$twin eq ""} break
        vt_swap $name $twin
        if {[vt_cell_slack $name max] < 10.0 || [load_slew $name] > $slew_limit} {
          vt_swap $name $master
          break
        }
        if {![dict exists $late_swaps $name]} {
          dict set late_swaps $name [$master getName]
        }
      }
    }
    puts [format "ECO: %s hold %.1f -> %.1f ps by flavor swaps" $end $before [vt_pin_slack $end min]]
  }
  set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set electrical [vt_electrical_violators]
  puts [format "ECO: %d cells swapped flavor; hold %.1f ps, setup %.1f ps, %d slew or load violators, %d markers" \
    [dict size $late_swaps] $hold_after $setup_after [llength $electrical] [llength $markers]]
  if {[dict size $late_swaps] && $hold_after >= 0.0 && $setup_after >= 0.0 && ![llength $electrical]
      && ![llength $markers]} {
    puts "ECO: round $round mended by flavor swaps alone, written with no route"
    write_outputs
    file copy -force $top_dir/reports/${input}_route_drc.rpt $top_dir/reports/${output}_route_drc.rpt
    exit
  }
}

# INCREMENTAL ROUTE
set unwired [unwired_nets]
remove_fillers
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# The nets that eco_clock.tcl listed are made again in this session, with
# the same pins and name and no wires, so that the incremental global route
# takes them up: a net made by an earlier session and only reconnected here
# was left without wires by the route (Top 07, clknet_pad_west_eco_0).
set balance_nets {}
set listed {}
if {[file exists $top_dir/${input}_nets.txt]} {
  set handle [open $top_dir/${input}_nets.txt]
  set listed [split [string trim [read $handle]] \n]
  close $handle
}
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
# Half the perimeter of a net's pin box, in um.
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
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# LONG CLOCK NETS ON THE UPPER LAYERS
# The route stage's resistance-aware global route put the tree's long nets,
# leaf nets among them, on M6 and M7 (Top 07's 6_final: the X tiles' subtree
# root net 305 um on M7, the channel leaf net clknet_channel_111 147 um on
# M7). The incremental global route assigns no layers by resistance, and the
# clock layer range leaves out nets that drive registers: made again by Top
# 07's ECO, the first net came out 301 um on M5 (X tiles 0 to 3 took their
# clock 34 ps later at SS) and the second 96 um on M3, behind the reset
# copies that ended as the latest core registers. Listed clock nets whose
# pins span more than 20 um are therefore routed first, on their own, with
# every layer range at M6 and M7; on Top 07's 6_eco_b that put both nets
# back on M6 and M7. Every other net follows on the route stage's layers.
set long_clock {}
foreach name $listed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  if {[pin_span $net] > 20.0} {
    lappend long_clock $name
  }
}
puts "ECO: [llength $long_clock] listed clock nets span more than 20 um: $long_clock"
set_global_routing_layer_adjustment M2-M7 0.25
unset_dont_touch [get_nets clknet_*]
if {[llength $long_clock]} {
  set_routing_layers -signal M6-M7 -clock M6-M7
  global_route -start_incremental
  foreach name $long_clock {
    remake_net $name
    lappend balance_nets $name
  }
  global_route -end_incremental -congestion_report_file $top_dir/reports/${output}_congestion_clock.rpt
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
foreach name $listed {
  if {[$block findNet $name] eq "NULL" || $name in $long_clock} continue
  remake_net $name
  lappend balance_nets $name
}
set_dont_touch [get_nets clknet_*]
# A net made again has lost its parasitics, the clock nets among them: the
# extraction is read again, which gives the old nets their wires back.
if {[llength $listed]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $top_dir/$spef
  }
}
puts "ECO: [llength $listed] nets listed by the clock edits and crossing repairs, hold now [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"
set expected_unwired {}
foreach name $unwired {
  if {$name ni $listed} {
    lappend expected_unwired $name
  }
}
source $flow_dir/top/balance.tcl
# DRIVERS OF LONG WIRES
# repair_design judges a net by its own wire estimate, not by the
# extraction, and left 26 drivers of Top 05's routed top with loads over the
# slew limit at SS: inverters and buffers of one or two drive strengths on
# wires of 95 to 160 um, and the tie cells, one of which fed 46 pins across
# 446 um. Inverters and buffers take a stronger cell of the same function
# here, on the extracted slews, and every tie cell's loads get tie cells of
# their own beside them.
set slew_limit [expr {$round == 1 ? 300 : 320}]
set drivers [slew_drivers $slew_limit]
set stronger {INVx1 INVx4 INVx2 INVx5 INVx3 INVx6 BUFx2 BUFx6f BUFx3 BUFx6f BUFx4 BUFx8 BUFx4f BUFx8
  BUFx12f BUFx16f BUFx16f BUFx24}
set upsized 0
foreach name [dict keys $drivers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [string match clkbuf_* $name]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_\S+)$} $master -> kind tail]} continue
  if {![dict exists $stronger $kind]} {
    puts "ECO: $name ($master) drives loads over $slew_limit ps at SS and has no stronger cell here"
    continue
  }
  set master [[ord::get_db] findMaster [dict get $stronger $kind]_$tail]
  if {$master eq "NULL"} {
    error "[dict get $stronger $kind]_$tail is missing"
  }
  $inst swapMaster $master
  incr upsized
}
puts "ECO: [dict size $drivers] drivers with loads over $slew_limit ps at SS, $upsized of them take a stronger cell"
# The tie cells are split in the first round only, since the split makes
# new ones each time.
if {$round == 1} {
  foreach cell [list $tie_low_cell $tie_high_cell] {
    set port [expr {$cell eq $tie_low_cell ? "L" : "H"}]
    repair_tie_fanout -separation 1 $cell/$port
  }
}

# REPAIR
# Slew and load with the margins of the route stage, then hold with the
# kit's delay cells, which are freed for the hold repair alone: freed before
# repair_design, they served it as weak buffers on long wires.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# Setup with a margin (20 ps in the first round), so that the repair's
# sizing and buffering mends the quadrant loops before hold is repaired and
# the Vt recovery spends the rest.
source $flow_dir/top/boundary.tcl
puts "ECO: quadrant loops into the last tiles: [loop_slack]"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
puts "ECO: after the setup repair: [loop_slack]"
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_$primary_tag]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_$primary_tag]
puts "ECO: hold after [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"

# DELAY CELLS BESIDE THEIR LOADS
# The hold repair places a delay cell on the driver's side of the net. At a
# tile's sample output that is inside the tile, and legalized a tile height
# away the weak delay cell drove the whole wire to the output strip: 404 of
# the 425 drivers with loads over the slew limit after the first round of
# Top 06. Each new delay cell goes to the mean of its loads, so that the long
# wire stays on the strong driver in front; a chain of them follows its last
# cell, hence the passes.
proc new_hold_cells {existing} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $existing [$inst getName]]} continue
    if {[string match HB* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}
set hold_cells [new_hold_cells $existing]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $hold_cells {
    set load_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set load_net [$iterm getNet]
      }
    }
    if {$load_net eq "" || $load_net eq "NULL"} continue
    set count 0
    set x 0.0
    set y 0.0
    foreach iterm [$load_net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
      }
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
      incr count
    }
    foreach bterm [$load_net getBTerms] {
      lassign [$bterm getFirstPinLocation] found pin_x pin_y
      if {!$found} continue
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
      incr count
    }
    if {!$count} continue
    set master [$inst getMaster]
    $inst setLocation [expr {round($x / $count - [$master getWidth] / 2)}] \
      [expr {round($y / $count - [$master getHeight] / 2)}]
  }
}
puts "ECO: [llength $hold_cells] delay cells of the hold repair moved beside their loads"
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $existing $name] || [lindex [dict get $existing $name] 0] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $existing]}] cells added, $changed added or resized"

# A later round with nothing to repair and no marker keeps its input.
if {$round > 1 && !$changed && ![llength $markers]} {
  puts "ECO: round $round has nothing to change, $input is kept as $output"
  foreach suffix {odb def v spef} {
    file copy -force $top_dir/$input.$suffix $top_dir/$output.$suffix
    # A copy keeps its source's date, which make would read as older than
    # this stage's inputs and run the stage again on every later call.
    file mtime $top_dir/$output.$suffix [clock seconds]
  }
  file copy -force $top_dir/reports/${input}_route_drc.rpt $top_dir/reports/${output}_route_drc.rpt
  exit
}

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
foreach name [lsort -unique [concat $balance_nets $markers]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "ECO: $rewired nets of resized cells, the clock's delay buffers and routing markers lose their wires"
global_route -end_incremental -congestion_report_file $top_dir/reports/${output}_congestion.rpt

# LONG SIGNAL NETS ON THE UPPER LAYERS
# The incremental route put long nets that it routed again on M2 and M3,
# where the route stage's resistance-aware route had kept them above: in Top
# 07's first round, the 104 nets over 60 um that it routed again carried
# 2,415 um on M2 and M3 against 2,154 um before (net6740: 0.8 of 180 um
# before, all of its 188 um after; samples[654]: 0.3 um before, 149 um
# after), and its new long nets 960 of 2,166 um. The signal nets over 60 um
# that this round routes are routed again, on their own, on M4 to M7.
set long_signal {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL" || [$net isDoNotTouch]} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2 || [$net getName] in $expected_unwired} continue
  if {[pin_span $net] > 60.0} {
    lappend long_signal [$net getName]
  }
}
puts "ECO: [llength $long_signal] signal nets to route span more than 60 um, routed again on M4 to M7"
proc route_upper {names report} {
  if {![llength $names]} {
    return
  }
  set_routing_layers -signal M4-M7 -clock M4-M7
  global_route -start_incremental
  foreach name $names {
    remake_net $name
  }
  global_route -end_incremental -congestion_report_file $report
  set_routing_layers -signal M2-M7 -clock M4-M7
}
route_upper $long_signal $top_dir/reports/${output}_congestion_long.rpt

# DETAILED ROUTE
set open_nets {}
foreach name [unwired_nets] {
  if {$name ni $expected_unwired} {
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
    # A tile's pin frees the nets around the pin, not around the whole tile.
    set inst [$block findInst [file dirname $pin]]
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set iterm [$inst findITerm [file tail $pin]]
      if {$iterm ne "NULL"} {
        set box [$iterm getBBox]
      }
    }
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
  # The retry's global route runs on M2 to M7. In build N1's second round,
  # whose route was run again, a 137 um net of the X quadrant loop
  # (net11315) came out on M3, where the first round had put it on M5 and
  # M6; so the long nets go up again before the next attempt.
  route_upper $long_signal $top_dir/reports/${output}_congestion_long_$attempt.rpt
}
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

write_outputs
