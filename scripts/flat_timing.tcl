source [file join [file dirname [info script]] .. flow top setup.tcl]

set corner slow
set report $top_dir/reports/flat_$corner.rpt
file mkdir [file dirname $report]

# LIBRARIES AND NETLISTS
# The tile comes in as its placed netlist, not as its timing view, so paths
# run through every tile register.
suppress_msg 1212
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_liberty $platform_dir/lib/NLDM/$sram_name.lib
read_verilog $tile_views/$tile_name.v
read_verilog $top_dir/3_place.v
link_design txm
read_constraints $repo_dir/constraints/txm_func.sdc

# PARASITICS
# Both levels carry placement estimates. Each tile copy gets the tile's own
# parasitics under its instance path.
read_spef $top_dir/3_place.spef
foreach column {x y} {
  foreach tile [tiles $column] {
    read_spef -path [get_full_name $tile] $tile_views/$tile_name.spef
  }
}

# PATH GROUPS
set rows {}
proc record {name args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    error "flat timing finds no path for $name"
  }
  set path [lindex $paths 0]
  lappend ::rows [list $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set file [open $report w]
puts $file "Flat timing of the placed top with the placed tiles, $corner corner, func mode\n"
close $file

foreach column {x y} {
  # Quadrant loop: from the tiles' sum registers through the accumulator to
  # each tile's offset register, and to the accumulator's own state. Tile 0
  # takes the state alone, so its offset path starts at the state register.
  for {set row 0} {$row < 8} {incr row} {
    record "quadrant offset to $column$row" -through [tile_pins $column $row qoff_in*]
  }
  report_checks -path_delay max -through [tile_pins $column 7 qoff_in*] -format full \
    -fields {cap slew fanout} -digits 1 >> $report
  set sums [get_pins "gen_$column\\\[*\\\].u_tile/qsum_out*"]
  set state [registers_driving [tile_pins $column 0 qoff_in*]]
  set state_data [get_pins -of_objects $state -filter "direction == input && name == D"]
  record "quadrant state $column" -through $sums -to $state_data
  report_checks -path_delay max -through $sums -to $state_data -format full \
    -fields {cap slew fanout} -digits 1 >> $report

  # North-going wrap: tile 0's first symbols to tile 7's window register.
  record "north wrap $column" -through [tile_pins $column 0 south_out*] \
    -through [tile_pins $column 7 north_in*]
  report_checks -path_delay max -through [tile_pins $column 0 south_out*] \
    -through [tile_pins $column 7 north_in*] -format full -fields {cap slew fanout} -digits 1 >> $report

  # South-going wrap: tile 7 to the mid-column register, then on to tile 0.
  set wrap [registers_driving [tile_pins $column 0 south_in*]]
  set wrap_data [get_pins -of_objects $wrap -filter "direction == input && name == D"]
  set wrap_clock [get_pins -of_objects $wrap -filter "name == CLK"]
  record "south wrap $column, tile 7 to register" -through [tile_pins $column 7 north_out*] -to $wrap_data
  report_checks -path_delay max -through [tile_pins $column 7 north_out*] -to $wrap_data \
    -format full -fields {cap slew fanout} -digits 1 >> $report
  record "south wrap $column, register to tile 0" -from $wrap_clock -through [tile_pins $column 0 south_in*]
  report_checks -path_delay max -from $wrap_clock -through [tile_pins $column 0 south_in*] \
    -format full -fields {cap slew fanout} -digits 1 >> $report

  # Samples from every tile of the column to the output strip.
  set samples [get_pins "gen_$column\\\[*\\\].u_tile/samp_*"]
  record "tile $column to output" -through $samples
  report_checks -path_delay max -through $samples -format full -fields {cap slew fanout} -digits 1 >> $report
}

# SUMMARY
set lines [list [format "%-40s %9s  %s" "Path" "Slack ps" "Start and end"]]
foreach row $rows {
  lassign $row name slack start end
  lappend lines [format "%-40s %9.1f  %s -> %s" $name $slack $start $end]
}
set file [open $report a]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
