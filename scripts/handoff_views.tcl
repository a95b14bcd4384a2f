source [file join [file dirname [info script]] .. flow top setup.tcl]
set stage $::env(STAGE)
set corner $::env(VIEW_CORNER)
set out $::env(HANDOFF_DIR)
set kit_corner [string tolower [dict get $corner_libs $corner]]
file mkdir $out

# One corner a session, so that each timing view holds its own delays.
suppress_message STA 1111
suppress_message STA 1212
open_top_stage $top_dir/$stage.odb [list $corner]
set ::clock_tree_built 1
read_spef $top_dir/$stage.spef

# CONSTRAINTS
# Written as resolved here, with the reference registers of the port budgets
# named, so that they stand without the project's scripts. One mode a session.
if {[info exists ::env(SDC_MODE)]} {
  read_sdc $repo_dir/constraints/txm_$::env(SDC_MODE).sdc
  write_sdc -no_timestamp $out/txm_$::env(SDC_MODE).sdc
  exit
}

# TIMING VIEW
# From the func constraints without the clock port's driving cell, which
# write_timing_model would add to every arc.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set kept {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ne "clk"} {
      lappend kept $port
    }
  }
  if {[llength $kept]} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}
read_sdc $repo_dir/constraints/txm_func.sdc
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name txm_$kit_corner -cell_name txm $out/txm_$kit_corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/txm.lef
}
