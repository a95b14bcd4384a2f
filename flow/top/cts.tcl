source [file join [file dirname [info script]] setup.tcl]
set sdc $repo_dir/constraints/txm_func.sdc

# The tree is built and judged with the slow corner alone. With both corners
# loaded, the register clock's latency mixed them, which showed a 95 ps setup
# miss that a session of either corner alone does not have.
suppress_message STA 1111
open_top_stage $top_dir/3_3_detail_place.odb {slow}
read_constraints $sdc
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal M2-M7 -clock M2-M7

# CLOCK WIRES
# Trunks cross the tiles on M6 and M7 and the branches run on M4 and M5, all
# well under the platform's clock estimate of 51 ohm/um.
set_wire_rc -clock -layers {M5 M6}
estimate_parasitics -placement

# TREE CELLS
set branch_buffer [$db findMaster BUFx16f_ASAP7_75t_$primary_tag]
set leaf_buffer [$db findMaster BUFx12f_ASAP7_75t_$primary_tag]
set leaf_sizes {west 24 east 50 channel 8}

proc buffer_at {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  join_fence $inst
  return $inst
}

# The floorplan's fences are exclusive, so a tree buffer placed inside one
# joins its group, or the legalizer could not keep it there.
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

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

proc input_iterm {inst} {
  return [$inst findITerm A]
}

# Moves a buffer's input from its own net, which is dropped, to another net.
proc drive_from {inst net} {
  set input [input_iterm $inst]
  set old [$input getNet]
  $input disconnect
  if {$old ne "NULL" && [$old getITermCount] == 0 && [$old getBTermCount] == 0} {
    odb::dbNet_destroy $old
  }
  $input connect $net
}

# BALANCED TREE
# Sinks are split at the median of the longer side of their bounding box until
# a group holds leaf_size or fewer, so that every leaf lies at the same depth.
# A leaf buffer sits at its sinks' centroid, and each branch buffer midway
# between its two children, so that both wires below it are equally long.
proc build_tree {name sinks} {
  global branch_buffer leaf_buffer leaf_size block
  set points {}
  foreach iterm $sinks {
    lappend points [concat [iterm_location $iterm] [list $iterm]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set probe [odb::dbNet_create $block clkin_$name]
  if {[llength $sinks] <= $leaf_size} {
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set inst [buffer_at clkbuf_$name $leaf_buffer $x $y $probe]
    foreach iterm $sinks {
      $iterm connect [output_net $inst]
    }
    return $inst
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  set children {}
  foreach part [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]] suffix {0 1} {
    lappend children [build_tree ${name}$suffix [lmap point $part {lindex $point 2}]]
  }
  set locations [lmap child $children {iterm_location [input_iterm $child]}]
  set x [expr {([lindex $locations 0 0] + [lindex $locations 1 0]) / 2}]
  set y [expr {([lindex $locations 0 1] + [lindex $locations 1 1]) / 2}]
  set inst [buffer_at clkbuf_$name $branch_buffer $x $y $probe]
  foreach child $children {
    drive_from $child [output_net $inst]
  }
  return $inst
}

# SINKS
# The core registers split into the west group (logic strip), the east group
# (output strip) and the channel group (the channels between the tiles).
# The SRAMs join a leaf of the west tree afterwards, and the register clock's
# gate and the clock mux an earlier net, so neither takes part in the split.
set clk_net [$block findNet clk]
set divider [register_clock_gate]
set divider_iterm [[sta::sta_to_db_inst $divider] findITerm CLK]
set mux_iterm [[$block findInst u_reg_clock_mux.u_mux] findITerm A1]
set early_clocks [list $divider_iterm $mux_iterm]
set west_edge [[sta::sta_to_db_inst [lindex [tiles x] 0]] getBBox]
set east_edge [[sta::sta_to_db_inst [lindex [tiles y] 0]] getBBox]
set groups [dict create west {} east {} channel {} x_tiles {} y_tiles {} srams {}]
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {$iterm in $early_clocks} continue
  if {[$master getName] eq $sram_name} {
    dict lappend groups srams $iterm
  } elseif {[$master getName] eq $tile_name} {
    dict lappend groups [expr {[string match gen_x* [$inst getName]] ? "x_tiles" : "y_tiles"}] $iterm
  } else {
    lassign [iterm_location $iterm] x y
    if {$x < [$west_edge xMin]} {
      dict lappend groups west $iterm
    } elseif {$x > [$east_edge xMax]} {
      dict lappend groups east $iterm
    } else {
      dict lappend groups channel $iterm
    }
  }
}
foreach iterm [$clk_net getITerms] {
  $iterm disconnect
}
dict for {group sinks} $groups {
  puts "Clock: [llength $sinks] sinks in the $group group"
}

# SUBTREES
# One tree for each register group and each tile column. A tile pin gets a
# leaf buffer of its own, so that every tile sees the same load and wire.
# Leaves are smaller where the registers lie further apart: the logic strip
# is spread over the SRAMs' full height and the channel registers scatter.
set roots [dict create]
dict for {group leaf_size} $leaf_sizes {
  dict set roots $group [build_tree ${group}_ [dict get $groups $group]]
}
set leaf_size 1
foreach group {x_tiles y_tiles} {
  dict set roots $group [build_tree ${group}_ [dict get $groups $group]]
}

# USEFUL SKEW
# The quadrant loop's worst path runs from tile 0 through the accumulator at
# mid-height to tile 7's offset register, across both ends of the column,
# and had 15 ps left after the first tree. Tile 7 of each column takes its
# clock later than the other tiles by delay buffers of about 15 ps at SS. The
# Y column takes two, because flat timing of Top 04, with the nets across the
# tile edges annotated, read its loop to tile 7 at -20.7 ps with one.
foreach {column count} {x 1 y 2} {
  set iterm [[sta::sta_to_db_inst [lindex [tiles $column] 7]] findITerm clk]
  for {set index 0} {$index < $count} {incr index} {
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set leaf [$driver getInst]
      }
    }
    set input [input_iterm $leaf]
    set net [$input getNet]
    lassign [iterm_location $input] x y
    $input disconnect
    set skew [buffer_at clkbuf_skew_${column}_$index $leaf_buffer $x $y $net]
    $input connect [output_net $skew]
  }
}

# NEAREST LEAF
# The median splits leave some registers at the ends of the logic strip and
# in the channels 20 um or more from their leaf. Each register of those groups
# moves to the nearest leaf of its group where that is at least 5 um closer.
proc leaf_distance {leaf x y} {
  lassign [iterm_location [input_iterm $leaf]] leaf_x leaf_y
  return [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
}
set moved 0
foreach group {west channel} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_${group}_* [$inst getName]] && [$inst getMaster] eq $leaf_buffer} {
      lappend leaves $inst
    }
  }
  foreach iterm [dict get $groups $group] {
    lassign [iterm_location $iterm] x y
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set current [$driver getInst]
      }
    }
    set best $current
    set best_distance [leaf_distance $current $x $y]
    foreach leaf $leaves {
      set distance [leaf_distance $leaf $x $y]
      if {$distance < $best_distance - [to_dbu 5.0]} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best ne $current} {
      $iterm disconnect
      $iterm connect [output_net $best]
      incr moved
    }
  }
}
puts "Clock: $moved registers moved to a nearer leaf"

# ROOT AND TRUNK
# The root buffer stands beside the clock pin in the gap between the SRAM
# pairs. One repeater in the column channel at mid-height feeds the east
# column's tiles and the output strip.
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root [buffer_at clkbuf_root $branch_buffer [to_dbu 4.0] $pin_y $clk_net]
set middle_y [lindex [iterm_location [input_iterm [dict get $roots east]]] 1]
set x_tile_box [[sta::sta_to_db_inst [lindex [tiles x] 0]] getBBox]
set y_tile_box [[sta::sta_to_db_inst [lindex [tiles y] 0]] getBBox]
set channel_x [expr {([$x_tile_box xMax] + [$y_tile_box xMin]) / 2}]
set trunk [buffer_at clkbuf_trunk $branch_buffer $channel_x $middle_y [output_net $root]]
foreach group {west x_tiles} {
  drive_from [dict get $roots $group] [output_net $root]
}
foreach group {east channel y_tiles} {
  drive_from [dict get $roots $group] [output_net $trunk]
}

# LEGALIZATION OF THE TREE
# Branch buffers of the channel tree that fall on a tile move to the nearest
# channel, up to about half a tile pitch away.
set tree_displacement {100 60}
detailed_placement -max_displacement $tree_displacement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ARRIVALS
# Read at the slow corner, midway between early and late.
proc arrival_at {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times clk]} {
    error "$pin has no arrival of clk"
  }
  return [expr {[lindex [dict get $times clk] 1] * 1e12}]
}

# Register groups are read from one pass over every register's latency, and
# tile groups at their clock pins with the tile's insertion added.
proc group_arrivals {} {
  global groups
  set group_of {}
  foreach group {west east channel} {
    foreach iterm [dict get $groups $group] {
      dict set group_of $iterm $group
    }
  }
  set sums [dict create west 0.0 east 0.0 channel 0.0]
  set counts [dict create west 0 east 0 channel 0]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![dict exists $group_of $iterm]} continue
    set group [dict get $group_of $iterm]
    dict set sums $group [expr {[dict get $sums $group] + [lindex $corners 1] * 1e12}]
    dict incr counts $group
  }
  set arrivals {}
  foreach group {west east channel} {
    if {[dict get $counts $group] != [llength [dict get $groups $group]]} {
      error "[dict get $counts $group] of [llength [dict get $groups $group]] $group registers have a clk arrival"
    }
    dict set arrivals $group [expr {[dict get $sums $group] / [dict get $counts $group]}]
  }
  foreach group {x_tiles y_tiles} {
    set total 0.0
    foreach iterm [dict get $groups $group] {
      set pin [$iterm getName]
      set total [expr {$total + [arrival_at $pin] + [tile_pin_insertion $pin]}]
    }
    dict set arrivals $group [expr {$total / [llength [dict get $groups $group]]}]
  }
  return $arrivals
}

# BALANCE
# Groups that land early get delay buffers in front of their subtrees, as
# many as their lag holds at pad_delay each, so that every group ends within
# three quarters of a buffer of the latest. A second round takes up what the
# first misjudged. Tile groups count the tile's own insertion.
set pad_delay 15.5
set pads 0
for {set round 0} {$round < 4} {incr round} {
  set arrivals [group_arrivals]
  puts "Clock: [join [lmap {group arrival} $arrivals {format "%s %.1f" $group $arrival}] {, }]"
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set added 0
  dict for {group arrival} $arrivals {
    set count [expr {int(($latest - $arrival) / $pad_delay + 0.25)}]
    for {set index 0} {$index < $count} {incr index} {
      set child [dict get $roots $group]
      set input [input_iterm $child]
      set net [$input getNet]
      lassign [iterm_location $input] x y
      $input disconnect
      set pad [buffer_at clkbuf_pad_${group}_$pads $leaf_buffer $x $y $net]
      $input connect [output_net $pad]
      dict set roots $group $pad
      incr pads
      incr added
    }
  }
  if {!$added} break
  detailed_placement -max_displacement $tree_displacement
  estimate_parasitics -placement
}
set spread [expr {$latest - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
if {$spread > $pad_delay} {
  error "the clock groups stay $spread ps apart after $pads delay buffers"
}
set core_mean [mean_clock_arrival clk]
puts [format "Clock: %d delay buffers, core mean arrival %.1f ps at the slow corner" $pads $core_mean]

# SRAM CLOCKS
# Each SRAM takes the west leaf net nearest its clock pin.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_west_* [$inst getName]] && [$inst getMaster] eq $leaf_buffer} {
    lappend leaves $inst
  }
}
foreach iterm [dict get $groups srams] {
  lassign [iterm_location $iterm] x y
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $leaf $distance]
    }
  }
  lassign $best leaf distance
  $iterm connect [output_net $leaf]
  puts [format "Clock: %s on %s, %.1f um away" [[$iterm getInst] getName] [[output_net $leaf] getName] \
    [to_microns $distance]]
}

# REGISTER CLOCK TREE
# Built by the tree builder below the clock mux and the register file's
# clock gates, the only nets it is given. The names go as one string, since
# the list form escapes their brackets twice.
set register_nets [list reg_clk]
foreach net [$block getNets] {
  if {[string match "*gated_clk" [$net getName]]} {
    lappend register_nets [$net getName]
  }
}
foreach iterm $early_clocks {
  $iterm connect [output_net $root]
}
clock_tree_synthesis -buf_list [$leaf_buffer getName] -sink_clustering_enable -repair_clock_nets \
  -clk_nets [join $register_nets " "]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REGISTER CLOCK TAP
# The register clock registers trail the divider's clock gate by the gate,
# the mux and their own tree. The gate and the mux hang on a tap
# buffer of their own between the divider and the mux, and the buffer's input
# takes the net of the tree within 60 um of the divider that, through the
# buffer and its wire, brings those registers nearest to the core mean.
# In Top 07 the divider and the mux hung on the X tiles' subtree root net
# itself, 58 um away: the ECO's slew buffer for the divider changed that
# trunk's pins, so the ECO routed the whole trunk again and X tiles 0 to 3
# came 34 ps late. With the tap buffer, ECO edits for the register clock
# change only the tap buffer's own short net.
set divider_arrival [arrival_at [get_full_name $divider]/CLK]
set register_lag [expr {[mean_clock_arrival reg_clk] - $divider_arrival}]
set target [expr {$core_mean - $register_lag}]
lassign [iterm_location $divider_iterm] divider_x divider_y
lassign [iterm_location $mux_iterm] mux_x mux_y
# Candidates: the clk nets within 60 um whose driver's arrival lies up to
# 60 ps ahead of the divider's wanted arrival. The tap buffer tries each, with
# its wire, and keeps the one that brings the divider nearest to it.
set candidates {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  lassign [iterm_location [$inst findITerm Y]] x y
  set distance [to_microns [expr {abs($divider_x - $x) + abs($divider_y - $y)}]]
  if {$distance > 60} continue
  # Buffers of the register clock tree carry no arrival of clk.
  if {[catch {arrival_at [$inst getName]/Y} arrival]} continue
  if {$arrival > $target || $arrival < $target - 60} continue
  lappend candidates [list [output_net $inst] $arrival $distance]
}
if {![llength $candidates]} {
  error "no clock net within 60 um of the divider arrives between [expr {$target - 60}] and $target ps"
}
set tap [buffer_at clkbuf_reg_tap $leaf_buffer [expr {($divider_x + $mux_x) / 2}] \
  [expr {($divider_y + $mux_y) / 2}] [lindex $candidates 0 0]]
foreach iterm $early_clocks {
  $iterm disconnect
  $iterm connect [output_net $tap]
}
set best {}
foreach candidate $candidates {
  lassign $candidate net arrival distance
  [input_iterm $tap] disconnect
  [input_iterm $tap] connect $net
  estimate_parasitics -placement
  set reached [arrival_at [get_full_name $divider]/CLK]
  puts [format "Clock: tap buffer on %s (%.1f ps, %.1f um away) brings the divider to %.1f ps" \
    [$net getName] $arrival $distance $reached]
  if {![llength $best] || abs($reached - $target) < abs([lindex $best 1] - $target)} {
    set best [list $net $reached]
  }
}
lassign $best net reached
[input_iterm $tap] disconnect
[input_iterm $tap] connect $net
estimate_parasitics -placement
puts [format "Clock: register clock lags the divider by %.1f ps, divider wanted at %.1f ps, tap buffer on %s brings it to %.1f ps" \
  $register_lag $target [$net getName] [arrival_at [get_full_name $divider]/CLK]]
puts [format "Clock: register clock mean %.1f ps against the core mean %.1f ps" \
  [mean_clock_arrival reg_clk] $core_mean]

# LEGALIZATION
detailed_placement
estimate_parasitics -placement

# BUDGETS AFTER THE TREE
# The port delays count from the registers' mean clock arrival, which exists
# only now, so the SDC is read again with the tree marked as built.
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement
foreach clock {clk reg_clk} {
  puts [format "Clock: %s mean arrival at the slow corner %.1f ps" $clock [mean_clock_arrival $clock]]
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
check_placement -verbose
write_db $top_dir/4_1_tree.odb
