source [file join [file dirname [info script]] .. flow top setup.tcl]
set stage $::env(STAGE)

# THE TILE BOUNDARY AT ONE STAGE
# The quadrant loops into the last two tiles of each column, the inputs and
# the tiles' scan inputs, at SS in func mode, through the tile's view, as the
# stage's own session reads them: estimated wires and ideal clocks before
# the tree, estimated wires and propagated clocks after it, and the stage's
# extraction once it has one.
suppress_message STA 1111
suppress_message STA 1212
open_top_stage $top_dir/$stage.odb {slow}
set clock_tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
set ::clock_tree_built $clock_tree
# The extraction before the SDC, which picks the port budgets' reference
# register from the clock arrivals at hand, as sign-off does (design review
# row 45).
set spef $top_dir/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
}
read_constraints $repo_dir/constraints/txm_func.sdc
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
if {[file exists $spef]} {
  set wires extracted
} else {
  # The clock's estimate on M5 and M6, as the tree stage sizes it.
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layers {M5 M6}
  estimate_parasitics -placement
  set wires estimated
}

source $flow_dir/top/boundary.tcl
puts "LOOPS $stage ($wires, clocks [expr {$clock_tree ? "propagated" : "ideal"}]): [loop_slack]"
puts "LOOPS $stage inputs: [input_slack]"
puts "LOOPS $stage tile scan inputs: [tile_scan_slack]"
puts "LOOPS $stage setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"

# WRAPS, SAMPLES AND PORT REGISTERS
# The north-going wrap runs from tile 0's south_out to tile 7's north_in; the
# south-going one from tile 7's north_out to the wrap register at mid-column
# and on into tile 0's south_in. The samples run from the tiles into the
# output strip. Setup and hold here are at SS.
proc worst_through {side args} {
  set path [lindex [find_timing_paths -path_delay $side {*}$args] 0]
  if {$path eq ""} {
    error "no timed path for $args"
  }
  return [format "%.1f" [get_property $path slack]]
}
foreach column {x y} {
  set north [worst_through max -to [tile_pins $column 7 north_in*]]
  set wrap_registers [registers_driving [tile_pins $column 0 south_in*]]
  set south_first [worst_through max -from [tile_pins $column 7 north_out*]]
  set south_second [worst_through max -to [tile_pins $column 0 south_in*]]
  puts "LOOPS $stage wraps $column: north-going $north ps, south-going $south_first and $south_second ps\
    ([llength $wrap_registers] wrap registers)"
}
set sample_pins {}
foreach column {x y} {
  for {set row 0} {$row < 8} {incr row} {
    lappend sample_pins {*}[tile_pins $column $row samp_*]
  }
}
puts "LOOPS $stage samples: setup [worst_through max -through $sample_pins] ps,\
  hold [worst_through min -through $sample_pins] ps"
if {$clock_tree} {
  source $flow_dir/top/balance.tcl
  set arrivals [lmap iterm [port_register_clocks] {pin_arrival $iterm}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "LOOPS %s port registers: %d, clock %.1f to %.1f ps at SS, %.1f ps from their mean at most" \
    $stage [llength $arrivals] $low $high [expr {max($high - $mean, $mean - $low)}]]
}
