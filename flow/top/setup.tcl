set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common.tcl
set repo_dir [file dirname $flow_dir]

set top_dir $::env(TOP_DIR)
set tile_views $::env(TILE_VIEWS)
set sram_name fakeram7_256x256
set tile_name txm_tile

# The tile's mean clock insertion at the slow corner inside the top, which
# the top's tree adds to every tile's clock pin. The tile's own report gives
# 210.4 ps, at the weak driver and slow slew that its constraints put on its
# clock pin; driven by the top's leaf buffers, its registers sit 179.7 to
# 181.2 ps behind the clock pin at SS in all sixteen tiles (clock report and
# clock pin arrivals of release 1.0). Counted at 210.4 ps, every tile was
# balanced about 30 ps early.
set tile_insertion 181.0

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
