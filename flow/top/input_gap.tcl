# INPUT BUDGETS AND TILE INPUTS: THE GAPS BETWEEN THE TOP'S SESSIONS AND
# FLAT TIMING
# The constraints count the budgets of the inputs of clk (stream, reg_phase,
# core_rst_n, scan_in) from the mean clock arrival of the registers, at the
# pin that at_mean_arrival picks. A session of the top sees the top's own
# registers: on Top 08's final database that pin is south_in_x[10]_reg/CLK,
# late arrival 536.7 ps at SS. Flat timing sees the tiles' registers too
# (32,544 of 36,921 clk registers) and picks a tile register at 563.9 ps, so
# every input path of clk is 27.2 ps shorter there: -5.9 ps flat from
# core_rst_n into u_regfile.write_address[7]_reg, +21 ps in the top's
# session. Stages that change setup on the routed top (the ECO's port-path
# stage, the Vt recovery) time these inputs with 30 ps more input delay.
# A path into a tile's input reads worse flat than through the tile's view
# as well, as the quadrant loops do (loop_gap.tcl: 38 to 47 ps): the path
# from scan_in[0] into X tile 0's first scan flop read -29.0 ps flat and
# met sign-off in the top. The port-path stage times every tile's inputs
# with the loops' gap. Sign-off and the SDC keep the constraints' own
# budgets and uncertainty.
set input_view_gap 30.0

# The budgets are taken from the SDC as it is read: source this file before
# read_constraints. Each set_input_delay of clk with -max is recorded with
# its arguments, reference pin included, so that the gap can be added and
# taken off again with the same clock edge and reference pin (sign-off's
# sdc.tcl refuses any other change of a referenced input delay).
set input_gap_records {}
if {[namespace origin ::set_input_delay] eq "::sta::set_input_delay"} {
  rename ::set_input_delay {}
  proc ::set_input_delay {args} {
    set clock [lsearch -exact $args -clock]
    if {"-max" in $args && $clock >= 0 && [lindex $args [expr {$clock + 1}]] eq "clk"} {
      lappend ::input_gap_records $args
    }
    uplevel 1 [list ::sta::set_input_delay {*}$args]
  }
}

proc input_gap_set {gap} {
  if {![llength $::input_gap_records]} {
    error "input_gap.tcl recorded no input delay of clk: source it before read_constraints"
  }
  foreach record $::input_gap_records {
    set delay [lindex $record end-1]
    ::sta::set_input_delay {*}[lreplace $record end-1 end-1 [expr {$delay + $gap}]]
  }
}

proc input_gap_apply {} {
  input_gap_set $::input_view_gap
}

proc input_gap_remove {} {
  input_gap_set 0.0
}

# The worst setup slack from the inputs of clk, with whatever gap is set,
# over every clock they reach.
proc input_slack {} {
  set ports {}
  foreach record $::input_gap_records {
    lappend ports {*}[lindex $record end]
  }
  set worst ""
  foreach path [find_timing_paths -path_delay max -from $ports] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$worst eq ""} {
    error "no timed path from the inputs of clk"
  }
  return [format "%.1f ps at %s" {*}$worst]
}

# Every tile's clock pin with the loops' gap on the setup uncertainty
# (loop_gap.tcl sourced first).
proc tile_gap_apply {} {
  global loop_view_gap
  set pins [get_pins -of_objects [concat [tiles x] [tiles y]] -filter "name == clk"]
  set_clock_uncertainty -setup [expr {30.0 + $loop_view_gap}] $pins
}

proc tile_gap_remove {} {
  unset_clock_uncertainty -setup [get_pins -of_objects [concat [tiles x] [tiles y]] -filter "name == clk"]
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
