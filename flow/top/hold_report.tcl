source [file join [file dirname [info script]] setup.tcl]
set stage $::env(STAGE)
set mode $::env(MODE)

# HOLD AT THE FAST CORNER
# A session of its own, with the stage's extraction, so that the register
# clock's latency holds the fast corner's delays alone.
suppress_message STA 1111
open_top_stage $top_dir/$stage.odb {fast}
set ::clock_tree_built 1
# The extraction before the SDC, which picks the port budgets' reference
# register from the clock arrivals at hand, as sign-off does (row 45).
read_spef $top_dir/$stage.spef
read_constraints $repo_dir/constraints/txm_$mode.sdc
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
  suppress_message STA 1521
  set_logic_dc [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"]
}

set report $top_dir/reports/${stage}_hold_$mode.rpt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $report
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_worst_slack -min -digits 1
