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
