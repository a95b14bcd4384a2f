source [file join [file dirname [info script]] .. flow top setup.tcl]
set stage $::env(STAGE)
set corner $::env(VIEW_CORNER)
set out $::env(HANDOFF_DIR)
set kit_corner [string tolower [dict get $corner_libs $corner]]
file mkdir $out

# One corner a session: with several loaded, the fast view got the slow
# clock-to-output delays and lost its hold.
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

# Clock, mode and derates come from the func constraints. Their port delays,
# drivers and loads describe one context and are set point by point below,
# so they are dropped while the file is read. Each port's clock is kept.
set port_clocks {}
proc note_port_clock {arguments} {
  set index [lsearch -exact $arguments -clock]
  if {$index < 0} {
    return
  }
  set clock [lindex $arguments [expr {$index + 1}]]
  foreach port [lindex $arguments end] {
    dict set ::port_clocks [get_full_name $port] $clock
  }
}
set context_commands {set_driving_cell set_load set_input_delay set_output_delay set_input_transition}
foreach command $context_commands {
  rename $command view_kept_$command
}
proc set_input_delay {args} {note_port_clock $args}
proc set_output_delay {args} {note_port_clock $args}
proc set_driving_cell {args} {}
proc set_load {args} {}
proc set_input_transition {args} {}
read_sdc $repo_dir/constraints/txm_func.sdc
foreach command $context_commands {
  rename $command ""
  rename view_kept_$command $command
}
set_propagated_clock [all_clocks]

# scan_en is freed, so that the chip can time it at speed. scan_mode stays
# at 0: freed, it would put clk on the register clock's tree.
unset_case_analysis [get_ports scan_en]
set held_ports [dict create scan_mode "static mode pin, held at 0 by the func constraints"]

# No uncertainty, derates kept. Each port's edge counts from the clock's edge
# at the clk port. For the register clock OpenSTA would add the clock's own
# source latency (clk to the register clock mux, 358 ps at SS), so the port
# delays include it, and it would credit the mux's early/late spread (49 ps)
# as reconvergence pessimism although an ideal port edge shares no clock path
# with the block. Reconvergence is off; no other port path has any.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
sta::set_crpr_enabled 0

# PORTS
set clock_port [get_ports clk]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk VDD VSS}} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
set register_clock reg_clk
foreach port [concat $inputs $outputs] {
  set name [get_full_name $port]
  if {![dict exists $port_clocks $name]} {
    dict set port_clocks $name clk
  }
  set clock [dict get $port_clocks $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock -source_latency_included $port
  } else {
    set_output_delay 0 -clock $clock -source_latency_included $port
  }
}
proc port_period {port} {
  return [get_property [get_clocks [dict get $::port_clocks [get_full_name $port]]] period]
}
set_load 0 $inputs

# Table indices (ps and fF) span what a chip can give: a clk slew of 5 to
# 100 ps, input slews of 5 to 300 ps and loads of 1 to 160 fF. Points are
# closer at small values, where the curves bend most. The output drivers'
# delay bends at high load too: with points at 90 and 160 fF, a load of 120
# fF read s_axis_tready 6 ps off flat timing, so the load index is spaced
# by 30 fF at its top.
set clock_slews {5 10 20 40 70 100}
set clamp_slew 5000
set data_slews {5 15 35 70 140 220 300}
set loads {1 3 8 20 40 70 100 130 160}
set_input_transition [lindex $clock_slews 0] $clock_port
set_input_transition [lindex $data_slews 0] $inputs
set_load [lindex $loads 0] $outputs

if {[llength [find_timing_paths -from $inputs -to $outputs -path_delay max -unconstrained]]} {
  error "txm has a path from an input to an output, which the view cannot carry"
}

# PORTS WITHOUT PATHS
# A port that no path reaches has no arc. Each is named in the log with the
# reason. A port of the register clock must meet only that clock inside, as
# the chip times it with a multicycle on clk.
set untimed [dict create]
proc port_paths {port side} {
  if {$side eq "from"} {
    return [find_timing_paths -from $port -path_delay min_max -group_path_count 1]
  }
  return [find_timing_paths -to $port -path_delay min_max -group_path_count 1]
}
foreach port [concat $inputs $outputs] {
  set name [get_full_name $port]
  set side [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
  set paths [port_paths $port $side]
  if {![llength $paths]} {
    if {[dict exists $held_ports $name]} {
      dict set untimed $name [dict get $held_ports $name]
    } elseif {$side eq "from"} {
      dict set untimed $name "no register inside takes it"
    } else {
      dict set untimed $name "constant, no register inside drives it"
    }
    continue
  }
  if {[dict get $port_clocks $name] ne $register_clock} continue
  foreach path $paths {
    foreach end {startpoint_clock endpoint_clock} {
      set clock [get_name [get_property $path $end]]
      if {$clock ne $register_clock} {
        error "$name is on $register_clock but meets $clock inside, which one multicycle on clk cannot state"
      }
    }
  }
}
dict for {name reason} $untimed {
  puts "Views: $name has no arc: $reason"
}

proc port_slack {port property} {
  set slack [get_property $port $property]
  if {$slack eq "" || abs($slack) > 1e20} {
    error "[get_full_name $port] has no $property"
  }
  return $slack
}

# OpenSTA keeps the register clock's source latency from the clk slew it
# first timed (4.7 ps off at the AXI4-Lite inputs for a change from 5 to 20
# ps), so every delay is timed again after the clk slew changes.
proc set_clock_slew {slew} {
  set_input_transition $slew $::clock_port
  sta::delays_invalid
}

# INSERTION
# The register clock arrivals of both clocks behind the clk port, midway
# between early and late with the block's derates, the SRAMs and tiles left
# out as macros.
set insertion {}
foreach clock_slew $clock_slews {
  set_clock_slew $clock_slew
  set times {}
  foreach clock [list clk $register_clock] {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      dict for {key time} $corners {
        lappend times [sta::time_sta_ui $time]
      }
    }
  }
  if {![llength $times]} {
    error "no register clock arrival read at a clock slew of $clock_slew ps"
  }
  dict set insertion $clock_slew [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# SETUP AND HOLD AT THE INPUTS
# checks: {{port edge setup|hold} {values over clock slew, then data slew}}
set timed_inputs {}
set timed_outputs {}
foreach port [concat $inputs $outputs] {
  if {![dict exists $untimed [get_full_name $port]]} {
    lappend timed_[expr {[get_property $port direction] eq "input" ? "inputs" : "outputs"}] $port
  }
}
set checks {}
foreach clock_slew $clock_slews {
  set_clock_slew $clock_slew
  foreach data_slew $data_slews {
    set_input_transition $data_slew $inputs
    foreach port $timed_inputs {
      set name [get_full_name $port]
      set period [port_period $port]
      foreach edge {rise fall} {
        dict lappend checks [list $name $edge setup] [expr {$period - [port_slack $port slack_max_$edge]}]
        dict lappend checks [list $name $edge hold] [expr {-[port_slack $port slack_min_$edge]}]
      }
    }
  }
}

# CLOCK TO THE OUTPUTS
# The late path for the late view and the early path for the early view,
# each with its own transition. After a port load changes, OpenSTA keeps the
# port net's old timing, which no invalidation of the delays cures (45 ps off
# for 1 to 20 fF), so the extraction is read again at each load. The values
# are kept load by load and turned around when written.
set arcs {}
set early_gap {0.0 none}
set_input_transition [lindex $data_slews 0] $inputs
foreach load $loads {
  set_load $load $outputs
  read_spef $top_dir/$stage.spef
  foreach clock_slew $clock_slews {
    set_clock_slew $clock_slew
    foreach port $timed_outputs {
      set name [get_full_name $port]
      set period [port_period $port]
      foreach edge {rise fall} {
        set late [expr {$period - [port_slack $port slack_max_$edge]}]
        set early [port_slack $port slack_min_$edge]
        if {$late - $early > [lindex $early_gap 0]} {
          set early_gap [list [expr {$late - $early}] $name]
        }
        dict lappend arcs [list $name $edge late] $late
        dict lappend arcs [list $name $edge late_slew] [get_property $port slew_max_$edge]
        dict lappend arcs [list $name $edge early] $early
        dict lappend arcs [list $name $edge early_slew] [get_property $port slew_min_$edge]
      }
    }
  }
}
dict for {key values} $arcs {
  set turned {}
  for {set row 0} {$row < [llength $clock_slews]} {incr row} {
    for {set column 0} {$column < [llength $loads]} {incr column} {
      lappend turned [lindex $values [expr {$column * [llength $clock_slews] + $row}]]
    }
  }
  dict set arcs $key $turned
}
puts [format "Views: the outputs' early paths lie up to %.1f ps before their late ones (%s)" {*}$early_gap]

# READ BACK
# One grid point again, every port against its table, to catch stale timing.
set point {2 3 3}
lassign $point clock_index data_index load_index
set_clock_slew [lindex $clock_slews $clock_index]
set_input_transition [lindex $data_slews $data_index] $inputs
set_load [lindex $loads $load_index] $outputs
read_spef $top_dir/$stage.spef
set worst {0.0 none}
foreach port [concat $timed_inputs $timed_outputs] {
  set name [get_full_name $port]
  set period [port_period $port]
  if {[get_property $port direction] eq "input"} {
    set index [expr {$clock_index * [llength $data_slews] + $data_index}]
    set pairs [list [expr {$period - [port_slack $port slack_max_rise]}] [list $name rise setup] \
      [expr {-[port_slack $port slack_min_rise]}] [list $name rise hold]]
  } else {
    set index [expr {$clock_index * [llength $loads] + $load_index}]
    set pairs [list [expr {$period - [port_slack $port slack_max_rise]}] [list $name rise late] \
      [port_slack $port slack_min_rise] [list $name rise early]]
  }
  foreach {value key} $pairs {
    set table [expr {[dict exists $checks $key] ? [dict get $checks $key] : [dict get $arcs $key]}]
    set off [expr {abs($value - [lindex $table $index])}]
    if {$off > [lindex $worst 0]} {
      set worst [list $off $name]
    }
  }
}
if {[lindex $worst 0] > 0.05} {
  error [format "read back at one grid point, %s parts from its table by %.2f ps" [lindex $worst 1] [lindex $worst 0]]
}
puts [format "Views: read back at one grid point, every port within %.3f ps of its tables" [lindex $worst 0]]

# CAPACITANCE
# An input's net inside the block, its loads and wire, with no port load.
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
set capacitances {}
foreach port [concat [list $clock_port] $inputs] {
  dict set capacitances [get_full_name $port] [format %.4f [net_capacitance $port]]
}

# LIBERTY
proc numbers {values} {
  return [join [lmap value $values {format %.4f $value}] ", "]
}

proc rows {values width} {
  set rows {}
  for {set start 0} {$start < [llength $values]} {incr start $width} {
    lappend rows "\"[numbers [lrange $values $start [expr {$start + $width - 1}]]]\""
  }
  return [join $rows ", \\\n          "]
}

# Past the last clock slew a table holds flat: the clamp row repeats the last
# one. Before the chip's tree is built its clock net can give the clk pin a
# slew of a nanosecond, far past what the tables hold.
proc table {kind template index_1 index_2 values} {
  global clock_slews clamp_slew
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

proc pin_text {port path} {
  global checks arcs clock_slews data_slews loads clock_port insertion capacitances untimed
  set name [get_full_name $port]
  set text "    pin(\"$name\") {\n"
  if {$name eq [get_full_name $clock_port]} {
    append text "      direction : input;\n      clock : true;\n"
    append text "      capacitance : [dict get $capacitances $name];\n"
    foreach tree {min max} index {0 1} {
      set values [lmap slew $clock_slews {lindex [dict get $insertion $slew] $index}]
      append text "      timing() {\n        timing_sense : positive_unate;\n        timing_type : ${tree}_clock_tree_path;\n"
      append text [table cell_rise tree_template $clock_slews {} $values]
      append text [table cell_fall tree_template $clock_slews {} $values]
      append text "      }\n"
    }
  } elseif {[get_property $port direction] eq "input"} {
    append text "      direction : input;\n"
    append text "      capacitance : [dict get $capacitances $name];\n"
    if {![dict exists $untimed $name]} {
      foreach check {hold setup} {
        append text "      timing() {\n        related_pin : \"clk\";\n"
        append text "        timing_type : ${check}_rising;\n"
        foreach edge {rise fall} {
          append text [table ${edge}_constraint check_template $clock_slews $data_slews \
            [dict get $checks [list $name $edge $check]]]
        }
        append text "      }\n"
      }
    }
  } else {
    append text "      direction : output;\n      capacitance : 0.0000;\n"
    if {![dict exists $untimed $name]} {
      append text "      timing() {\n        related_pin : \"clk\";\n"
      append text "        timing_type : rising_edge;\n"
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
set register_ports [lsort [dict keys [dict filter $port_clocks value $register_clock]]]

foreach path {late early} {
  set lib_name txm_${kit_corner}_$path
  set other [expr {$path eq "late" ? "early" : "late"}]
  set text "/* Timing view of txm at the $kit_corner corner, $path paths, written by scripts/handoff_views.tcl\n"
  append text "   from $stage.odb and its extraction. Generated; do not edit.\n\n"
  append text "   Read it with read_liberty -[expr {$path eq "late" ? "max" : "min"}] and the $other view with\n"
  append text "   -[expr {$path eq "late" ? "min" : "max"}]. Both carry the same setup and hold tables.\n"
  append text "   Every arc already holds the block's own derates (5% on cells and nets each\n"
  append text "   way, 10% on the SRAMs) and no clock uncertainty, so the chip must not\n"
  append text "   derate txm again (txm_chip.sdc sets its derate to 1.0).\n"
  append text "   The ports of the register clock (reg_rst_n and s_axil_*) are written\n"
  append text "   against clk and must be timed with a multicycle of 2 for setup and 1 for\n"
  append text "   hold (txm_chip.sdc).\n"
  dict for {name reason} $untimed {
    append text "   No arc on $name: $reason.\n"
  }
  append text "*/\n"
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
  append text "  cell (\"txm\") {\n    area : [format %.3f $area];\n    is_macro_cell : true;\n"
  foreach port $singles {
    append text [pin_text $port $path]
  }
  foreach supply {VDD VSS} {
    append text "    pin(\"$supply\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
  }
  foreach base [lsort [dict keys $buses]] {
    set entries [lsort -integer -decreasing -index 0 [dict get $buses $base]]
    set direction [get_property [lindex $entries 0 1] direction]
    append text "    bus(\"$base\") {\n      bus_type : $base;\n      direction : $direction;\n"
    foreach entry $entries {
      append text [pin_text [lindex $entry 1] $path]
    }
    append text "    }\n"
  }
  append text "  }\n}\n"
  set handle [open $out/$lib_name.lib w]
  puts -nonewline $handle $text
  close $handle
}
puts "Views: $out/txm_${kit_corner}_{late,early}.lib, [llength $timed_inputs] inputs with checks,\
  [llength $timed_outputs] outputs with arcs, [dict size $untimed] ports without ([join [dict keys $untimed] {, }])"

# CHIP CONSTRAINTS AND ABSTRACT
# These do not depend on the corner and are written by the slow session.
# A bus is named by its base and a star, which matches no other port of txm.
if {$corner eq "slow"} {
  set patterns [dict create input {} output {}]
  foreach name $register_ports {
    set pattern u_txm/[regsub {\[\d+\]$} $name *]
    set direction [get_property [get_ports $name] direction]
    # An input without checks is no endpoint, and a multicycle to it draws
    # a warning in the chip.
    if {$direction eq "input" && [dict exists $untimed $name]} continue
    if {$pattern ni [dict get $patterns $direction]} {
      dict lappend patterns $direction $pattern
    }
  }
  set handle [open $out/txm_chip.sdc w]
  puts $handle "# txm in the chip, instance u_txm; written by scripts/handoff_views.tcl"
  puts $handle ""
  puts $handle "# REGISTER CLOCK PORTS"
  puts $handle "# txm clocks these on every second clk edge, those that reg_phase marks."
  puts $handle "# The multipliers count periods of clk, on which the views time these ports,"
  puts $handle "# so that they hold with the master on clk or on its own register clock."
  puts $handle "set_multicycle_path -setup -end 2 -to \[get_pins {[dict get $patterns input]}\]"
  puts $handle "set_multicycle_path -hold -end 1 -to \[get_pins {[dict get $patterns input]}\]"
  puts $handle "set_multicycle_path -setup -start 2 -through \[get_pins {[dict get $patterns output]}\]"
  puts $handle "set_multicycle_path -hold -start 1 -through \[get_pins {[dict get $patterns output]}\]"
  puts $handle ""
  puts $handle "# DERATES"
  puts $handle "# The views already hold the block's own derates."
  puts $handle "set_timing_derate -early -cell_delay 1.0 \[get_cells u_txm\]"
  puts $handle "set_timing_derate -late -cell_delay 1.0 \[get_cells u_txm\]"
  puts $handle "set_timing_derate -early -cell_check 1.0 \[get_cells u_txm\]"
  puts $handle "set_timing_derate -late -cell_check 1.0 \[get_cells u_txm\]"
  close $handle

  write_abstract_lef -bloat_occupied_layers $out/txm.lef
}
