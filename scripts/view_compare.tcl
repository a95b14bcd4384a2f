# THE TOP'S READING OF THE TILE BOUNDARY, THROUGH THE TILE'S VIEW OR FLAT
# One session reads one mode at one corner, in one of two ways:
#   READING=view  in openroad, the top's final database (TOP_DB) with the
#                 tile as its timing view, as sign-off and the top's own
#                 sessions read it: the port budgets' reference is ranked
#                 among the top's own registers, the macros left out;
#   READING=flat  in sta, the top's and the tile's netlists and extractions,
#                 every tile copy under its instance path, as flat timing
#                 reads it, with the same reference (flat_reference.tcl).
# It writes, for each class of path across a tile's edge, the worst setup
# and the worst hold slack to ROWS (one line a class: name, setup, hold, and
# the worst path's ends). scripts/view_compare.py sets two such files side
# by side.
source [file join [file dirname [info script]] .. flow top setup.tcl]

set reading $::env(READING)
set mode $::env(MODE)
set corner $::env(CORNER)
set rows_file $::env(ROWS)
file mkdir [file dirname $rows_file]

# LIBRARIES, NETLISTS AND PARASITICS
set top_spef $::env(TOP_SPEF)
switch $reading {
  view {
    suppress_message STA 1212
    open_top_stage $::env(TOP_DB) [list $corner]
    read_spef $top_spef
  }
  flat {
    suppress_msg 1212
    foreach lib [liberty_files $corner] {
      read_liberty $lib
    }
    read_liberty $platform_dir/lib/NLDM/$sram_name.lib
    read_verilog $::env(TILE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design txm
    read_spef $top_spef
    foreach column {x y} {
      foreach tile [tiles $column] {
        read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
      }
    }
  }
  default {
    error "READING is view or flat, not $reading"
  }
}

# CONSTRAINTS
# As flat timing and sign-off read them: the SDC of the mode, clocks
# propagated, and the top's extraction read once more for the port loads.
# Flat, the port budgets count from the same reference as in sign-off
# (scripts/flat_reference.tcl).
# Flat, the nets across a tile pin come joined (scripts/spef_stitch.py).
set ::clock_tree_built 1
if {$reading eq "flat"} {
  source [file join [file dirname [info script]] flat_reference.tcl]
}
read_constraints $repo_dir/constraints/txm_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $top_spef
if {$reading eq "flat"} {
  read_spef $::env(BOUNDARY_SPEF)
  set references [array get ::flat_reference_chosen]
} else {
  set references [array get ::clock_arrival::chosen]
}
puts "VIEWCOMPARE REFERENCE: $references"
if {$mode eq "shift"} {
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1521
  } else {
    suppress_msg 1521
  }
  set_logic_dc [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "name == SE"]
}

# CLASSES
# Each class is named by the tile pins that its paths cross, which both
# readings have: a pin of the view's cell, or the hierarchical pin of the
# tile's copy.
set rows {}
proc record {name args} {
  set row [list $name]
  set ends ""
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
    if {![llength $paths]} {
      error "$::reading reading finds no $side path for $name"
    }
    set worst [lindex [lsort -real -index 0 [lmap path $paths {
      list [get_property $path slack] $path
    }]] 0 1]
    lappend row [format %.1f [get_property $worst slack]]
    append ends [expr {$side eq "max" ? "" : " | "}] \
      "[get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
  }
  lappend ::rows [lappend row $ends]
}

proc all_tile_pins {column pattern {rows {0 1 2 3 4 5 6 7}}} {
  set pins {}
  foreach row $rows {
    lappend pins {*}[tile_pins $column $row $pattern]
  }
  return $pins
}

foreach column {x y} {
  if {$mode eq "func"} {
    # Quadrant loop: the accumulator into each tile's offset input, and the
    # tiles' sums into the accumulator's state.
    for {set row 0} {$row < 8} {incr row} {
      record "quadrant offset to $column$row" -through [tile_pins $column $row qoff_in*]
    }
    set state [registers_driving [tile_pins $column 0 qoff_in*]]
    record "quadrant state $column" -through [all_tile_pins $column qsum_out*] \
      -to [get_pins -of_objects $state -filter "direction == input && name == D"]

    # Wraps and the neighbour exchange between tiles k and k+1. Each class
    # is named by the receiving tile's pins alone, which only its sender
    # drives: where the two tiles' pins share a net with no cell between
    # them, a second -through would match nothing.
    record "north wrap $column" -through [tile_pins $column 7 north_in*]
    set wrap [registers_driving [tile_pins $column 0 south_in*]]
    record "south wrap $column, tile 7 to register" -through [tile_pins $column 7 north_out*] \
      -to [get_pins -of_objects $wrap -filter "direction == input && name == D"]
    record "south wrap $column, register to tile 0" -from [get_pins -of_objects $wrap -filter "name == CLK"] \
      -through [tile_pins $column 0 south_in*]
    record "neighbour north-going $column" -through [all_tile_pins $column south_in* {1 2 3 4 5 6 7}]
    record "neighbour south-going $column" -through [all_tile_pins $column north_in* {0 1 2 3 4 5 6}]

    # Symbols and coefficients from the framers and the coefficient store.
    record "symbols to $column tiles" -through [all_tile_pins $column sym_*]
    record "coefficients to $column tiles" -through [all_tile_pins $column coef_*]

    # Samples to the output strip.
    record "tile $column to output" -through [all_tile_pins $column samp_*]

    # Resets.
    record "resets to $column tiles" -through [concat [all_tile_pins $column rst_n] [all_tile_pins $column cfg_rst_n]]
  }

  # Scan: into each column's tiles and out of them.
  record "scan into $column tiles" -through [all_tile_pins $column scan_in]
  record "scan out of $column tiles" -through [all_tile_pins $column scan_out]
}

set file [open $rows_file w]
puts $file "# $reading reading, $mode mode, $corner corner"
foreach row $rows {
  puts $file [join $row \t]
}
close $file
puts "VIEWCOMPARE ROWS: [llength $rows] classes, $reading $mode $corner"
