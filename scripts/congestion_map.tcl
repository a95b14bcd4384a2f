source [file join [file dirname [info script]] .. flow common.tcl]

# Draws the global route's demand over capacity, per gcell, as a PNG. The
# global route is the route stage's first one, repeated on the stage's input
# with the same commands, so its final congestion table must equal the one in
# the stage's log.

set level $::env(LEVEL)
set png $::env(PNG)
suppress_message STA 1111
if {$level eq "tile"} {
  open_stage $::env(DB) {slow fast}
  set ::clock_tree_built 1
  read_constraints [file join [file dirname [info script]] .. constraints txm_tile_func.sdc]
  set layers {M2 M3 M4 M5}
  set adjustment 0.25
  set_routing_layers -signal M2-M5 -clock M4-M5
  set_global_routing_layer_adjustment M2-M5 $adjustment
  global_route -verbose
} elseif {$level eq "top"} {
  source [file join [file dirname [info script]] .. flow top setup.tcl]
  open_top_stage $::env(DB) {slow}
  set ::clock_tree_built 1
  read_constraints $repo_dir/constraints/txm_func.sdc
  set_propagated_clock [all_clocks]
  set layers {M2 M3 M4 M5 M6 M7}
  set adjustment 0.25
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 $adjustment
  set_dont_touch [get_nets clknet_*]
  global_route -resistance_aware -critical_nets_percentage 20 -verbose
} else {
  error "LEVEL must be tile or top"
}

# DEMAND
# Each global route segment along a layer takes one track on every gcell edge
# that it crosses. An edge is kept under the gcell to its west or south.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set columns [llength $xs]
set rows [llength $ys]
set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
set segments [file rootname $png].segments
grt::write_segments $segments

set handle [open $segments]
while {[gets $handle line] >= 0} {
  if {[llength $line] != 6} continue
  lassign $line x0 y0 layer x1 y1 layer1
  if {$layer ne $layer1 || $layer ni $layers} continue
  set c0 [expr {min($x0, $x1) / $step_x}]
  set c1 [expr {max($x0, $x1) / $step_x}]
  set r0 [expr {min($y0, $y1) / $step_y}]
  set r1 [expr {max($y0, $y1) / $step_y}]
  if {$c0 < $c1} {
    for {set c $c0} {$c < $c1} {incr c} {
      lappend edges($layer,$c,$r0) 1
    }
  } else {
    for {set r $r0} {$r < $r1} {incr r} {
      lappend edges($layer,$c0,$r) 1
    }
  }
}
close $handle
file delete $segments

# CAPACITY
# The tracks that cross a gcell, less the adjustment. Supply shapes, pins and
# blockages are not taken off, and the router weighs each edge on its own, so
# a gcell can read over 100% here where the router has no overflow. The
# demand totals equal the route's own (printed for each layer).
proc tracks_in {coordinates low high} {
  set count 0
  foreach coordinate $coordinates {
    if {$coordinate >= $low && $coordinate < $high} {
      incr count
    }
  }
  return $count
}
foreach layer $layers {
  set tech_layer [$tech findLayer $layer]
  set track_grid [$block findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set tracks [$track_grid getGridY]
    set step $step_y
  } else {
    set tracks [$track_grid getGridX]
    set step $step_x
  }
  set capacity($layer) [expr {(1.0 - $adjustment) * [tracks_in $tracks [lindex $tracks 0] [expr {[lindex $tracks 0] + 100 * $step}]] / 100.0}]
}

foreach layer $layers {
  set total 0
  foreach key [array names edges $layer,*] {
    incr total [llength $edges($key)]
  }
  puts [format "Congestion map: %s demand %d, capacity %.0f over %d gcells" $layer $total \
    [expr {$capacity($layer) * $columns * $rows}] [expr {$columns * $rows}]]
}

# IMAGE
# A block of pixels per gcell shows its fullest layer: white at 0%, yellow at
# 50%, red at 100% and black beyond.
set scale [expr {max(1, int(600 / max($columns, $rows)))}]
set fullest 0.0
set over 0
set image ""
for {set r [expr {$rows - 1}]} {$r >= 0} {incr r -1} {
  set line [binary format c 0]
  for {set c 0} {$c < $columns} {incr c} {
    set usage 0.0
    foreach layer $layers {
      if {[info exists edges($layer,$c,$r)]} {
        set usage [expr {max($usage, [llength $edges($layer,$c,$r)] / $capacity($layer))}]
      }
    }
    set fullest [expr {max($fullest, $usage)}]
    if {$usage > 1.0} {
      incr over
      set rgb {0 0 0}
    } elseif {$usage > 0.5} {
      set rgb [list 255 [expr {int(255 * (1.0 - $usage) / 0.5)}] 0]
    } else {
      set rgb [list 255 255 [expr {int(255 * (0.5 - $usage) / 0.5)}]]
    }
    set pixel [binary format c3 $rgb]
    append line [string repeat $pixel $scale]
  }
  append image [string repeat $line $scale]
}

proc png_chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set header [binary format IIccccc [expr {$columns * $scale}] [expr {$rows * $scale}] 8 2 0 0 0]
set handle [open $png wb]
puts -nonewline $handle "\x89PNG\r\n\x1a\n"
puts -nonewline $handle [png_chunk IHDR $header]
puts -nonewline $handle [png_chunk IDAT [zlib compress $image 9]]
puts -nonewline $handle [png_chunk IEND ""]
close $handle
puts [format "Congestion map: %d x %d gcells, fullest layer in a gcell %.0f%%, %d gcells over capacity, %s" \
  $columns $rows [expr {100 * $fullest}] $over $png]
