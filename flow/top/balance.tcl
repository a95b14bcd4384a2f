# CLOCK GROUPS
# The groups of the tree that cts.tcl built are found again by name: the
# register groups from their leaf nets, the tile groups from the tiles' clock
# pins. Each group hangs below the root or the trunk by a chain of delay
# buffers (clkbuf_pad_GROUP_N) in front of its subtree (clkbuf_GROUP_).
set balance_groups {west east channel x_tiles y_tiles}

proc balance_sinks {} {
  global tile_name
  set block [ord::get_db_block]
  set sinks [dict create west {} east {} channel {} x_tiles {} y_tiles {}]
  foreach net [$block getNets] {
    if {![regexp {^clknet_(west|east|channel)_} [$net getName] -> group]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![$master isSequential]} continue
      dict lappend sinks $group $iterm
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_name} continue
    set group [expr {[string match gen_x* [$inst getName]] ? "x_tiles" : "y_tiles"}]
    dict lappend sinks $group [$inst findITerm clk]
  }
  dict for {group iterms} $sinks {
    if {![llength $iterms]} {
      error "the $group clock group has no sinks"
    }
  }
  return $sinks
}

# The chain from the root or trunk net down to the subtree's own root.
proc balance_chain {group} {
  set block [ord::get_db_block]
  set inst [$block findInst clkbuf_${group}_]
  if {$inst eq "NULL"} {
    error "clkbuf_${group}_ is missing"
  }
  set chain [list $inst]
  while 1 {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_pad_${group}_* [$driver getName]]} break
    set inst $driver
    set chain [linsert $chain 0 $inst]
  }
  return $chain
}

proc balance_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times clk]} {
    error "$pin has no arrival of clk"
  }
  # A session of one corner names it default.
  set corners [dict get $times clk]
  if {[dict size $corners] == 1} {
    return [expr {[lindex $corners 1] * 1e12}]
  }
  if {![dict exists $corners $corner]} {
    error "$pin has no arrival of clk at the $corner corner"
  }
  return [expr {[dict get $corners $corner] * 1e12}]
}

# Mean arrival of each group at one corner, midway between early and
# late, with the tile's own insertion (its view's, at the pin's slew) added
# to each tile clock pin.
proc balance_arrivals {sinks corner} {
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {group iterms} $sinks {
    set total 0.0
    foreach iterm $iterms {
      set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set total [expr {$total + [balance_arrival $pin $corner]}]
      if {[string match *_tiles $group]} {
        set total [expr {$total + [tile_pin_insertion $pin]}]
      }
    }
    set mean [expr {$total / [llength $iterms]}]
    dict set arrivals $group $mean
  }
  return $arrivals
}

# Edits are made at the subtree's end of a chain, where the delay buffers
# stand together, so that only short nets lose their extraction and the
# trunk keeps its own. The last delay buffer goes, and its input net takes
# over its loads. Returns the nets whose pins changed.
proc balance_remove_pad {group} {
  set chain [balance_chain $group]
  if {[llength $chain] < 2} {
    error "the $group clock group has no delay buffer left"
  }
  set pad [lindex $chain end-1]
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $pad} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $pad
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  return [list $input]
}

# A new delay buffer goes in front of the subtree's root, beside it.
proc balance_add_pad {group master name} {
  set block [ord::get_db_block]
  set root [lindex [balance_chain $group] end]
  set input [$root findITerm A]
  set net [$input getNet]
  lassign [$input getAvgXY] found x y
  if {!$found} {
    lassign [$root getLocation] x y
  }
  set pad [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
  $output setSigType CLOCK
  $input disconnect
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $output
  $input connect $output
  $pad setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $pad setPlacementStatus PLACED
  join_fence $pad
  return [list $net $output]
}

proc join_fence {inst} {
  lassign [$inst getLocation] x y
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        return
      }
    }
  }
}

# The latest group that has no delay buffer to give up sets the target, and
# every other group gives up or gains buffers of about pad_delay each until it
# lies within half a buffer of it.
proc balance_moves {arrivals pad_delay} {
  set target -1e9
  dict for {group arrival} $arrivals {
    set pads [expr {[llength [balance_chain $group]] - 1}]
    set target [expr {max($target, $arrival - $pads * $pad_delay)}]
  }
  set moves {}
  dict for {group arrival} $arrivals {
    dict set moves $group [expr {int(round(($target - $arrival) / $pad_delay))}]
  }
  return [list $target $moves]
}

# REGISTER CLOCK
# The divider's clock gate and the clock mux's clk input hang on one tap net,
# the output of cts.tcl's tap buffer, whose input net it chose so that the
# register clock's flops land at the core registers' mean through the
# divider. The groups' delay buffers leave the
# tap behind, and in shift mode the mux passes clk without the divider's
# clock gate, which put the register clock's flops ahead of the core in
# shift mode (by about 50 ps at FF in Top 05, behind a divider register's
# clock-to-output and inverter). Both are mended with
# delay buffers in front of pins at the pins' end of the tap net: the
# divider and the mux's clk input together (clkbuf_pad_regs_N), then the
# mux's clk input alone (clkbuf_pad_shift_N).
# The buffer stands at the first pin, or at location {x y} in database units.
proc balance_pad_pins {iterms master name {location {}}} {
  set block [ord::get_db_block]
  set first [lindex $iterms 0]
  set net [$first getNet]
  foreach iterm $iterms {
    if {[$iterm getNet] ne $net} {
      error "the pins in front of $name are on different nets"
    }
  }
  if {[llength $location]} {
    lassign $location x y
  } else {
    lassign [$first getAvgXY] found x y
    if {!$found} {
      lassign [[$first getInst] getLocation] x y
    }
  }
  set pad [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
  $output setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
  }
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm connect $output
  }
  $pad setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $pad setPlacementStatus PLACED
  join_fence $pad
  return [list $net $output]
}

# The register clock's pins at the tap: the divider's clock gate's clock pin
# and the mux's clk input (A1), as cts.tcl finds them.
proc register_clock_pins {} {
  set block [ord::get_db_block]
  set mux [$block findInst u_reg_clock_mux.u_mux]
  if {$mux eq "NULL"} {
    error "u_reg_clock_mux.u_mux is missing"
  }
  set divider [register_clock_gate]
  return [list [[sta::sta_to_db_inst $divider] findITerm CLK] [$mux findITerm A1]]
}

# PORT REGISTERS
# The first registers behind the stream inputs and reg_phase, and those that
# drive s_axis_tready and the samples, as the clock report finds them: their
# clock pins.
proc port_register_clocks {} {
  set cells {}
  foreach pin [concat \
    [get_fanout -from [get_ports {s_axis_tdata* s_axis_tvalid reg_phase}] -endpoints_only -flat] \
    [get_fanin -to [get_ports {s_axis_tready dac_data* dac_valid}] -startpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    dict set cells [$inst getName] $inst
  }
  set clocks {}
  dict for {name inst} $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked] || [[$iterm getMTerm] getName] eq "CLK"} {
        lappend clocks $iterm
      }
    }
  }
  if {![llength $clocks]} {
    error "no port registers found"
  }
  return $clocks
}
proc pin_arrival {iterm {corner slow}} {
  return [balance_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $corner]
}
proc leaf_mean {net} {
  set total 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set total [expr {$total + [pin_arrival $iterm]}]
    incr count
  }
  return [expr {$count ? $total / $count : ""}]
}
# Mean arrival of the port registers in each of the two strips' groups, the
# group read from the leaf net's name.
proc port_strip_means {port_clocks {corner slow}} {
  set sums [dict create west 0.0 east 0.0]
  set counts [dict create west 0 east 0]
  foreach iterm $port_clocks {
    if {![regexp {^clknet_(west|east)_} [[$iterm getNet] getName] -> group]} continue
    dict set sums $group [expr {[dict get $sums $group] + [pin_arrival $iterm $corner]}]
    dict incr counts $group
  }
  set means {}
  foreach group {west east} {
    if {![dict get $counts $group]} {
      error "no port register on a $group leaf"
    }
    dict set means $group [expr {[dict get $sums $group] / [dict get $counts $group]}]
  }
  return $means
}

# The delay of one of the groups' delay buffers at a corner, read along the
# west group's chain.
proc pad_delay_at {corner} {
  set chain [balance_chain west]
  if {[llength $chain] < 2} {
    error "the west chain has no delay buffer to read its delay"
  }
  return [expr {([balance_arrival [[lindex $chain end] getName]/A $corner] \
    - [balance_arrival [[lindex $chain 0] getName]/A $corner]) / ([llength $chain] - 1)}]
}
