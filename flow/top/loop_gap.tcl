# QUADRANT LOOPS: THE GAP BETWEEN THE TILE'S VIEW AND FLAT TIMING
# Flat timing reads the quadrant loops into the last two tiles of each column
# 38 to 47 ps worse than the tile's timing view does (release 1.0: into X tile
# 7 -35.5 ps flat against +5.0 ps in the view, X6 +7.6 against +54.2, Y7 +34.7
# against +72.4). The tile's clock insertion inside the top is also about 29
# ps less than its own report's (setup.tcl); how the view's setup arcs at
# qoff_in come to differ from flat timing is not traced yet. Stages that
# change setup on the routed top (the ECO's setup repair, the Vt recovery)
# time these four tiles' inputs with 40 ps more setup uncertainty at their
# clock pins, so that they judge the loops as flat timing does. Sign-off and
# the SDC keep the constraints' own uncertainty (30 ps).
set loop_view_gap 40.0

proc loop_tiles {} {
  return [concat [lrange [tiles x] 6 7] [lrange [tiles y] 6 7]]
}

proc loop_gap_apply {} {
  global loop_view_gap
  set pins [get_pins -of_objects [loop_tiles] -filter "name == clk"]
  set_clock_uncertainty -setup [expr {30.0 + $loop_view_gap}] $pins
}

proc loop_gap_remove {} {
  unset_clock_uncertainty -setup [get_pins -of_objects [loop_tiles] -filter "name == clk"]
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
