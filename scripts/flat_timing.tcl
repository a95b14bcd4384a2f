source [file join [file dirname [info script]] .. flow top setup.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
file mkdir [file dirname $report]

# LIBRARIES AND NETLISTS
# One corner a session, since generated clocks and their latencies mix
# corners when several are loaded. The tile comes in as its own netlist, so
# paths run through every tile register.
suppress_msg 1212
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_liberty $platform_dir/lib/NLDM/$sram_name.lib
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design txm

# PARASITICS
# Each tile copy gets the tile's own extraction under its instance path. They
# are read ahead of the SDC, because its port budgets count from the mean
# clock arrival.
set top_spef $::env(TOP_SPEF)
read_spef $top_spef
foreach column {x y} {
  foreach tile [tiles $column] {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
  }
}

# CONSTRAINTS
# The top has its tree once it has the tree builder's buffers (clkbuf_*).
# Before that, clocks stay ideal, the tiles' own trees included, as in the
# flow up to placement.
set clock_tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
set ::clock_tree_built $clock_tree
read_constraints $repo_dir/constraints/txm_$mode.sdc
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# The SDC's port loads are timed wrongly until the nets at the ports get
# their parasitics again, so the top's are read once more.
read_spef $top_spef

# CLOCK GATES IN SHIFT
# With SE held at 1, OpenSTA passes no rising edge through an ICG and the
# gated flops of the top and of every tile would read as unclocked. The SE
# pins are set to X in this session only, and their own checks, which then
# have no arrival, are excused, since scan_en does not change while shifting.
set excused {}
if {$mode eq "shift"} {
  suppress_msg 1521
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
  set test_enables [get_pins -of_objects $gates -filter "name == SE"]
  set_logic_dc $test_enables
  set excused [lmap pin $test_enables {get_full_name $pin}]
}
check_constrained $excused

# PATHS ACROSS THE LEVELS
# Each row holds the worst setup and the worst hold slack of one group. The
# slow corner binds setup and the fast one hold, so only that side is
# written out in full.
set binding [expr {$corner eq "fast" ? "min" : "max"}]
set rows {}
set details {}
proc record {name args} {
  set row [list $name]
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
    if {![llength $paths]} {
      error "flat timing finds no $side path for $name"
    }
    set worst [lindex [lsort -real -index 0 [lmap path $paths {
      list [get_property $path slack] $path
    }]] 0 1]
    lappend row [get_property $worst slack]
    if {$side eq $::binding} {
      set ends "[get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
    }
  }
  lappend ::rows [lappend row $ends]
  sta::redirect_string_begin
  report_checks -path_delay $::binding {*}$args -format full -fields {cap slew fanout} -digits 1
  append ::details [sta::redirect_string_end]
}

foreach column {x y} {
  # Quadrant loop, from the tiles' sums through the accumulator to each
  # tile's offset register and to the accumulator's own state. Tile 0 takes
  # the state alone, so its offset path starts at the state register.
  for {set row 0} {$row < 8} {incr row} {
    record "quadrant offset to $column$row" -through [tile_pins $column $row qoff_in*]
  }
  set sums [get_pins "gen_$column\\\[*\\\].u_tile/qsum_out*"]
  set state [registers_driving [tile_pins $column 0 qoff_in*]]
  set state_data [get_pins -of_objects $state -filter "direction == input && name == D"]
  record "quadrant state $column" -through $sums -to $state_data

  # North-going wrap, tile 0's first symbols to tile 7's window register
  record "north wrap $column" -through [tile_pins $column 0 south_out*] -through [tile_pins $column 7 north_in*]

  # South-going wrap, in two hops through the mid-column register
  set wrap [registers_driving [tile_pins $column 0 south_in*]]
  set wrap_data [get_pins -of_objects $wrap -filter "direction == input && name == D"]
  set wrap_clock [get_pins -of_objects $wrap -filter "name == CLK"]
  record "south wrap $column, tile 7 to register" -through [tile_pins $column 7 north_out*] -to $wrap_data
  record "south wrap $column, register to tile 0" -from $wrap_clock -through [tile_pins $column 0 south_in*]

  # Samples to the output strip
  record "tile $column to output" -through [get_pins "gen_$column\\\[*\\\].u_tile/samp_*"]
}

# WHOLE DESIGN
set figures {}
foreach side {max min} {
  lappend figures [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
}
lassign $figures setup_worst setup_tns hold_worst hold_tns
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
set ends [sta::redirect_string_end]

# VERDICT
set lines [list "Flat timing, $mode mode, $corner corner, clocks [expr {$clock_tree ? "propagated" : "ideal"}]" \
  "Top: $::env(TOP_NETLIST) with $::env(TOP_SPEF)" \
  "Tile: $::env(TILE_NETLIST) with $::env(TILE_SPEF), on 16 copies" ""]
lappend lines [format "%-40s %9s %9s  %s" Path "Setup ps" "Hold ps" "Worst [expr {$binding eq "max" ? "setup" : "hold"}] path"]
set misses {}
foreach row $rows {
  lassign $row name setup hold path_ends
  lappend lines [format "%-40s %9.1f %9.1f  %s" $name $setup $hold $path_ends]
  if {$setup < 0 || $hold < 0} {
    lappend misses $name
  }
}
lappend lines "" [format "%-40s %9.1f %9.1f" "Whole design, worst" $setup_worst $hold_worst] \
  [format "%-40s %9.1f %9.1f" "Whole design, TNS" $setup_tns $hold_tns] ""
foreach side {max min} check {setup hold} worst [list $setup_worst $hold_worst] {
  if {$worst < 0} {
    set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
    lappend misses [format "%s %.1f ps at %s" $check $worst [get_full_name [get_property $path endpoint]]]
  }
}
if {[llength $misses]} {
  lappend lines "FLATTIMING FAIL: $mode $corner, negative slack on [join $misses {, }]"
} else {
  lappend lines [format "FLATTIMING PASS: %s %s, worst setup %.1f ps, worst hold %.1f ps" \
    $mode $corner $setup_worst $hold_worst]
}
set file [open $report w]
puts $file [join $lines \n]
puts $file "\n$ends\n$details"
close $file
puts [join $lines \n]
if {[llength $misses]} {
  exit 1
}
