# SLACK ACROSS THE TILE BOUNDARY
# Stages that change setup on the routed top report the quadrant loops into
# the last two tiles of each column, the inputs and the tiles' scan inputs
# as they read them, through the tile's view. The view is characterized
# over the clock pin's and the inputs' slews with early and late output
# arcs (scripts/tile_views.tcl), so that these readings stand for flat
# timing's; make view-compare holds the two within 5 ps for every class of
# path across a tile's edge. (Until release 1.1 these stages added fixed
# gaps of 30 and 40 ps, read on Top 08, to make up for the view.)

proc loop_tiles {} {
  return [concat [lrange [tiles x] 6 7] [lrange [tiles y] 6 7]]
}

# The worst setup slack into each of the four tiles' quadrant offset inputs.
proc loop_slack {} {
  set worst {}
  foreach tile [loop_tiles] {
    set pins [get_pins -of_objects $tile -filter "name =~ qoff_in*"]
    set path [lindex [find_timing_paths -path_delay max -to $pins] 0]
    lappend worst [format "%s %.1f" [get_full_name $tile] [get_property $path slack]]
  }
  return [join $worst {, }]
}

# The worst setup slack from the inputs, clocks aside.
proc input_slack {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  set path [lindex [find_timing_paths -path_delay max -from $ports] 0]
  if {$path eq ""} {
    error "no timed path from the inputs"
  }
  return [format "%.1f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# The worst setup slack into any tile's scan input.
proc tile_scan_slack {} {
  set pins [get_pins -of_objects [concat [tiles x] [tiles y]] -filter "name =~ scan_in*"]
  set path [lindex [find_timing_paths -path_delay max -to $pins] 0]
  if {$path eq ""} {
    error "no timed path into the tiles' scan inputs"
  }
  return [format "%.1f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
