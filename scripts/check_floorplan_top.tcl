if {[[ord::get_db] getChip] eq "NULL"} {
  source [file join [file dirname [info script]] .. flow common.tcl]
  read_db $::env(TOP_DB)
}
if {![info exists check_cells]} {
  set check_cells 1
}
if {![info exists check_rails]} {
  set check_rails 1
}

set block [ord::get_db_block]
set faults {}
set notes {}

proc fault {text} {
  lappend ::faults $text
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# OUTLINE
# About twice as tall as wide is taken as 1.9 to 2.1.
set ratio [expr {$die_height / $die_width}]
lappend notes [format "die %.2f x %.2f um, height %.2f times the width" $die_width $die_height $ratio]
if {$ratio < 1.9 || $ratio > 2.1} {
  fault [format "outline is %.2f times as tall as wide, not about twice" $ratio]
}

# MACROS
# Every macro is placed and fixed, inside the die, on the manufacturing grid
# and clear of every other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set srams {}
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend macros $inst
  switch [$master getName] {
    fakeram7_256x256 { lappend srams $inst }
    txm_tile { lappend tiles $inst }
    default { fault "unexpected macro [$inst getName] ([$master getName])" }
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fault "[$inst getName] lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fault "[$inst getName] is off the manufacturing grid"
  }
}
foreach first $macros {
  lassign [box_of $first] x0 y0 x1 y1
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    lassign [box_of $second] u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      fault "[$first getName] overlaps [$second getName]"
    }
  }
}

if {[llength $tiles] != 16} {
  fault "[llength $tiles] tiles instead of 16"
}

# SRAMS
# Four SRAMs flush with the west edge, mirrored so that every signal pin is
# on the east side, two below and two above the mid-height gap.
if {[llength $srams] != 4} {
  fault "[llength $srams] SRAMs instead of 4"
}
set below 0
set above 0
set gap_low 0.0
set gap_high $die_height
set sram_east 0.0
foreach sram $srams {
  lassign [box_of $sram] x0 y0 x1 y1
  set sram_east [expr {max($sram_east, $x1)}]
  if {abs($x0) > 0.001} {
    fault [format "%s is %.3f um from the west edge" [$sram getName] $x0]
  }
  set east 0
  set west 0
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin_box [$iterm getBBox]
    if {abs([um [$pin_box xMax]] - $x1) < 0.1} {
      incr east
    } else {
      incr west
    }
  }
  if {$west || !$east} {
    fault "[$sram getName] ([$sram getOrient]) has $west signal pins away from its east side"
  }

  # The pins are M4 stubs 24 nm tall, which the router reaches only when
  # they sit on the M4 tracks (y 0.012 um plus a multiple of 0.048 um).
  set off_track 0
  set units [$block getDbUnitsPerMicron]
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin_box [$iterm getBBox]
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($centre - round(0.012 * $units)) % round(0.048 * $units)} {
      incr off_track
    }
  }
  if {$off_track} {
    fault "[$sram getName] ([$sram getOrient]) has $off_track signal pins off the M4 tracks"
  }
  if {$y1 <= $die_height / 2} {
    incr below
    set gap_low [expr {max($gap_low, $y1)}]
  } elseif {$y0 >= $die_height / 2} {
    incr above
    set gap_high [expr {min($gap_high, $y0)}]
  } else {
    fault "[$sram getName] straddles mid-height"
  }
}
if {$below != 2 || $above != 2} {
  fault "$below SRAMs below and $above above mid-height, not two each"
}
lappend notes [format "SRAM gap %.2f to %.2f um" $gap_low $gap_high]

# TILES
# Two columns of eight in R0, X west of Y, tile 0 at the south, with channels
# of at most 10 um and origins on the strap landing grid.
set max_channel 10.0
set column_x {}
foreach column {x y} {
  set previous ""
  for {set row 0} {$row < 8} {incr row} {
    set tile [$block findInst "gen_$column\\\[$row\\\].u_tile"]
    if {$tile eq "NULL"} {
      fault "gen_$column\[$row\].u_tile is missing"
      continue
    }
    lassign [box_of $tile] x0 y0 x1 y1
    if {[$tile getOrient] ne "R0"} {
      fault "[$tile getName] is [$tile getOrient], not R0"
    }
    foreach value [list $x0 $y0] {
      set steps [expr {$value / $tile_origin_grid}]
      if {abs($steps - round($steps)) > 1e-6} {
        fault [format "%s origin (%.3f, %.3f) is off the %.2f um landing grid" [$tile getName] $x0 $y0 $tile_origin_grid]
        break
      }
    }
    if {$previous ne ""} {
      lassign $previous p0 q0 p1 q1
      set channel [expr {$y0 - $q1}]
      if {abs($x0 - $p0) > 0.001} {
        fault "[$tile getName] is not above the tile below it"
      }
      if {$channel <= 0 || $channel > $max_channel} {
        fault [format "channel below %s is %.2f um" [$tile getName] $channel]
      }
    }
    set previous [list $x0 $y0 $x1 $y1]
    if {$row == 0} {
      dict set column_x $column [list $x0 $x1]
    }
  }
}
if {[dict size $column_x] == 2} {
  lassign [dict get $column_x x] x_west x_east
  lassign [dict get $column_x y] y_west y_east
  set channel [expr {$y_west - $x_east}]
  if {$channel <= 0 || $channel > $max_channel} {
    fault [format "channel between the columns is %.2f um" $channel]
  }
  lappend notes [format "logic strip %.2f um, column channel %.2f um, output strip %.2f um" \
    [expr {$x_west - $sram_east}] $channel [expr {$die_width - $y_east}]]
}

# PINS
# Signal pins lie on M2 to M7 and supply pins on M9. Stream pins are on M6 at
# the west edge over their SRAMs, the other inputs on the west edge in the
# gap, and each row's samples on the east edge within that row's tiles.
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fault "pin $name is not placed"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
      set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne "M9"} {
          fault "supply pin $name has a shape on [$layer getName]"
        }
        continue
      }
      if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > $top_signal} {
        fault "pin $name is on [$layer getName]"
      }
      set west [expr {$x < 0.5}]
      set east [expr {$x > $die_width - 0.5}]
      if {[regexp {^s_axis_tdata\[(\d+)\]$} $name -> bit]} {
        set low [expr {$bit < 248 ? 0 : $gap_high}]
        set high [expr {$bit < 248 ? $gap_low : $die_height}]
        if {!$west || [$layer getName] ne "M6" || $y < $low || $y > $high} {
          fault [format "stream pin %s at (%.2f, %.2f) on %s is not on M6 over its SRAMs" $name $x $y [$layer getName]]
        }
      } elseif {[regexp {^dac_data\[(\d+)\]$} $name -> bit]} {
        set row [expr {($bit % 768) / 96}]
        set tile [$block findInst "gen_y\\\[$row\\\].u_tile"]
        if {$tile ne "NULL"} {
          lassign [box_of $tile] x0 y0 x1 y1
          if {!$east || $y < $y0 || $y > $y1} {
            fault [format "sample pin %s at (%.2f, %.2f) is not on the east edge beside row %d" $name $x $y $row]
          }
        }
      } elseif {[regexp {^(dac_valid|scan_out\[\d+\])$} $name]} {
        if {!$east} {
          fault [format "%s at (%.2f, %.2f) is not on the east edge" $name $x $y]
        }
      } elseif {!$west || $y < $gap_low || $y > $gap_high} {
        if {![string match s_axis_* $name]} {
          fault [format "%s at (%.2f, %.2f) is not on the west edge in the SRAM gap" $name $x $y]
        } elseif {!$west} {
          fault [format "%s at (%.2f, %.2f) is not on the west edge" $name $x $y]
        }
      }
    }
  }
}

# ROUTING LAYERS
set limit [$block getMaxRoutingLayer]
if {$limit > $top_signal} {
  fault "the signal routing limit is layer $limit, above M7"
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
      fault "signal net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}

# CELLS AND FENCES
if {$check_cells} {
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced} {
    fault "$unplaced instances are not placed"
  }
  foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    set outside 0
    set members 0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        incr members
        lassign [box_of $inst] x0 y0 x1 y1
        set inside 0
        foreach box $boxes {
          if {$x0 >= [um [$box xMin]] - 0.001 && $x1 <= [um [$box xMax]] + 0.001
              && $y0 >= [um [$box yMin]] - 0.001 && $y1 <= [um [$box yMax]] + 0.001} {
            set inside 1
          }
        }
        if {!$inside} {
          incr outside
        }
      }
    }
    if {$outside} {
      fault "$outside of $members cells lie outside fence [$region getName]"
    }
    lappend notes "fence [$region getName]: $members cells"
  }

  # Channels keep room for repeaters: at most half of each channel's area
  # holds cells once placement and repair are done.
  set channels {}
  foreach column {x y} {
    for {set row 0} {$row < 7} {incr row} {
      set lower [$block findInst "gen_$column\\\[$row\\\].u_tile"]
      set upper [$block findInst "gen_$column\\\[[expr {$row + 1}]\\\].u_tile"]
      if {$lower eq "NULL" || $upper eq "NULL"} continue
      lassign [box_of $lower] x0 y0 x1 y1
      lassign [box_of $upper] u0 v0 u1 v1
      lappend channels "$column$row" [list $x0 $y1 $x1 $v0]
    }
  }
  if {[dict size $column_x] == 2} {
    lappend channels column [list $x_east 0 $y_west $die_height]
  }
  set used {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [box_of $inst] x0 y0 x1 y1
    foreach {name box} $channels {
      lassign $box u0 v0 u1 v1
      if {$x0 >= $u0 && $x1 <= $u1 && $y0 >= $v0 && $y1 <= $v1} {
        dict set used $name [expr {([dict exists $used $name] ? [dict get $used $name] : 0.0) + ($x1 - $x0) * ($y1 - $y0)}]
        break
      }
    }
  }
  set fullest 0.0
  foreach {name box} $channels {
    lassign $box u0 v0 u1 v1
    set area [expr {[dict exists $used $name] ? [dict get $used $name] : 0.0}]
    set share [expr {$area / (($u1 - $u0) * ($v1 - $v0))}]
    set fullest [expr {max($fullest, $share)}]
    if {$share > 0.5} {
      fault [format "channel %s is %.0f%% full" $name [expr {100 * $share}]]
    }
  }
  lappend notes [format "fullest channel %.0f%%" [expr {100 * $fullest}]]
}

# SUPPLY RAILS
# Every piece of a row's M1 and M2 rail must carry at least one via of its own
# net up to the next layer, or the cells along it are cut off. A rail on the
# die edge is where pdngen leaves one without.
proc rail_faults {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    return [list "supply net $net_name is missing"]
  }
  set pitch [expr {round($::row_height * [$block getDbUnitsPerMicron])}]
  set rails {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set bottom [[$via getBottomLayer] getName]
        if {$bottom in {M1 M2}} {
          set row [expr {round(([$box yMin] + [$box yMax]) / 2.0 / $pitch)}]
          dict lappend vias $bottom,$row [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      } elseif {[$box getWireShapeType] eq "FOLLOWPIN"} {
        set layer [[$box getTechLayer] getName]
        if {$layer in {M1 M2}} {
          lappend rails [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {![llength $rails]} {
    return [list "$net_name has no rails"]
  }
  set faults {}
  set cut 0
  foreach rail $rails {
    lassign $rail layer x0 y0 x1 y1
    set joined 0
    set key $layer,[expr {round(($y0 + $y1) / 2.0 / $pitch)}]
    if {[dict exists $vias $key]} {
      foreach via [dict get $vias $key] {
        lassign $via vx0 vx1 vy0 vy1
        if {$vy1 >= $y0 && $vy0 <= $y1 && $vx1 >= $x0 && $vx0 <= $x1} {
          set joined 1
          break
        }
      }
    }
    if {!$joined} {
      incr cut
      if {$cut <= 5} {
        lappend faults [format "%s rail on %s from (%.3f, %.3f) to (%.3f, %.3f) reaches no via" \
          $net_name $layer [um $x0] [um $y0] [um $x1] [um $y1]]
      }
    }
  }
  if {$cut > 5} {
    lappend faults "$net_name has [expr {$cut - 5}] more rail pieces without a via"
  }
  lappend ::notes "[llength $rails] $net_name rail pieces"
  return $faults
}

if {$check_rails} {
  foreach net_name {VDD VSS} {
    foreach text [rail_faults $net_name] {
      fault $text
    }
  }
} else {
  lappend notes "rails not checked before the grid"
}

# VERDICT
puts "Floorplan check: [join $notes {; }]"
if {[llength $faults]} {
  puts "Floorplan check failed:\n  [join $faults "\n  "]"
  error "[llength $faults] floorplan faults"
}
puts "Floorplan check passed"
