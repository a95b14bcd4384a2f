set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common.tcl
source $flow_dir/vt_swap.tcl
set repo_dir [file dirname $flow_dir]
set tile_dir $::env(TILE_DIR)

# MARGINS
# Every swap moves all sixteen tiles at once, and flat timing of the top
# reads a tile's hold 4 to 6 ps worse than the tile alone. A move to a
# slower flavor may not take a path under 20 ps of setup, a move to SLVT not
# under the 2 ps target, and no move may take a path under 6 ps of hold. A
# path already under its floor may not get worse. Slack is judged to 0.01 ps.
set setup_margin 20
set hold_margin 6
set setup_target 2
set tolerance 0.01

# TIMING OF ONE MODE
# OpenSTA here times one mode a session, and this session is in func mode,
# so every mode is timed from the written files in a session of its own.
# With keep, the session also names the cells that can move a hold path
# under that many ps, and gives every cell's worst hold slack, a line each,
# since the log breaks long lines.
proc mode_timing {odb spef mode {keep ""}} {
  global flow_dir repo_dir thread_count
  set script [string map [list @FLOW@ $flow_dir @REPO@ $repo_dir @ODB@ $odb @SPEF@ $spef @MODE@ $mode @KEEP@ $keep] {
  # The session reads its commands from a pipe and would carry on past an
  # error, so any error ends it with an exit status.
  if {[catch {
    source @FLOW@/common.tcl
    source @FLOW@/vt_swap.tcl
    suppress_message STA 1111
    open_stage @ODB@ {slow fast}
    set ::clock_tree_built 1
    read_constraints @REPO@/constraints/txm_tile_@MODE@.sdc
    foreach corner {slow fast} {
      read_spef -corner $corner @SPEF@
    }
    if {"@MODE@" eq "shift"} {
      suppress_message STA 1521
      set_logic_dc [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"]
    }
    foreach corner {slow fast} {
      set scene [sta::find_scene $corner]
      puts "VT-TIMING $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]"
    }
    puts "VT-ELECTRICAL [llength [vt_electrical_violators]]"
    if {"@KEEP@" ne ""} {
      foreach name [vt_hold_cells @KEEP@] {
        puts [list VT-KEEP $name]
      }
      foreach inst [[ord::get_db_block] getInsts] {
        if {[vt_logic [$inst getMaster]]} {
          puts [list VT-HOLD [$inst getName] [vt_cell_slack [$inst getName] min]]
        }
      }
    }
  } message]} {
    puts "VT-ERROR $message"
    exit 1
  }
  }]
  set output [exec openroad -no_init -no_splash -exit -threads $thread_count << $script 2>@1]

  set figures {}
  foreach line [split $output \n] {
    switch -glob -- $line {
      "VT-TIMING *" {
        lassign $line -> corner setup hold
        dict set figures $corner [list $setup $hold]
      }
      "VT-ELECTRICAL *" {
        dict set figures electrical [lindex $line 1]
      }
      "VT-KEEP *" {
        dict lappend figures keep [lindex $line 1]
      }
      "VT-HOLD *" {
        dict set figures hold [lindex $line 1] [lindex $line 2]
      }
    }
  }
  foreach key [concat slow fast electrical [expr {$keep ne "" ? "keep hold" : ""}]] {
    if {![dict exists $figures $key]} {
      error "timing $mode on [file tail $odb] gave no $key figure:\n$output"
    }
  }
  return $figures
}

# BEFORE
set before [dict create]
dict set before shift [mode_timing $tile_dir/7_eco.odb $tile_dir/7_eco.spef shift $hold_margin]
set keep [dict get $before shift keep]
puts "VT: shift mode keeps [llength $keep] cells on its hold paths under $hold_margin ps"

suppress_message STA 1111
open_stage $tile_dir/7_eco.odb {slow fast}
set ::clock_tree_built 1
read_constraints $repo_dir/constraints/txm_tile_func.sdc

# PARASITICS
# The kit has one set of RC rules, so the routed extraction serves both corners.
foreach corner {slow fast} {
  read_spef -corner $corner $tile_dir/7_eco.spef
}
puts "VT: before [vt_counts]"

# REGISTERS
# Registers keep their flavor. Their clock pins load the tree's leaves, and
# when 1,198 of them moved to RVT the mean clock arrival moved, sign-off's
# single-corner sessions picked other registers to count the port budgets
# from, and setup at SS read 1.8 ps less and hold at FF 0.03 ps less there.
foreach inst [all_registers -cells] {
  lappend keep [vt_name $inst]
}

# RECOVERY
# SLVT cells that can't reach RVT try LVT. Paths left under the setup target
# then get SLVT cells where their hold allows in both modes.
set floors [vt_floors $setup_margin $hold_margin $tolerance]
set moved [vt_recover R {L SL} $floors {2000 500 100} $keep]
puts "VT: $moved cells to RVT, [vt_counts]"
set moved [vt_recover L SL $floors {100} $keep]
puts "VT: $moved cells from SLVT to LVT, [vt_counts]"
set moved [vt_speed_up SL $setup_target $floors [dict get $before shift hold]]
puts "VT: $moved cells to SLVT, [vt_counts]"

# After thousands of swaps, worst_slack_scene once read -868 ps at SS in this
# session while the paths themselves and a fresh session read +2.1 ps. The
# summary is therefore taken from the worst paths.
foreach corner {slow fast} {
  set figures {}
  foreach side {max min} {
    set slacks [lmap end [find_timing_paths -path_delay $side -scenes $corner] {sta::time_sta_ui [$end slack]}]
    lappend figures [tcl::mathfunc::min {*}$slacks]
  }
  puts [format "VT: %s, setup %.2f ps, hold %.2f ps" $corner {*}$figures]
}

# OUTPUTS
write_db $tile_dir/8_vt.odb
write_def $tile_dir/8_vt.def
write_verilog $tile_dir/8_vt.v

# PARASITICS
# No wire or cell has moved, so the extraction must equal 7_eco.spef but for
# its date and the cell names of its pins (checked below).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $tile_dir/8_vt.spef

# CHECK
# Setup at SS may not fall under the target unless it started there, and
# hold at FF may not get worse, nor any slack negative. Every fault is
# listed before the stage fails.
set faults {}
set texts {}
foreach spef [list $tile_dir/7_eco.spef $tile_dir/8_vt.spef] {
  set file [open $spef]
  set text [regsub {\*DATE "[^"]*"} [read $file] {}]
  close $file
  lappend texts [regsub -all -line {(\*D \S+_ASAP7_75t_)(R|L|SL)$} $text {\1}]
}
if {[lindex $texts 0] ne [lindex $texts 1]} {
  lappend faults "8_vt.spef differs from 7_eco.spef beyond its date and cell names"
}
unset texts

dict set before func [mode_timing $tile_dir/7_eco.odb $tile_dir/7_eco.spef func]
foreach mode {func shift} {
  set after [mode_timing $tile_dir/8_vt.odb $tile_dir/8_vt.spef $mode]
  lassign [dict get $before $mode slow] setup_before
  lassign [dict get $before $mode fast] -> hold_before
  lassign [dict get $after slow] setup slow_hold
  lassign [dict get $after fast] fast_setup hold
  puts [format "VT: %s mode, setup at SS %.2f ps (was %.2f), hold at FF %.2f ps (was %.2f)" \
    $mode $setup $setup_before $hold $hold_before]
  if {$setup < min($setup_target, $setup_before) - $tolerance} {
    lappend faults [format "%s setup at SS %.2f ps, was %.2f" $mode $setup $setup_before]
  }
  # Hold may give way down to the margin that every swap keeps.
  if {$hold < min($hold_margin, $hold_before) - $tolerance} {
    lappend faults [format "%s hold at FF %.2f ps, was %.2f" $mode $hold $hold_before]
  }
  if {min($setup, $slow_hold, $fast_setup, $hold) < 0} {
    lappend faults "$mode has negative slack"
  }
  if {[dict get $after electrical]} {
    lappend faults "$mode has [dict get $after electrical] pins over their slew or capacitance limit"
  }
}
if {[llength $faults]} {
  error "after the Vt recovery:\n[join $faults \n]"
}
