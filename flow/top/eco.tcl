source [file join [file dirname [info script]] setup.tcl]
set input $::env(INPUT)
set output $::env(OUTPUT)
set round $::env(ECO_ROUND)

# SLEW AND HOLD ON THE ROUTED TOP
# The routed wires leave pins over the slew limit on the long sample nets
# and hold misses from the tiles into the output strip at FF. Both corners
# are loaded, so that slew is repaired at SS and hold at either corner.
#
# Two rounds, each a session of its own (6_eco_1 from 6_final, then 6_eco).
# The first balances the clock groups and the register clock, repairs and
# routes. Its route changes the coupling of nets that it did not touch: in
# Top 05 a sample net whose neighbours gained delay cells lost 12 fF and the
# path 13 ps of hold, and the delay cells, legalized away from their pins,
# left 787 pins over the slew limit. The second round reads the first one's
# extraction, repairs slew and hold again and reroutes what changed and any
# net of a routing marker; with nothing to do it copies its input. With
# both loaded, the register clock's latency mixes them and hold repair may
# add cells that a session of one corner would not. That costs area only.
# Setup is read back at SS by the stage's reports, a corner a session.
suppress_message STA 1111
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
# Its setup reads a phantom miss for the same reason (-95 ps in the tree
# stage's first two-corner session), which the setup repair below would
# chase. Sign-off and the stage reports time them, a corner a session.
set_false_path -setup -from [get_clocks reg_clk]
set_false_path -setup -to [get_clocks reg_clk]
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

set balance_nets {}
source $flow_dir/top/balance.tcl
if {$round == 1} {
  # CLOCK BALANCE ON ROUTED WIRES
  # The tree was balanced on placement estimates. Routed, Top 04 clocked the
  # output strip 30 ps later and the logic strip 10 to 20 ps earlier than
  # estimated, because the trunk across the tiles and the strip's branches
  # came out slower than the estimate's M5 and M6 and the logic strip's
  # faster. Global route had read the strip 5 ps early, so only the extraction
  # can judge it. Delay buffers in front of each group are taken out or added
  # on the extracted arrivals at SS, before the repair reads hold.
  set pad_delay 15.5
  set pad_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$primary_tag]
  set sinks [balance_sinks]
  set arrivals [balance_arrivals $sinks $tile_insertion slow]
  puts "ECO: clock groups [join [lmap {group arrival} $arrivals {format "%s %.1f" $group $arrival}] {, }]"
  lassign [balance_moves $arrivals $pad_delay] target moves
  puts "ECO: target [format %.1f $target] ps, delay buffers to move $moves"

  # The register clock's tap, measured before any edit: its arrival at SS,
  # and at FF how far the mux's clk input runs ahead of the divided clock.
  lassign [register_clock_pins] divider_pin clock_pin
  set divider_name [[$divider_pin getInst] getName]/[[$divider_pin getMTerm] getName]
  set mux_clock u_reg_clock_mux.u_mux/A1
  set mux_divided u_reg_clock_mux.u_mux/B1
  set divider_before [balance_arrival $divider_name slow]
  set lag_fast [expr {[data_arrival $mux_divided fast] - [balance_arrival $mux_clock fast]}]
  set chain [balance_chain west]
  set pad_fast [expr {([balance_arrival [[lindex $chain end] getName]/A fast] \
    - [balance_arrival [[lindex $chain 0] getName]/A fast]) / ([llength $chain] - 1)}]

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
  # A new net in the divided clock's source path stops OpenSTA's required
  # times on an assertion (seen in this stage): the timing graph is built
  # again, which drops the parasitics, and the extraction is read again. The
  # new delay buffers' short nets have none.
  sta::network_changed_non_sdc
  foreach corner {slow fast} {
    read_spef -corner $corner $top_dir/$input.spef
  }

  # REGISTER CLOCK
  # cts.tcl hangs the divider and the mux's clk input on the tree net whose
  # arrival lands the register clock's flops at the core mean: a net of the
  # west chain in Top 05, the X tiles' subtree root once the tiles counted
  # their insertion inside the top. The group edits above move that tap or
  # leave it behind. The register clock's flops keep their place against the
  # west group (the logic strip and the SRAMs, which its hold paths reach):
  # the divider and the mux's clk input take as many delay buffers as the
  # west group moved more than the tap. The register clock's own arrival is
  # not read here, since with both corners loaded its latency mixes them.
  # Then the mux's clk input alone takes the buffers that bring it level
  # with the divided clock at the mux at FF, where hold is judged, so that
  # the register clock's flops land in shift mode where they land in func.
  set after [balance_arrivals $sinks $tile_insertion slow]
  set west_moved [expr {[dict get $after west] - [dict get $arrivals west]}]
  set tap_moved [expr {[balance_arrival $divider_name slow] - $divider_before}]
  set regs_pads [expr {int(round(($west_moved - $tap_moved) / $pad_delay))}]
  set shift_pads [expr {max(0, int(round($lag_fast / $pad_fast)))}]
  puts [format "ECO: the west group moved %.1f ps and the register clock's tap %.1f ps at SS: %d delay buffers in front of the divider and the mux" \
    $west_moved $tap_moved $regs_pads]
  puts [format "ECO: the mux's clk input lags the divided clock by %.1f ps at FF, %d delay buffers of %.1f ps" \
    $lag_fast $shift_pads $pad_fast]
  if {$regs_pads < 0} {
    puts "ECO: the register clock stays [expr {-$regs_pads}] delay buffers late against the west group; no earlier tap is sought"
  }
  unset_dont_touch [get_nets clknet_*]
  for {set index 0} {$index < $regs_pads} {incr index} {
    foreach net [balance_pad_pins [list $divider_pin $clock_pin] $pad_master clkbuf_pad_regs_eco_$index] {
      lappend balance_nets [$net getName]
    }
  }
  for {set index 0} {$index < $shift_pads} {incr index} {
    foreach net [balance_pad_pins [list $clock_pin] $pad_master clkbuf_pad_shift_eco_$index] {
      lappend balance_nets [$net getName]
    }
  }
  set_dont_touch [get_nets clknet_*]
  sta::network_changed_non_sdc
  foreach corner {slow fast} {
    read_spef -corner $corner $top_dir/$input.spef
  }
  set arrivals [balance_arrivals $sinks $tile_insertion slow]
  puts "ECO: clock groups after [join [lmap {group arrival} $arrivals {format "%s %.1f" $group $arrival}] {, }]"
  puts [format "ECO: at FF the mux's clk input %.1f ps, the divided clock %.1f ps" \
    [balance_arrival $mux_clock fast] [data_arrival $mux_divided fast]]
}

# USEFUL SKEW ON THE X QUADRANT LOOP
# cts.tcl puts one delay buffer in front of the leaf that clocks X tile 7.
# Flat timing of Top 05 read the loop from X tile 0 through the accumulator
# to X tile 7's offset register at -28.2 ps at SS, with X tile 7's inputs at
# 39 ps of hold at FF and its outputs at 283 ps of setup at SS. Each round
# brings that leaf's chain to three delay buffers, so that only the first
# round that runs this step adds them.
set pad_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$primary_tag]
set x7_clock [[sta::sta_to_db_inst [lindex [tiles x] 7]] findITerm clk]
set x7_leaf ""
foreach iterm [[$x7_clock getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set x7_leaf [$iterm getInst]
  }
}
if {$x7_leaf eq "" || [[$x7_clock getNet] getITermCount] != 2} {
  error "X tile 7's clock net has no leaf buffer of its own"
}
proc skew_chain_length {leaf} {
  set count 0
  set inst $leaf
  while 1 {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_skew_x_* [$driver getName]]} break
    incr count
    set inst $driver
  }
  return $count
}
set x7_before [skew_chain_length $x7_leaf]
unset_dont_touch [get_nets clknet_*]
for {set index $x7_before} {$index < 3} {incr index} {
  foreach net [balance_pad_pins [list [$x7_leaf findITerm A]] $pad_master clkbuf_skew_x_eco_$index] {
    lappend balance_nets [$net getName]
  }
}
set_dont_touch [get_nets clknet_*]
puts "ECO: X tile 7's leaf [$x7_leaf getName] had $x7_before delay buffers in front, now [skew_chain_length $x7_leaf]"

# CLOCK PIN SLEW
# Sign-off holds register clock pins to 60 ps of slew at TT. Top 05 left
# seven reset copies in the channels over it (worst 100.5 ps, 112.7 ps at
# SS), at the far end of long leaf wires; the latest of them also set the
# clock insertion. The register clock pins over 60 ps at SS, where slews are
# larger, get a buffer of the pads' type on their leaf net, midway between
# the leaf buffer and the pins, one for the pins of each net.
proc clock_slew_pins {limit} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend found [[$iterm getNet] getName] $iterm
    }
  }
  return $found
}

# Pins of one net in clusters: a pin joins the first cluster whose first pin
# lies within 20 um of it.
proc pin_clusters {iterms} {
  set reach [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set clusters {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set placed 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [[lindex $clusters $index 0] getAvgXY] found first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) <= $reach} {
        lset clusters $index [concat [lindex $clusters $index] [list $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $iterm]
    }
  }
  return $clusters
}
set slew_pins [clock_slew_pins 60]
if {[dict size $slew_pins]} {
  unset_dont_touch [get_nets clknet_*]
  set index 0
  dict for {name pins} $slew_pins {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock net $name has no driver"
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterms [pin_clusters $pins] {
      set x 0.0
      set y 0.0
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + double($pin_x) / [llength $iterms]}]
        set y [expr {$y + double($pin_y) / [llength $iterms]}]
      }
      set buffer_name clkbuf_slew_eco_${round}_$index
      set midway [list [expr {round(($driver_x + $x) / 2)}] [expr {round(($driver_y + $y) / 2)}]]
      foreach new [balance_pad_pins $iterms $pad_master $buffer_name $midway] {
        lappend balance_nets [$new getName]
      }
      puts "ECO: $buffer_name on $name drives [join [lmap iterm $iterms {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] {, }]"
      incr index
    }
  }
  set_dont_touch [get_nets clknet_*]
  sta::network_changed_non_sdc
  foreach corner {slow fast} {
    read_spef -corner $corner $top_dir/$input.spef
  }
}
puts "ECO: [dict size $slew_pins] clock nets with register pins over 60 ps of slew at SS"

# DRIVERS OF LONG WIRES
# repair_design judges a net by its own wire estimate, not by the
# extraction, and left 26 drivers of Top 05's routed top with loads over the
# slew limit at SS: inverters and buffers of one or two drive strengths on
# wires of 95 to 160 um, and the tie cells, one of which fed 46 pins across
# 446 um. Inverters and buffers take a stronger cell of the same function
# here, on the extracted slews, and every tie cell's loads get tie cells of
# their own beside them.
set slew_limit [expr {$round == 1 ? 300 : 320}]
set drivers {}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_limit} continue
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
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
# Setup with a margin (20 ps in the first round), the quadrant loops timed
# as flat timing reads them (loop_gap.tcl), so that the repair's sizing and
# buffering mends them before hold is repaired and the Vt recovery spends
# the rest.
source $flow_dir/top/loop_gap.tcl
loop_gap_apply
puts "ECO: quadrant loops into the last tiles, with the view's gap: [loop_slack]"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
puts "ECO: after the setup repair: [loop_slack]"
loop_gap_remove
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
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || $output eq "NULL"} continue
    set count 0
    set x 0.0
    set y 0.0
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
      }
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
      incr count
    }
    foreach bterm [$output getBTerms] {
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
