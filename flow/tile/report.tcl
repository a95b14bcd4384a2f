set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common.tcl
set repo_dir [file dirname $flow_dir]
set tile_dir $::env(TILE_DIR)
set stage $::env(STAGE)
set mode $::env(MODE)

open_stage $tile_dir/$stage.odb
read_constraints $repo_dir/constraints/txm_tile_$mode.sdc
estimate_parasitics -placement

# CLOCK GATES IN SHIFT
# Once SE is a constant 1, OpenSTA drops the rising CLK to GCLK arc of the
# ICG and every gated register goes unclocked. For this session only, the
# gates' SE pins are set to X. Their SE check then has no arrival and is
# excused, because SE is static while shifting.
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
set report $tile_dir/reports/${stage}_$mode.rpt
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_cell_usage -file $tile_dir/reports/${stage}_cells.json
report_wns -digits 1
report_tns -digits 1
report_design_area
