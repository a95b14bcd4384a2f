source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/vt_swap.tcl

# One corner a session, as in the tree and repair stages. Setup is judged
# here at SS in func mode, and hold afterwards at FF in a session of its own.
set input [expr {[info exists ::env(INPUT)] ? $::env(INPUT) : "6_eco"}]
suppress_message STA 1111
open_top_stage $top_dir/$input.odb {slow}
set ::clock_tree_built 1
# The extraction before the SDC, which picks the port budgets' reference
# register from the clock arrivals at hand, as sign-off does (row 45).
read_spef $top_dir/$input.spef
read_constraints $repo_dir/constraints/txm_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $flow_dir/top/boundary.tcl
puts "Vt: quadrant loops into the last tiles: [loop_slack]"
puts "Vt: inputs: [input_slack]; tiles' scan inputs: [tile_scan_slack]"

# MARGINS
# A swap may not take a path under 20 ps of setup, and a path already under
# that may not get worse. RVT cells are not in the flow's own choices, so
# their dont_use is lifted for this stage.
set setup_margin 20
set target_share 34.0
unset_dont_use [get_lib_cells *_ASAP7_75t_R]

proc setup_floor_misses {floors} {
  set misses {}
  foreach path [find_timing_paths -path_delay max -slack_max $::setup_margin -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set end [get_full_name [$path pin]]
    set slack [sta::time_sta_ui [$path slack]]
    set floor [expr {[dict exists $floors $end] ? [dict get $floors $end] : $::setup_margin}]
    if {$slack < $floor - 0.01} {
      lappend misses [[$path path] pins]
    }
  }
  return $misses
}

# BEFORE
set before [vt_counts]
set worst_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set floors [dict create]
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 \
                -endpoint_path_count 1] {
  dict set floors [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
}
set electrical_before [llength [vt_electrical_violators]]
puts "Vt: before $before, setup WNS $worst_before ps, $electrical_before slew or load violators"

# CANDIDATES
# Every logic cell off the clock network with an RVT twin of the same
# footprint, most setup slack first. Registers keep their flavor, because
# their clock pins load the tree and move the mean arrival that the port
# budgets count from.
set clock_cells [vt_clock_cells]
# The register clock is defined at the clock mux's output, and the cells in
# front of it keep their flavor too: Top 07's Vt stage moved an inverter
# there to RVT, which made the register clock later at every corner.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} continue
    foreach cell [get_fanin -to $source -only_cells -flat] {
      dict set clock_cells [get_full_name $cell] 1
    }
  }
}
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![vt_logic $master] || [$master isSequential] || [vt_tag [$master getName]] eq "R"
      || [dict exists $clock_cells $name]} continue
  set twin [vt_twin $master R]
  if {$twin eq ""} continue
  set slack [vt_cell_slack $name max]
  if {$slack < 2 * $setup_margin} continue
  lappend candidates [list $slack $name $master $twin]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "Vt: [llength $candidates] cells could move to RVT"

# SWAPS
# Batches of 2,000 in order of slack. After each batch, the swapped cells on
# a path under its floor or driving a pin over its limit go back, until none
# does. The recovery stops once RVT reaches the target share.
set total [tcl::mathop::+ {*}[dict values $before]]
set swapped [dict create]
set batch_size 2000
for {set start 0} {$start < [llength $candidates]} {incr start $batch_size} {
  set batch [dict create]
  foreach entry [lrange $candidates $start [expr {$start + $batch_size - 1}]] {
    lassign $entry slack name master twin
    vt_swap $name $twin
    dict set batch $name $master
  }
  while {[dict size $batch]} {
    set suspects {}
    foreach pins [setup_floor_misses $floors] {
      lappend suspects {*}[vt_suspects $pins $batch]
    }
    set electrical [vt_electrical_violators]
    if {[llength $electrical] > $electrical_before} {
      lappend suspects {*}[vt_electrical_suspects $electrical $batch]
    }
    set suspects [lsort -unique $suspects]
    if {![llength $suspects]} break
    foreach name $suspects {
      vt_swap $name [dict get $batch $name]
      dict unset batch $name
    }
  }
  set swapped [dict merge $swapped $batch]
  set share [expr {100.0 * [dict get [vt_counts] R] / $total}]
  puts [format "Vt: %d cells in RVT after %d candidates, %.1f%%" [dict get [vt_counts] R] \
    [expr {min($start + $batch_size, [llength $candidates])}] $share]
  if {$share >= $target_share} break
}

# CRITICAL PATHS
# A path still under zero takes SLVT cells along it, its own cells first,
# until it meets or no cell is left to speed up.
set sped 0
for {set round 0} {$round < 6} {incr round} {
  set late [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $late]} break
  set changed 0
  foreach end $late {
    foreach pin [[$end path] pins] {
      if {[$pin instance] eq [sta::top_instance]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [$inst getMaster]
      if {![vt_logic $master] || [$master isSequential] || [dict exists $clock_cells [$inst getName]]} continue
      if {[vt_tag [$master getName]] eq "SL"} continue
      set twin [vt_twin $master SL]
      if {$twin eq ""} continue
      vt_swap [$inst getName] $twin
      incr sped
      incr changed
    }
  }
  if {!$changed} break
}
puts "Vt: $sped cells to SLVT on paths under zero"

# AFTER
set after [vt_counts]
puts "Vt: quadrant loops into the last tiles: [loop_slack]"
puts "Vt: inputs: [input_slack]; tiles' scan inputs: [tile_scan_slack]"
if {[llength [setup_floor_misses $floors]]} {
  error "a swap left a setup path under its floor"
}
set worst_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts "Vt: after $after, setup WNS $worst_after ps, [llength [vt_electrical_violators]] slew or load violators"

write_db $top_dir/7_vt.odb
write_def $top_dir/7_vt.def
write_verilog $top_dir/7_vt.v
file copy -force $top_dir/$input.spef $top_dir/7_vt.spef
file mtime $top_dir/7_vt.spef [clock seconds]
