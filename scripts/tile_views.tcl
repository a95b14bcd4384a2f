source [file join [file dirname [info script]] .. flow common.tcl]

# THE TILE'S TIMING VIEW AT ONE CORNER
# The view is characterized here from the tile's own timing, not written by
# write_timing_model. That command gives every arc as one number at the
# slews of the tile's constraints (a BUFx4 at each data input, no slew at the
# clock pin), gives its clock-to-output arcs the tile's own 5% derate, which
# the top's derate then multiplies, and models each output as its last
# driver alone: inside the top it read the paths into the tiles 36 to 58 ps
# better than flat timing did (Top 09's final database).
#
# Here each arc is a table over the slews that the top can give:
# - setup and hold at each input: over the clock pin's slew and the input's
#   slew, with the tile's derates (the top derates no check arc);
# - clock to each output: over the clock pin's slew and the output's load,
#   with no derate, since the top derates the arc as a cell's;
# - the clock pin's insertion (min and max clock tree path) over its slew.
# Each point is read off the tile's own timing with plain port delays of 0
# and no uncertainty: a setup arc is the period less the input's worst setup
# slack, a hold arc the negated hold slack, an output arc the period less the
# output's setup slack. An input's capacitance is that of its net inside the
# tile, wire included.

set tile_db $::env(TILE_DB)
set tile_spef [file rootname $tile_db].spef
set tile_sdc $::env(TILE_SDC)
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set kit_corner [string tolower [dict get $corner_libs $corner]]
file mkdir $view_dir
set_thread_count $thread_count

# Table indices (ps and fF). The top's leaf buffers give the tile's clock
# pin 8 to 15 ps at SS; wires into the tiles reach 125 ps (Top 09). Before
# the top's tree is built, its bare clock net gives the tile's clock pin a
# slew of a nanosecond or more, at which a timer would extrapolate the
# tables far past what they hold (a clock tree path of 1,039 ps on the
# first try); so each table ends with a row at clamp_slew that repeats the
# last characterized one, and holds flat beyond it.
set clock_slews {4 12 25 50 100}
set clamp_slew 5000
set data_slews {5 15 35 70 140 280}
set loads {2 5 10 20 40 80 160}

# DATABASE AND LIBERTY
# Only this corner is loaded, so that each view gets its own delays.
suppress_message STA 1212
read_db $tile_db
set design [[ord::get_db_block] getName]
foreach lib [liberty_files $corner] {
  read_liberty $lib
}

# CONSTRAINTS
# The clock, the mode and the derates come from the tile's constraints. Its
# port delays, drivers and loads describe one context and are set here point
# by point instead, so they are not taken while it is read.
foreach command {set_driving_cell set_load set_input_delay set_output_delay set_input_transition} {
  rename $command view_kept_$command
  proc $command {args} {}
}
set clock_tree [llength [get_cells -quiet clkbuf_*]]
set ::clock_tree_built $clock_tree
read_sdc $tile_sdc
foreach command {set_driving_cell set_load set_input_delay set_output_delay set_input_transition} {
  rename $command ""
  rename view_kept_$command $command
}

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

# PORTS
set clock [lindex [all_clocks] 0]
set clock_port [get_ports [get_full_name [lindex [get_property $clock sources] 0]]]
set period [get_property $clock period]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni [list [get_full_name $clock_port] VDD VSS]} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
set_clock_latency -source 0 $clock
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs
set_load 0 $inputs

# No path may run from an input straight to an output: the view has no
# combinational arc.
if {[llength [find_timing_paths -from $inputs -to $outputs -path_delay max -unconstrained]]} {
  error "the tile has a path from an input to an output, which the view cannot carry"
}

# INSERTION
# The registers' clock arrivals inside the tile, midway between early and
# late with the tile's derates, as the constraints' mean arrival counts
# them (::clock_arrival, which the tile's constraints source). Their least,
# greatest and mean at each clock slew; the view states the first two as
# the clock pin's min and max clock tree path, and the mean goes to a file
# of its own for the top's tree.
set insertion {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_port
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  dict for {pin corners} $pins {
    dict for {key time} $corners {
      lappend times [sta::time_sta_ui $time]
    }
  }
  if {![llength $times]} {
    set times 0.0
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set insertion $clock_slew [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# SETUP AND HOLD AT THE INPUTS
# checks: {port {edge {setup|hold {values over clock slew, then data slew}}}}
proc port_slack {port property} {
  set slack [get_property $port $property]
  if {$slack eq "" || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

# The top ties last_tile to a constant in each copy, and it selects whether
# north_in feeds the filter window directly (the last tile) or through the
# exchange register. Read with last_tile free, every copy would get the last
# tile's setup at north_in, 10 ps worse than flat timing reads the others.
# So the checks are read with last_tile at 0, at 1 and free; an input whose
# checks differ between 0 and 1 gets a pair of arcs conditioned on
# last_tile, which a timer that propagates the top's constants tells apart,
# and last_tile itself keeps the free reading.
set mode_pin last_tile
if {[get_full_name [get_ports $mode_pin]] ni [lmap port $inputs {get_full_name $port}]} {
  error "the view's checks are conditioned on $mode_pin, which is no input of $design"
}
proc read_checks {} {
  global clock_slews data_slews clock_port inputs period
  set checks {}
  set untimed {}
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    foreach data_slew $data_slews {
      set_input_transition $data_slew $inputs
      foreach port $inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
          set setup [port_slack $port slack_max_$edge]
          set hold [port_slack $port slack_min_$edge]
          if {$setup eq "" || $hold eq ""} {
            dict set untimed $name 1
            continue
          }
          dict lappend checks [list $name $edge setup] [expr {$period - $setup}]
          dict lappend checks [list $name $edge hold] [expr {-$hold}]
        }
      }
    }
  }
  foreach key [dict keys $checks] {
    if {[dict exists $untimed [lindex $key 0]]} {
      dict unset checks $key
    }
  }
  return $checks
}

proc same_values {first second} {
  if {[llength $first] != [llength $second]} {
    return 0
  }
  foreach a $first b $second {
    if {abs($a - $b) > 0.05} {
      return 0
    }
  }
  return 1
}

set free_checks [read_checks]
set mode_checks {}
foreach value {0 1} {
  set_case_analysis $value [get_ports $mode_pin]
  dict set mode_checks $value [read_checks]
}
unset_case_analysis [get_ports $mode_pin]

# checks: {{port edge setup|hold condition} values}, condition "" for none
set checks {}
set untimed {}
set conditioned {}
foreach port $inputs {
  set name [get_full_name $port]
  set split 0
  if {$name ne $mode_pin} {
    foreach key [list [list $name rise setup] [list $name rise hold] [list $name fall setup] [list $name fall hold]] {
      set zero [expr {[dict exists $mode_checks 0 $key] ? [dict get $mode_checks 0 $key] : {}}]
      set one [expr {[dict exists $mode_checks 1 $key] ? [dict get $mode_checks 1 $key] : {}}]
      if {![same_values $zero $one]} {
        set split 1
      }
    }
  }
  foreach edge {rise fall} {
    foreach check {setup hold} {
      set key [list $name $edge $check]
      if {$split} {
        foreach value {0 1} {
          if {[dict exists $mode_checks $value $key]} {
            dict set checks [list $name $edge $check $value] [dict get $mode_checks $value $key]
          }
        }
      } elseif {[dict exists $free_checks $key]} {
        dict set checks [list $name $edge $check ""] [dict get $free_checks $key]
      }
    }
  }
  if {$split} {
    lappend conditioned $name
  }
  if {![dict exists $checks [list $name rise setup ""]] && ![dict exists $checks [list $name rise setup 0]] \
      && ![dict exists $checks [list $name rise setup 1]]} {
    dict set untimed $name 1
  }
}
puts "Views: checks conditioned on $mode_pin at [llength $conditioned] inputs ([join $conditioned {, }])"

# CLOCK TO THE OUTPUTS
# No derate here: the top derates these arcs as a cell's, early and late, as
# flat timing derates each cell on the path. The early path runs 16 to 25 ps
# (SS, Top 09's tile) ahead of the late one, mostly since the kit's input
# capacitances are ranges and the early path sees their low ends. Each
# output therefore gets two arcs, the late path's and the early path's. Two
# plain arcs between the same pins are read as one, so they are kept apart
# by complementary conditions on scan_in, an input that nothing holds
# constant: the timer then reads both, and takes the greater delay for setup
# and the smaller for hold. The condition names no dependence of the delay
# on scan_in; a timer that held scan_in constant would read only one arc.
# How far the early path stands from the late one is written to the log.
set split_pin scan_in
if {[get_full_name [get_ports $split_pin]] ni [lmap port $inputs {get_full_name $port}]} {
  error "the view's arcs are kept apart by $split_pin, which is no input of $design"
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set arcs {}
set early_gap {0.0 none}
# A port's new load reaches its net's delays only once the parasitics are
# read again (the net kept its old timing, up to 45 ps off, on the top), so
# the load is the outer loop and each one reads the extraction afresh.
set_input_transition [lindex $data_slews 0] $inputs
set points {}
foreach load $loads {
  set_load $load $outputs
  if {$extracted} {
    read_spef $tile_spef
  } else {
    estimate_parasitics -placement
  }
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    foreach port $outputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set setup [port_slack $port slack_max_$edge]
        set hold [port_slack $port slack_min_$edge]
        if {$setup eq "" || $hold eq ""} {
          error "no path from the clock reaches output $name ($edge)"
        }
        set late [expr {$period - $setup}]
        if {$late - $hold > [lindex $early_gap 0]} {
          set early_gap [list [expr {$late - $hold}] $name]
        }
        dict set points [list $name $edge $clock_slew $load] \
          [list $late [get_property $port slew_max_$edge] $hold [get_property $port slew_min_$edge]]
      }
    }
  }
}
foreach port $outputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach clock_slew $clock_slews {
      foreach load $loads {
        foreach kind {late late_slew early early_slew} value [dict get $points [list $name $edge $clock_slew $load]] {
          dict lappend arcs [list $name $edge $kind] $value
        }
      }
    }
  }
}
puts [format "Views: the outputs' early paths lie up to %.1f ps before their late ones (%s)" {*}$early_gap]


# CAPACITANCE
# An input's net inside the tile, its loads and wire, with no port load.
set_load 0 [all_inputs]
proc net_capacitance {port} {
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name $port]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} $text -> capacitance]} {
    error "no capacitance read for [get_full_name $port]"
  }
  return $capacitance
}

# LIBERTY
proc numbers {values} {
  return [join [lmap value $values {format %.4f $value}] ", "]
}

# A table's values, a row for each entry of the first index.
proc rows {values width} {
  set rows {}
  for {set start 0} {$start < [llength $values]} {incr start $width} {
    lappend rows "\"[numbers [lrange $values $start [expr {$start + $width - 1}]]]\""
  }
  return [join $rows ", \\\n          "]
}

proc table {kind template index_1 index_2 values} {
  global clock_slews clamp_slew
  # The clock slew index ends with the clamp row, a copy of the last row.
  if {$index_1 eq $clock_slews} {
    set width [expr {[llength $index_2] ? [llength $index_2] : 1}]
    lappend values {*}[lrange $values end-[expr {$width - 1}] end]
    lappend index_1 $clamp_slew
  }
  set text "        $kind\($template) {\n"
  append text "          index_1(\"[numbers $index_1]\");\n"
  if {[llength $index_2]} {
    append text "          index_2(\"[numbers $index_2]\");\n"
    append text "          values([rows $values [llength $index_2]]);\n"
  } else {
    append text "          values(\"[numbers $values]\");\n"
  }
  return "$text        }\n"
}

proc pin_text {port} {
  global checks arcs clock_slews data_slews loads clock_port insertion split_pin mode_pin
  set name [get_full_name $port]
  set text "    pin(\"$name\") {\n"
  if {$name eq [get_full_name $clock_port]} {
    append text "      direction : input;\n      clock : true;\n"
    append text "      capacitance : [format %.4f [net_capacitance $port]];\n"
    foreach path {min max} index {0 2} {
      set values [lmap slew $clock_slews {lindex [dict get $insertion $slew] $index}]
      append text "      timing() {\n        timing_sense : positive_unate;\n        timing_type : ${path}_clock_tree_path;\n"
      append text [table cell_rise tree_template $clock_slews {} $values]
      append text [table cell_fall tree_template $clock_slews {} $values]
      append text "      }\n"
    }
  } elseif {[get_property $port direction] eq "input"} {
    append text "      direction : input;\n"
    append text "      capacitance : [format %.4f [net_capacitance $port]];\n"
    foreach condition {"" 0 1} {
      if {![dict exists $checks [list $name rise setup $condition]]} {
        continue
      }
      foreach check {hold setup} {
        append text "      timing() {\n        related_pin : \"[get_full_name $clock_port]\";\n"
        append text "        timing_type : ${check}_rising;\n"
        if {$condition ne ""} {
          append text "        when : \"[expr {$condition ? "" : "!"}]$mode_pin\";\n"
          append text "        sdf_cond : \"$mode_pin == 1'b$condition\";\n"
        }
        foreach edge {rise fall} {
          append text [table ${edge}_constraint check_template $clock_slews $data_slews \
            [dict get $checks [list $name $edge $check $condition]]]
        }
        append text "      }\n"
      }
    }
  } else {
    append text "      direction : output;\n      capacitance : 0.0000;\n"
    foreach path {late early} value {1 0} {
      append text "      timing() {\n        related_pin : \"[get_full_name $clock_port]\";\n"
      append text "        timing_type : rising_edge;\n"
      append text "        when : \"[expr {$value ? "" : "!"}]$split_pin\";\n"
      append text "        sdf_cond : \"$split_pin == 1'b$value\";\n"
      foreach edge {rise fall} {
        append text [table cell_$edge delay_template $clock_slews $loads [dict get $arcs [list $name $edge $path]]]
        append text [table ${edge}_transition delay_template $clock_slews $loads \
          [dict get $arcs [list $name $edge ${path}_slew]]]
      }
      append text "      }\n"
    }
  }
  return "$text    }\n"
}

set buses {}
set singles {}
foreach port [concat [list $clock_port] $inputs $outputs] {
  set name [get_full_name $port]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base [list $bit $port]
  } else {
    lappend singles $port
  }
}

set block [ord::get_db_block]
set die [$block getDieArea]
set area [expr {double([$die dx]) * [$die dy] / pow([$block getDbUnitsPerMicron], 2)}]
set lib_name ${design}_$kit_corner
set text "/* Timing view of $design at the $kit_corner corner, written by scripts/tile_views.tcl\n"
append text "   from [file tail $tile_db] and its extraction. Generated; do not edit. */\n"
append text "library ($lib_name) {\n"
append text "  delay_model : table_lookup;\n  simulation : false;\n"
append text "  capacitive_load_unit (1,fF);\n  leakage_power_unit : 1pW;\n  current_unit : \"1mA\";\n"
append text "  pulling_resistance_unit : \"1kohm\";\n  time_unit : \"1ps\";\n  voltage_unit : \"1v\";\n"
foreach threshold {input_threshold_pct output_threshold_pct} {
  foreach edge {rise fall} {
    append text "  ${threshold}_$edge : 50;\n"
  }
}
foreach edge {rise fall} {
  append text "  slew_lower_threshold_pct_$edge : 10;\n  slew_upper_threshold_pct_$edge : 90;\n"
}
append text "  slew_derate_from_library : 1.0;\n"
foreach {template variables indices} [list \
    check_template {related_pin_transition constrained_pin_transition} [list [concat $clock_slews $clamp_slew] $data_slews] \
    delay_template {input_net_transition total_output_net_capacitance} [list [concat $clock_slews $clamp_slew] $loads] \
    tree_template {input_net_transition} [list [concat $clock_slews $clamp_slew]]] {
  append text "  lu_table_template($template) {\n"
  foreach variable $variables number {1 2} {
    if {$variable ne ""} {
      append text "    variable_$number : $variable;\n"
    }
  }
  foreach index $indices number {1 2} {
    if {$index ne ""} {
      append text "    index_$number\(\"[numbers $index]\");\n"
    }
  }
  append text "  }\n"
}
foreach base [lsort [dict keys $buses]] {
  set bits [lmap entry [dict get $buses $base] {lindex $entry 0}]
  set from [tcl::mathfunc::max {*}$bits]
  set to [tcl::mathfunc::min {*}$bits]
  append text "  type (\"$base\") {\n    base_type : array;\n    data_type : bit;\n"
  append text "    bit_width : [expr {$from - $to + 1}];\n    bit_from : $from;\n    bit_to : $to;\n  }\n"
}
append text "  cell (\"$design\") {\n    area : [format %.3f $area];\n    is_macro_cell : true;\n"
foreach port $singles {
  append text [pin_text $port]
}
foreach supply {VDD VSS} {
  append text "    pin(\"$supply\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
}
foreach base [lsort [dict keys $buses]] {
  set entries [lsort -integer -decreasing -index 0 [dict get $buses $base]]
  set direction [get_property [lindex $entries 0 1] direction]
  append text "    bus(\"$base\") {\n      bus_type : $base;\n      direction : $direction;\n"
  foreach entry $entries {
    append text [pin_text [lindex $entry 1]]
  }
  append text "    }\n"
}
append text "  }\n}\n"
set lib_file $view_dir/$lib_name.lib
set handle [open $lib_file w]
puts -nonewline $handle $text
close $handle

# The mean insertion, for the top's tree.
set handle [open $view_dir/$lib_name.insertion w]
puts $handle "# clock pin slew (ps), least, mean and greatest register clock arrival (ps) of $design at $kit_corner; written by scripts/tile_views.tcl"
foreach clock_slew $clock_slews {
  puts $handle [format "%s %.2f %.2f %.2f" $clock_slew {*}[dict get $insertion $clock_slew]]
}
close $handle
puts "Views: $lib_file, [expr {[llength $inputs] - [dict size $untimed]}] inputs with checks, [expr {[dict size $arcs] / 8}] outputs, [dict size $untimed] inputs untimed ([join [dict keys $untimed] {, }])"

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
