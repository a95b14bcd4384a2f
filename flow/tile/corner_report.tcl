set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common.tcl
set repo_dir [file dirname $flow_dir]
set tile_dir $::env(TILE_DIR)
set stage $::env(STAGE)
set mode $::env(MODE)
set corners {slow fast}

suppress_message STA 1111
open_stage $tile_dir/$stage.odb $corners
set ::clock_tree_built 1
read_constraints $repo_dir/constraints/txm_tile_$mode.sdc

# PARASITICS
# A routed stage has its extracted SPEF, read once for each corner. Before
# routing, the clock wires are estimated on M4 and M5 as in the tree stage.
set spef $tile_dir/$stage.spef
if {[file exists $spef]} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted ($stage.spef)"
} else {
  set_wire_rc -clock -layers {M4 M5}
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# CLOCK GATES IN SHIFT
# As in report.tcl, the gates' SE pins are set to X in shift mode, so that
# OpenSTA keeps the CLK to GCLK arc.
set excused {}
if {$mode eq "shift"} {
  set gates [get_cells -filter "ref_name =~ ICG*" *]
  suppress_message STA 1521
  set test_enables [get_pins -of_objects $gates -filter "name == SE"]
  set_logic_dc $test_enables
  set excused [lmap pin $test_enables {get_full_name $pin}]
}
check_constrained $excused

# SUMMARY BY CORNER
set report $tile_dir/reports/${stage}_$mode.rpt
file mkdir [file dirname $report]
set file [open $report w]
puts $file "$stage, $mode mode, parasitics $parasitics\n"
puts $file [format "%-6s %10s %10s %10s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" \
  "clock min" "clock mean" "clock max"]
lassign [::clock_arrival::measure clk] name latencies
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set figures {}
  foreach side {max min} {
    lappend figures [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
  }
  set arrivals [lmap {pin times} $latencies {expr {[dict get $times $corner] * 1e12}}]
  lappend figures [tcl::mathfunc::min {*}$arrivals] [mean_clock_arrival clk $corner] [tcl::mathfunc::max {*}$arrivals]
  puts $file [format "%-6s %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" $corner {*}$figures]
}
puts $file "\nTimes in ps. Clock arrivals are at the [dict size $latencies] register clock pins, midway between early and late."
puts $file ""
close $file

# PATHS
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
}
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_wns -digits 1
report_tns -digits 1
puts [join [lrange [split [read [set file [open $report]]] \n] 0 4] \n]
close $file
