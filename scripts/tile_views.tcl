source [file join [file dirname [info script]] .. flow common.tcl]

set tile_db $::env(TILE_DB)
set tile_spef [file rootname $tile_db].spef
set tile_sdc $::env(TILE_SDC)
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set kit_corner [string tolower [dict get $corner_libs $corner]]
file mkdir $view_dir
set_thread_count $thread_count

# DATABASE AND LIBERTY
# Only this corner is loaded, so that each view gets its own delays.
suppress_message STA 1212
read_db $tile_db
set design [[ord::get_db_block] getName]
foreach lib [liberty_files $corner] {
  read_liberty $lib
}

# CONSTRAINTS
# The clock port keeps no driving cell here, because write_timing_model adds
# its delay to every arc and the top would then read hold about 25 ps too good.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set kept {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend kept $port
    }
  }
  if {[llength $kept]} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}
set clock_tree [llength [get_cells -quiet clkbuf_*]]
set ::clock_tree_built $clock_tree
read_sdc $tile_sdc
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell

# The views carry the scan arcs as well, so that the top can time its chains
# through the tiles. scan_en is freed and the func mode's false paths on the
# scan ports are dropped.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_in]
unset_path_exceptions -to [get_ports scan_out]

# PARASITICS
# A routed tile comes with its extraction, which the kit's one set of RC
# rules makes valid at every corner. A placed tile gets estimates.
source $platform_dir/setRC.tcl
set extracted [file exists $tile_spef]
if {$extracted} {
  read_spef $tile_spef
} else {
  estimate_parasitics -placement
}
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# TIMING VIEW
# write_timing_model counts source latency into the arcs, so it is taken out.
set_clock_latency -source 0 [all_clocks]
set lib_file $view_dir/${design}_$kit_corner.lib
write_timing_model -library_name ${design}_$kit_corner -cell_name $design $lib_file

# A placed tile has no clock tree yet, and write_timing_model states the wire
# delay of its bare clock net (about a nanosecond) as insertion, which the top
# then takes off every clock-to-output arc. The view of such a tile gets no
# insertion, like the ideal clock it was timed with.
if {!$clock_tree} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set text [regsub -all {(max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[0-9.]+} \
    $text {\1 0.0\2 0.0}]
  set handle [open $lib_file w]
  puts -nonewline $handle $text
  close $handle
}
report_checks -path_delay min_max -format end > $view_dir/${design}_$kit_corner.ends.rpt

# ABSTRACT, NETLIST AND PARASITICS
# These do not depend on the corner and are written by the slow session.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog $view_dir/$design.v
  if {$extracted} {
    file copy -force $tile_spef $view_dir/$design.spef
    file mtime $view_dir/$design.spef [clock seconds]
  } else {
    estimate_parasitics -placement -spef_file $view_dir/$design.spef
  }
}
