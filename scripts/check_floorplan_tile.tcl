set tile_dir [expr {[info exists ::env(TILE_DIR)] ? $::env(TILE_DIR) : "build/txm_tile"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$tile_dir/3_2_place.odb"}]
read_db $odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc verdict {name faults {detail ""}} {
  global failures
  if {[llength $faults]} {
    incr failures
    puts "FAIL $name: [llength $faults] faults"
    foreach fault [lrange $faults 0 19] {
      puts "     $fault"
    }
  } else {
    puts "PASS $name $detail"
  }
}

# UTILIZATION
# Cells, taps and macros over the core, as sign-off counts it. The outline
# holds the synthesized cells at 58%, and taps, port buffers and repair add
# about two points by the end of placement.
set target 58.0
set below 1.0
set above 3.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
set faults {}
if {$utilization < $target - $below || $utilization > $target + $above} {
  lappend faults [format "utilization %.1f%%, target %.1f%% (-%.1f, +%.1f)" $utilization $target $below $above]
}
verdict utilization $faults [format "(%.1f%%, die %.3f x %.3f um)" $utilization \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

# PIN SIDES AND LAYERS
set sides {
  west {clk rst_n cfg_rst_n sym_* qsum_out* qoff_in* coef_* last_tile scan_in scan_en}
  east {samp_i* samp_q* scan_out}
  north {north_in* north_out*}
  south {south_in* south_out*}
}
set top_level [[$tech findLayer M5] getRoutingLevel]
set side_faults {}
set layer_faults {}
set centers {}
set matched {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M5"} {
          lappend layer_faults "$name has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
        dict set matched $pattern 1
      }
    }
  }
  if {$expected eq "" || [llength $pins] != 1} {
    lappend side_faults "$name: [llength $pins] pins, expected side '$expected'"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set found ""
  if {[$box xMin] == [$die xMin]} {
    set found west
  } elseif {[$box xMax] == [$die xMax]} {
    set found east
  } elseif {[$box yMax] == [$die yMax]} {
    set found north
  } elseif {[$box yMin] == [$die yMin]} {
    set found south
  }
  if {$found ne $expected} {
    lappend side_faults "$name is on the '$found' edge, expected $expected"
  }
  set direction [expr {$expected in {west east} ? "HORIZONTAL" : "VERTICAL"}]
  if {[$layer getRoutingLevel] > $top_level || [$layer getDirection] ne $direction} {
    lappend layer_faults "$name is on [$layer getName] ([$layer getDirection])"
  }
  dict set centers $name [expr {([$box xMin] + [$box xMax]) / 2}]
}
dict for {side patterns} $sides {
  foreach pattern $patterns {
    if {![dict exists $matched $pattern]} {
      lappend side_faults "no port matches $pattern"
    }
  }
}
verdict pin_sides $side_faults "([llength [$block getBTerms]] ports)"

# NORTH AND SOUTH ALIGNMENT
set faults {}
set pairs 0
foreach {upper lower} {north_out south_in north_in south_out} {
  foreach name [dict keys $centers "$upper\\\[*"] {
    set partner [string map [list $upper $lower] $name]
    incr pairs
    if {![dict exists $centers $partner]} {
      lappend faults "$name has no $partner"
    } elseif {[dict get $centers $name] != [dict get $centers $partner]} {
      lappend faults [format "%s at x %.3f, %s at x %.3f" $name [expr {[dict get $centers $name] / double($dbu)}] \
        $partner [expr {[dict get $centers $partner] / double($dbu)}]]
    }
  }
}
if {$pairs == 0} {
  lappend faults "no north and south pins"
}
verdict alignment $faults "($pairs pairs)"

# ROUTING LAYERS
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        set layer [[$box getBlockVia] getTopLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend layer_faults "[$net getName] has supply wire on [$layer getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend layer_faults "[$net getName] is routed on [$layer getName]"
        break
      }
    }
  }
}
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getRoutingLevel] > $top_level} {
    lappend layer_faults "tracks on [[$grid getTechLayer] getName]"
  }
}
set max_layer [$block getMaxRoutingLayer]
if {$max_layer > $top_level} {
  lappend layer_faults "maximum routing layer is level $max_layer"
}
verdict routing_layers $layer_faults "(M1 to M5)"

# SCAN CHAIN
# Repair may have buffered any net of the chain, so connections are traced
# through buffers. Every flop must be a scan flop, entered exactly once on SI,
# and every SE pin must hang on scan_en.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc sinks {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend found [list pin $iterm]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm]
      }
    }
  }
  return $found
}

set faults {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {![string match SDFH* [$master getName]]} {
    lappend faults "[$inst getName] is a [$master getName], not a scan flop"
  }
  dict set flops [$inst getName] 0
}

set scan_enable [[$block findBTerm scan_en] getNet]
set enabled {}
foreach sink [sinks $scan_enable] {
  lassign $sink kind object
  if {$kind eq "pin"} {
    dict set enabled [[$object getInst] getName]/[[$object getMTerm] getName] 1
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(SDFH|ICG)} [$master getName]]} continue
  if {![dict exists $enabled [$inst getName]/SE]} {
    lappend faults "[$inst getName]/SE is not on scan_en"
  }
}

set net [[$block findBTerm scan_in] getNet]
set length 0
set ended 0
while {!$ended} {
  set next {}
  foreach sink [sinks $net] {
    lassign $sink kind object
    if {$kind eq "port"} {
      if {[$object getName] eq "scan_out"} {
        set ended 1
      }
    } elseif {[[$object getMTerm] getName] eq "SI"} {
      lappend next [$object getInst]
    }
  }
  if {$ended && [llength $next] == 0} break
  if {[llength $next] != 1} {
    lappend faults "[$net getName] reaches [llength $next] scan inputs[expr {$ended ? " and scan_out" : ""}]"
    break
  }
  set inst [lindex $next 0]
  set name [$inst getName]
  if {![dict exists $flops $name] || [dict get $flops $name]} {
    lappend faults "the chain meets $name twice or off the flop list"
    break
  }
  dict set flops $name 1
  incr length
  set net [[$inst findITerm QN] getNet]
}
if {!$ended} {
  lappend faults "the chain does not reach scan_out after $length flops"
}
set missed [dict keys [dict filter $flops value 0]]
if {[llength $missed]} {
  lappend faults "[llength $missed] flops are off the chain, such as [lrange $missed 0 4]"
}
verdict scan_chain $faults "($length of [dict size $flops] flops, scan_in to scan_out)"

if {$failures} {
  puts "check_floorplan_tile: $failures checks failed on $odb"
  exit 1
}
puts "check_floorplan_tile: all checks passed on $odb"
