set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common.tcl
set repo_dir [file dirname $flow_dir]

set top_dir $::env(TOP_DIR)
set tile_views $::env(TILE_VIEWS)
set sram_name fakeram7_256x256
set tile_name txm_tile

# The tile's mean register clock arrival behind its clock pin, midway
# between early and late, as its view states it at the slow corner: a
# table over the clock pin's slew, written beside the Liberty by
# scripts/tile_views.tcl. The top's tree adds it to each tile's clock pin
# at the slew that the pin has in the session. (Until release 1.1 the flow
# took one figure, 181.0 ps, measured in release 1.0's sixteen tiles.)
proc tile_insertion_table {} {
  global tile_views tile_name corner_libs
  set file $tile_views/${tile_name}_[string tolower [dict get $corner_libs slow]].insertion
  set handle [open $file]
  set points {}
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 0]]} {
      error "$file: cannot read the line '$line'"
    }
    lappend points [list [lindex $line 0] [lindex $line 2]]
  }
  close $handle
  if {[llength $points] < 2} {
    error "$file holds fewer than two points"
  }
  return [lsort -real -index 0 $points]
}

# Linear between the table's points, and flat beyond its ends.
proc tile_insertion_at {slew} {
  set points [tile_insertion_table]
  if {$slew <= [lindex $points 0 0]} {
    return [lindex $points 0 1]
  }
  foreach low [lrange $points 0 end-1] high [lrange $points 1 end] {
    lassign $low s0 t0
    lassign $high s1 t1
    if {$slew <= $s1} {
      return [expr {$t0 + ($t1 - $t0) * ($slew - $s0) / ($s1 - $s0)}]
    }
  }
  return [lindex $points end 1]
}

# The insertion behind one tile clock pin, at the pin's rising slew in the
# session (one corner loaded, the slow one).
proc tile_pin_insertion {pin} {
  set slew [get_property [get_pins $pin] slew_max_rise]
  if {![string is double -strict $slew]} {
    error "$pin has no slew"
  }
  return [tile_insertion_at $slew]
}

proc read_macro_views {{corners slow}} {
  global platform_dir sram_name tile_name tile_views corner_libs
  foreach corner $corners {
    set tile_lib $tile_views/${tile_name}_[string tolower [dict get $corner_libs $corner]].lib
    # The SRAM has a typical view only, which the constraints derate by 10%.
    set sram_lib $platform_dir/lib/NLDM/$sram_name.lib
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $sram_lib
      read_liberty -corner $corner $tile_lib
    } else {
      read_liberty $sram_lib
      read_liberty $tile_lib
    }
  }
}

proc read_macro_lefs {} {
  global platform_dir sram_name tile_name tile_views
  read_lef $platform_dir/lef/$sram_name.lef
  read_lef $tile_views/$tile_name.lef
}

proc open_top_stage {odb {corners slow}} {
  open_stage $odb $corners
  read_macro_views $corners
}

proc to_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value grid} {
  return [expr {$grid * ceil($value / $grid - 1e-9)}]
}

proc snap_down {value grid} {
  return [expr {$grid * floor($value / $grid + 1e-9)}]
}

# OBJECT QUERIES
# Synthesis flattens the top, so groups of cells are found from the pins they
# drive or load, and an empty result is an error.
proc tiles {column} {
  set tiles {}
  for {set row 0} {$row < 8} {incr row} {
    set tile [get_cells "gen_${column}\\\[$row\\\].u_tile"]
    if {![llength $tile]} {
      error "gen_$column\[$row\].u_tile is missing"
    }
    lappend tiles $tile
  }
  return $tiles
}

proc tile_pins {column row pattern} {
  set pins [get_pins -quiet "gen_${column}\\\[$row\\\].u_tile/$pattern"]
  if {![llength $pins]} {
    error "gen_$column\[$row\].u_tile/$pattern matches no pin"
  }
  return $pins
}

# The register clock's gate: the kit clock gate (u_divider.u_gate) whose
# output drives the clock mux's divided input.
proc register_clock_gate {} {
  set drivers [get_pins -of_objects [get_nets -of_objects [get_pins u_reg_clock_mux.u_mux/B1]] \
    -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "u_reg_clock_mux.u_mux/B1 has [llength $drivers] drivers"
  }
  set gate [get_cells -of_objects $drivers]
  if {![string match ICG* [get_property $gate ref_name]]} {
    error "u_reg_clock_mux.u_mux/B1 is driven by [get_full_name $gate], not by a clock gate"
  }
  return $gate
}

proc registers_driving {pins} {
  set cells {}
  foreach start [get_fanin -to $pins -startpoints_only -flat] {
    if {[get_property $start is_port]} continue
    set cell [get_cells -of_objects $start]
    if {[get_property $cell is_macro]} continue
    lappend cells $cell
  }
  if {![llength $cells]} {
    error "no register drives [get_full_name [lindex $pins 0]]"
  }
  return [sorted_by_name $cells]
}

proc logic_in_front {registers} {
  set cells {}
  set data [get_pins -of_objects $registers -filter "direction == input"]
  foreach cell [get_fanin -to $data -only_cells -flat] {
    if {[get_property $cell is_hierarchical] || [get_property $cell is_macro]} continue
    if {![[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
      lappend cells $cell
    }
  }
  return $cells
}

proc logic_behind {registers} {
  set cells {}
  set outputs [get_pins -of_objects $registers -filter "direction == output"]
  foreach cell [get_fanout -from $outputs -only_cells -flat] {
    if {[get_property $cell is_hierarchical] || [get_property $cell is_macro]} continue
    if {![[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
      lappend cells $cell
    }
  }
  return $cells
}

proc cells_between {from to} {
  set ahead {}
  foreach cell [get_fanout -from $from -only_cells -flat] {
    dict set ahead [get_full_name $cell] 1
  }
  set cells {}
  foreach cell [get_fanin -to $to -only_cells -flat] {
    if {[dict exists $ahead [get_full_name $cell]] && ![get_property $cell is_macro]} {
      lappend cells $cell
    }
  }
  if {![llength $cells]} {
    error "no cells lie between [get_full_name [lindex $from 0]] and [get_full_name [lindex $to 0]]"
  }
  return $cells
}

proc bus_bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
