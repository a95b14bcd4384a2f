source [file join [file dirname [info script]] setup.tcl]
set stage $::env(STAGE)
set mode $::env(MODE)

open_top_stage $top_dir/$stage.odb

# PARASITICS
# A routed stage has its extraction. After the tree the clocks propagate and
# the port budgets follow the registers' mean arrival.
set spef $top_dir/$stage.spef
set ::clock_tree_built [llength [get_cells -quiet clkbuf_*]]
read_constraints $repo_dir/constraints/txm_$mode.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {[file exists $spef]} {
  read_spef $spef
} else {
  set_wire_rc -clock -layers {M5 M6}
  estimate_parasitics -placement
}

# CLOCK GATES IN SHIFT
# With SE held at 1, OpenSTA passes no rising edge through an ICG and the
# register file's gated flops would read as unclocked. Their SE pins are set
# to X in this session only, and the SE checks, which then have no arrival,
# are excused, since scan_en does not change while shifting.
set excused {}
if {$mode eq "shift"} {
  set gates [get_cells -filter "ref_name =~ ICG*" *]
  if {[llength $gates]} {
    suppress_message STA 1521
    set test_enables [get_pins -of_objects $gates -filter "name == SE"]
    set_logic_dc $test_enables
    set excused [lmap pin $test_enables {get_full_name $pin}]
  }
}
check_constrained $excused

# TIMING AT THE SLOW CORNER
set report $top_dir/reports/${stage}_$mode.rpt
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
# WORST PATH BY INTERFACE
proc worst_by {name args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return [format "%-26s %9s" $name "no path"]
  }
  set path [lindex $paths 0]
  return [format "%-26s %9.1f  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if {$mode eq "func"} {
  set tiles [get_cells -filter "ref_name == $tile_name" *]
  set srams [get_cells -filter "ref_name == $sram_name" *]
  set lines [list [format "%-26s %9s  %s" Paths "Slack ps" "Start and end"]]
  lappend lines [worst_by "stream inputs" -from [get_ports {s_axis_tdata s_axis_tvalid}]]
  lappend lines [worst_by "s_axis_tready" -to [get_ports s_axis_tready]]
  lappend lines [worst_by "samples out" -to [get_ports {dac_data dac_valid}]]
  lappend lines [worst_by "AXI4-Lite inputs" -from [get_ports s_axil_*]]
  lappend lines [worst_by "AXI4-Lite outputs" -to [get_ports s_axil_*]]
  lappend lines [worst_by "into the SRAMs" -to [get_pins -of_objects $srams -filter "direction == input"]]
  lappend lines [worst_by "out of the SRAMs" -from [get_pins -of_objects $srams -filter "name == clk"]]
  foreach pattern {sym_* coef_* qoff_in* rst_n cfg_rst_n north_in* south_in*} {
    lappend lines [worst_by "into tiles, $pattern" -to [get_pins -of_objects $tiles -filter "name =~ $pattern"]]
  }
  foreach pattern {qsum_out* north_out* south_out* samp_*} {
    lappend lines [worst_by "out of tiles, $pattern" -through [get_pins -of_objects $tiles -filter "name =~ $pattern"]]
  }
  set handle [open $report a]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

report_cell_usage -file $top_dir/reports/${stage}_cells.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
