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
# The port budgets count from a register of the top's own, as in sign-off.
source [file join [file dirname [info script]] flat_reference.tcl]
read_constraints $repo_dir/constraints/txm_$mode.sdc
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# The SDC's port loads are timed wrongly until the nets at the ports get
# their parasitics again, so the top's are read once more.
read_spef $top_spef

# Neither extraction holds the whole of a net that crosses a tile pin, and a
# driver given one part sees no wire on the other. These nets come joined at
# the tile pin (scripts/spef_stitch.py) and are read last, since a read of
# the top puts back the top's part alone.
set boundary_spef $::env(BOUNDARY_SPEF)
read_spef $boundary_spef

# REPORT
set header [list "Flat timing, $mode mode, $corner corner, clocks [expr {$clock_tree ? "propagated" : "ideal"}]" \
  "Top: $::env(TOP_NETLIST) with $top_spef" \
  "Tile: $::env(TILE_NETLIST) with $::env(TILE_SPEF), on 16 copies" \
  "Boundary nets: $boundary_spef" \
  "Port budget references: [join [lmap {clock pin} [array get ::flat_reference_chosen] {list $clock $pin}] {, }]"]
proc write_report {lines {body ""}} {
  set file [open $::report w]
  puts $file [join $lines \n]
  puts $file $body
  close $file
  puts [join $lines \n]
}

# PARASITIC ANNOTATION
# Every driver must see its whole net. A driver without a load has no wire to
# extract and is let through: the tree builder's dummy loads (clkload*) and a
# few outputs nothing reads, such as the SRAMs' top read bits.
proc load_count {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
      error "flat timing finds no driver $name"
    }
    set pin [sta::get_port_pin $port]
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    if {[[$connected next] is_load]} {
      incr loads
    }
  }
  $connected finish
  return $loads
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set found {}
set drivers {unannotated {} partial {}}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partially]} {
    set section [expr {$partially eq "" ? "unannotated" : "partial"}]
    dict set found $section $count
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    dict lappend drivers $section $name
  } elseif {$line ne "" && !($section eq "partial" && [regexp {^  \S+$} $line])} {
    error "flat timing cannot read the annotation report at: $line"
  }
}
foreach section {unannotated partial} {
  if {![dict exists $found $section] || [dict get $found $section] != [llength [dict get $drivers $section]]} {
    error "flat timing reads no whole $section list in the annotation report"
  }
}

set bare {}
set unloaded 0
set dummies 0
foreach name [dict get $drivers unannotated] {
  if {[load_count $name]} {
    lappend bare $name
  } else {
    incr unloaded
    incr dummies [string match *clkload*/Y $name]
  }
}
set partial [dict get $drivers partial]
lappend header [format "Parasitics: %d drivers partly annotated, %d with loads unannotated, %d without a load unannotated (%d clkload*)" \
  [llength $partial] [llength $bare] $unloaded $dummies] ""
if {[llength $bare] || [llength $partial]} {
  set missing {}
  foreach list [list $partial $bare] what {"part of" "none of"} {
    if {[llength $list]} {
      lappend missing "[llength $list] see $what their net ([join [lrange $list 0 4] {, }][expr {[llength $list] > 5 ? ", ..." : ""}])"
    }
  }
  lappend header "FLATTIMING FAIL: $mode $corner, parasitics missing: [join $missing {; }]"
  write_report $header "\n$annotation"
  exit 1
}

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
set lines $header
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
write_report $lines "\n$ends\n$details"
if {[llength $misses]} {
  exit 1
}
