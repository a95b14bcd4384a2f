source [file join [file dirname [info script]] setup.tcl]
set input $::env(INPUT)
set output $::env(OUTPUT)
set corner $::env(CORNER)
set spef $::env(SPEF)

# CLOCK EDITS AND THE REGISTER CLOCK'S CROSSINGS ON THE ROUTED TOP
# The first two sessions of the ECO, one corner each, on the routed top and
# its extraction (6_eco_a at SS, then 6_eco_b at FF). They edit the clock
# tree and repair hold on the paths between clk and the register clock, then
# legalize what they added; eco.tcl repairs the rest with both corners loaded
# and routes everything. With both corners loaded, the register clock's
# latency mixes them: on Top 07's routed top, a session of both read hold on
# clk to register clock paths at -151.5 ps at FF and -16.6 ps at SS where
# sessions of one corner read +11.4 and -9.0 ps, while paths within either
# clock read alike. So those crossings are repaired here, a corner a session.
# New nets and nets whose pins changed are listed in OUTPUT_nets.txt (with
# those of the session before), for eco.tcl to route.
suppress_message STA 1111
open_top_stage $top_dir/$input.odb [list $corner]
set ::clock_tree_built 1
# The extraction before the SDC, which picks the port budgets' reference
# register from the clock arrivals at hand, as sign-off does (row 45).
read_spef $top_dir/$spef
read_constraints $repo_dir/constraints/txm_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $flow_dir/top/balance.tcl
set pad_delay 15.5
set pad_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$primary_tag]

remove_fillers
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set listed {}
if {[file exists $top_dir/${input}_nets.txt]} {
  set handle [open $top_dir/${input}_nets.txt]
  set listed [split [string trim [read $handle]] \n]
  close $handle
}
set balance_nets {}

# A network edit in the divided clock's source path stops OpenSTA's required
# times on an assertion (seen in the ECO): the timing graph is built again,
# which drops the parasitics, and the extraction is read again. New nets have
# none.
proc reread_extraction {} {
  global top_dir spef
  sta::network_changed_non_sdc
  read_spef $top_dir/$spef
}

lassign [register_clock_pins] divider_pin clock_pin
set divider_name [[$divider_pin getInst] getName]/[[$divider_pin getMTerm] getName]
set mux_clock u_reg_clock_mux.u_mux/A1
set mux_divided u_reg_clock_mux.u_mux/B1

if {$corner eq "slow"} {
  # CLOCK BALANCE ON ROUTED WIRES
  # The tree was balanced on placement estimates. Routed, Top 04 clocked the
  # output strip 30 ps later and the logic strip 10 to 20 ps earlier than
  # estimated, because the trunk across the tiles and the strip's branches
  # came out slower than the estimate's M5 and M6 and the logic strip's
  # faster. Global route had read the strip 5 ps early, so only the
  # extraction can judge it. Delay buffers in front of each group are taken
  # out or added on the extracted arrivals at SS.
  set sinks [balance_sinks]
  set arrivals [balance_arrivals $sinks slow]
  puts "ECO: clock groups [join [lmap {group arrival} $arrivals {format "%s %.1f" $group $arrival}] {, }]"
  lassign [balance_moves $arrivals $pad_delay] target moves
  puts "ECO: target [format %.1f $target] ps, delay buffers to move $moves"
  # The port registers lie in both strips, the stream inputs' in the west
  # group and the samples' in the east group, so the window that the plan
  # aims at (25 ps around their mean) holds only when both strips land
  # together, at SS and at FF. In Top 07's ECO the west group took one delay
  # buffer more than the east (west 495.8 to 511.0 ps, east 500.0 ps) and the
  # stream input registers ended up to 28 ps behind the port registers' mean
  # at SS; on Top 08's routed top the strips lay 6.5 ps apart at SS and 23.7
  # ps at FF. Of the moves that keep each strip within one delay buffer of the
  # target, the strips take those that bring their port registers' means
  # nearest at the worse of the two corners, the fast one as eco_strips.tcl
  # read it (STRIPS).
  set port_clocks [port_register_clocks]
  set strip_means [port_strip_means $port_clocks]
  set handle [open $top_dir/$::env(STRIPS)]
  set fast_line [string trim [read $handle]]
  close $handle
  if {![regexp {^west (\S+) east (\S+) pad (\S+)$} $fast_line -> west_fast east_fast pad_fast]} {
    error "$::env(STRIPS) does not read 'west PS east PS pad PS': $fast_line"
  }
  proc strip_gap {west east west_move east_move pad} {
    return [expr {$east + $east_move * $pad - $west - $west_move * $pad}]
  }
  set best {}
  foreach west_step {0 -1 1} {
    foreach east_step {0 -1 1} {
      set west_move [expr {[dict get $moves west] + $west_step}]
      set east_move [expr {[dict get $moves east] + $east_step}]
      if {$west_move < 1 - [llength [balance_chain west]] || $east_move < 1 - [llength [balance_chain east]]} continue
      set west_off [expr {[dict get $arrivals west] + $west_move * $pad_delay - $target}]
      set east_off [expr {[dict get $arrivals east] + $east_move * $pad_delay - $target}]
      if {abs($west_off) > $pad_delay || abs($east_off) > $pad_delay} continue
      set gap_slow [strip_gap [dict get $strip_means west] [dict get $strip_means east] $west_move $east_move $pad_delay]
      set gap_fast [strip_gap $west_fast $east_fast $west_move $east_move $pad_fast]
      set cost [expr {max(abs($gap_slow), abs($gap_fast)) + 0.1 * (abs($west_off) + abs($east_off))}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $west_move $east_move $gap_slow $gap_fast]
      }
    }
  }
  lassign $best cost west_move east_move gap_slow gap_fast
  puts [format "ECO: port registers' means west %.1f east %.1f ps at SS, %.1f and %.1f at FF; the strips take %d and %d delay buffers (were %d and %d), east minus west %.1f ps at SS and %.1f at FF" \
    [dict get $strip_means west] [dict get $strip_means east] $west_fast $east_fast $west_move $east_move \
    [dict get $moves west] [dict get $moves east] $gap_slow $gap_fast]
  dict set moves west $west_move
  dict set moves east $east_move
  unset_dont_touch [get_nets clknet_*]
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
  reread_extraction

  # REGISTER CLOCK
  # cts.tcl hangs the divider and the mux's clk input on a tap buffer of
  # their own (clkbuf_reg_tap), whose input takes the tree net that lands the
  # register clock's flops nearest the core mean on placement estimates.
  # Routed, they moved against the core: Top 08's came 26.7 ps ahead of the
  # core registers' mean at SS where the tree stage had put them 1.1 ps
  # behind. The divider and the mux's clk input take the delay buffers that
  # bring the register clock's mean nearest the balance target, read after
  # the group edits above.
  set register_mean [mean_clock_arrival reg_clk]
  set regs_pads [expr {int(round(($target - $register_mean) / $pad_delay))}]
  puts [format "ECO: the register clock's mean %.1f ps at SS against the target %.1f ps: %d delay buffers in front of the divider and the mux" \
    $register_mean $target $regs_pads]
  if {$regs_pads < 0} {
    puts "ECO: the register clock stays [expr {-$regs_pads}] delay buffers late against the target; no earlier tap is sought"
  }
  unset_dont_touch [get_nets clknet_*]
  for {set index 0} {$index < $regs_pads} {incr index} {
    foreach net [balance_pad_pins [list $divider_pin $clock_pin] $pad_master clkbuf_pad_regs_eco_$index] {
      lappend balance_nets [$net getName]
    }
  }
  set_dont_touch [get_nets clknet_*]
  reread_extraction
  set arrivals [balance_arrivals $sinks slow]
  puts "ECO: clock groups after [join [lmap {group arrival} $arrivals {format "%s %.1f" $group $arrival}] {, }]"

  # USEFUL SKEW ON THE X QUADRANT LOOP
  # cts.tcl puts one delay buffer in front of the leaf that clocks X tile 7.
  # Flat timing of Top 05 read the loop from X tile 0 through the
  # accumulator to X tile 7's offset register at -28.2 ps at SS, with X tile
  # 7's inputs at 39 ps of hold at FF and its outputs at 283 ps of setup at
  # SS. The chain in front of that leaf is brought to three delay buffers.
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
  reread_extraction

  # CLOCK PIN SLEW
  # Sign-off holds register clock pins to 60 ps of slew at TT. Top 05 left
  # seven reset copies in the channels over it (worst 100.5 ps, 112.7 ps at
  # SS), at the far end of long leaf wires; the latest of them also set the
  # clock insertion. The register clock pins over 60 ps at SS, where slews
  # are larger, get a buffer of the pads' type on their leaf net, midway
  # between the leaf buffer and the pins, one for each cluster of pins
  # within 20 um. In Top 07 the divider's clock pin was one of them, 58 um
  # from its tap on the X tiles' subtree root net (cts.tcl now puts a tap
  # buffer beside it): should it be one again, its buffer takes the mux's clk
  # input side of the tap as well, so that both inputs of the mux move alike.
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
  # The tap's pins on the mux side: the mux's clk input, or the first delay
  # buffer in front of it.
  proc mux_side_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [[$iterm getInst] getName]
      if {$name eq "u_reg_clock_mux.u_mux" || [string match clkbuf_pad_shift_* $name]} {
        lappend pins $iterm
      }
    }
    return $pins
  }
  set slew_pins [clock_slew_pins 60]
  set index 0
  unset_dont_touch [get_nets clknet_*]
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
      if {[lsearch -exact $iterms $divider_pin] >= 0} {
        lappend iterms {*}[mux_side_pins $net]
      }
      set buffer_name clkbuf_slew_eco_1_$index
      set midway [list [expr {round(($driver_x + $x) / 2)}] [expr {round(($driver_y + $y) / 2)}]]
      foreach new [balance_pad_pins $iterms $pad_master $buffer_name $midway] {
        lappend balance_nets [$new getName]
      }
      puts "ECO: $buffer_name on $name drives [join [lmap iterm $iterms {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] {, }]"
      incr index
    }
  }
  set_dont_touch [get_nets clknet_*]
  puts "ECO: [dict size $slew_pins] clock nets with register pins over 60 ps of slew at SS"
  reread_extraction

  # PORT REGISTERS
  # The plan aims the registers on port paths (the first registers behind the
  # stream inputs and reg_phase, and those that drive s_axis_tready and the
  # samples) at 25 ps around their mean; sign-off allows 50 ps. On Top 07's
  # routed top one of them, dac_valid_reg, sat 29.6 ps behind that mean at
  # SS at the end of its leaf. A port register more than 20 ps from the mean
  # moves to the leaf net of its group, within 30 um, whose registers' mean
  # arrival lies nearest the port registers' mean, where that is at least
  # 5 ps nearer than its own leaf's.
  set port_times [lmap iterm $port_clocks {pin_arrival $iterm}]
  set port_mean [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
  set leaf_nets {}
  foreach net [$block getNets] {
    if {[regexp {^clknet_(west|east|channel)_[01]*$} [$net getName]]} {
      lappend leaf_nets $net
    }
  }
  set reach [expr {30 * [$block getDbUnitsPerMicron]}]
  set moved_ports 0
  unset_dont_touch [get_nets clknet_*]
  foreach iterm $port_clocks time $port_times {
    if {abs($time - $port_mean) <= 20.0} continue
    set own [$iterm getNet]
    set own_mean [leaf_mean $own]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_gap [expr {abs($own_mean - $port_mean) - 5.0}]
    foreach net $leaf_nets {
      if {$net eq $own} continue
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver $pin
        }
      }
      if {$driver eq ""} continue
      lassign [$driver getAvgXY] found driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} continue
      set mean [leaf_mean $net]
      if {$mean eq ""} continue
      if {abs($mean - $port_mean) < $best_gap} {
        set best $net
        set best_gap [expr {abs($mean - $port_mean)}]
      }
    }
    set name [[$iterm getInst] getName]
    if {$best eq ""} {
      puts [format "ECO: port register %s at %.1f ps, %.1f ps from the mean, has no nearer leaf within 30 um" \
        $name $time [expr {$time - $port_mean}]]
      continue
    }
    puts [format "ECO: port register %s at %.1f ps moves from %s (registers' mean %.1f ps) to %s (%.1f ps)" \
      $name $time [$own getName] $own_mean [$best getName] [leaf_mean $best]]
    $iterm disconnect
    $iterm connect $best
    lappend balance_nets [$own getName] [$best getName]
    incr moved_ports
  }
  set_dont_touch [get_nets clknet_*]
  puts [format "ECO: port registers' mean %.1f ps at SS, %d of %d more than 20 ps from it, %d moved" \
    $port_mean [llength [lmap time $port_times {expr {abs($time - $port_mean) > 20.0 ? 1 : [continue]}}]] \
    [llength $port_clocks] $moved_ports]
  if {$moved_ports} {
    reread_extraction
  }
} else {
  # SHIFT MODE'S REGISTER CLOCK
  # In shift mode the mux passes clk without the divider's clock gate, which
  # puts the register clock's flops ahead of the core in shift mode (hold
  # -70.0 ps at FF shift in Top 05, behind a divider register).
  # The mux's clk input alone takes the delay buffers that bring it level
  # with the divided clock at the mux at FF, where hold is judged.
  set lag_fast [expr {[balance_arrival $mux_divided fast] - [balance_arrival $mux_clock fast]}]
  set pad_fast [pad_delay_at fast]
  set shift_pads [expr {max(0, int(round($lag_fast / $pad_fast)))}]
  puts [format "ECO: the mux's clk input lags the divided clock by %.1f ps at FF, %d delay buffers of %.1f ps" \
    $lag_fast $shift_pads $pad_fast]
  unset_dont_touch [get_nets clknet_*]
  for {set index 0} {$index < $shift_pads} {incr index} {
    set mux_pin [[$block findInst u_reg_clock_mux.u_mux] findITerm A1]
    foreach net [balance_pad_pins [list $mux_pin] $pad_master clkbuf_pad_shift_eco_$index] {
      lappend balance_nets [$net getName]
    }
  }
  set_dont_touch [get_nets clknet_*]
  reread_extraction
  puts [format "ECO: at FF the mux's clk input %.1f ps, the divided clock %.1f ps" \
    [balance_arrival $mux_clock fast] [balance_arrival $mux_divided fast]]
}

# HOLD BETWEEN CLK AND THE REGISTER CLOCK
# Only the crossings are repaired here; paths within either clock, and those
# from scan_en and scan_mode, are left to eco.tcl.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_ports {scan_en scan_mode}]
puts "ECO: hold between clk and the register clock at $corner, before [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_$primary_tag]
repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -verbose
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_$primary_tag]
puts "ECO: hold between clk and the register clock at $corner, after [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"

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

# NETS TO ROUTE
# Every net of a new cell, of a cell that moved or changed, and of the clock
# edits, with those of the session before.
set nets [dict create]
foreach name $listed {
  dict set nets $name 1
}
foreach name $balance_nets {
  dict set nets $name 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $existing $name]} {
    lassign [dict get $existing $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] 1
  }
}
set handle [open $top_dir/${output}_nets.txt w]
puts $handle [join [lsort [dict keys $nets]] \n]
close $handle
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $existing]}] cells added at $corner, [dict size $nets] nets to route"
write_db $top_dir/$output.odb
