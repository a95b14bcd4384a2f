# Probe (not a check): the worst setup path into the quadrant offset inputs
# of the last two Y tiles, with slews, loads and the clock paths, at one stage
# of a top build, read as scripts/loop_report.tcl reads the stage (SS, func,
# through the tile's views). Run from the checkout that built the stage:
#   TOP_DIR=build/txm TILE_VIEWS=build/txm_tile/views STAGE=6_final \
#     openroad -no_init -no_splash -exit -threads 3 runs/probes/loop_path.tcl
source [file join [pwd] flow top setup.tcl]
set stage $::env(STAGE)
suppress_message STA 1111
suppress_message STA 1212
open_top_stage $top_dir/$stage.odb {slow}
set clock_tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
set ::clock_tree_built $clock_tree
set spef $top_dir/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
}
read_constraints $repo_dir/constraints/txm_func.sdc
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
if {![file exists $spef]} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layers {M5 M6}
  estimate_parasitics -placement
}
source $flow_dir/top/boundary.tcl
foreach tile [lrange [tiles y] 6 7] {
  set pins [get_pins -of_objects $tile -filter "name =~ qoff_in*"]
  set path [lindex [find_timing_paths -path_delay max -to $pins] 0]
  if {$path eq ""} {
    error "no timed path into [get_full_name $tile]"
  }
  puts "PROBE $stage [get_full_name $tile] slack [format %.1f [get_property $path slack]]"
  report_checks -path_delay max -to [get_property $path endpoint] -fields {slew cap input_pins fanout} \
    -digits 1 -format full_clock_expanded
}
