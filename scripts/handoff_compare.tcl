source [file join [file dirname [info script]] .. flow top setup.tcl]

set reading $::env(READING)
set corner $::env(CORNER)
set rows_file $::env(ROWS)
file mkdir [file dirname $rows_file]
set master_clock [expr {[info exists ::env(MASTER_CLOCK)] ? $::env(MASTER_CLOCK) : "clk"}]
if {$master_clock ni {clk reg_clk}} {
  error "MASTER_CLOCK is clk or reg_clk, not $master_clock"
}
if {$master_clock ne "clk" && $reading ne "chip"} {
  error "MASTER_CLOCK=$master_clock needs the chip reading, since flat timing takes its port clocks from txm_func.sdc"
}

# Contexts: clk slew, input slew (ps) and output load (fF), none of them on
# a grid point of the views' tables.
set contexts {
  1 {9 20 5}
  2 {60 150 60}
  3 {28 260 120}
}

set classes {
  output "clock to dac_data" {dac_data*}
  output "clock to dac_valid" {dac_valid}
  output "clock to s_axis_tready" {s_axis_tready}
  output "clock to AXI4-Lite outputs" {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
    s_axil_rdata* s_axil_rresp* s_axil_rvalid}
  output "clock to scan_out" {scan_out*}
  input "stream inputs" {s_axis_tdata* s_axis_tvalid}
  input "AXI4-Lite inputs" {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready
    s_axil_araddr* s_axil_arvalid s_axil_rready}
  input "core_rst_n" {core_rst_n}
  input "reg_rst_n" {reg_rst_n}
  input "reg_phase" {reg_phase}
  input "scan_in" {scan_in*}
  input "scan_en" {scan_en}
}

proc data_inputs {} {
  set ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk master_reg_clk VDD VSS}} {
      lappend ports $port
    }
  }
  return $ports
}

# FLAT
# Both netlists and extractions as flat timing reads them, the func
# constraints without their port context, which is set as in
# scripts/handoff_views.tcl: port delays of 0 from the clock's edge at the
# clk port, no uncertainty, derates kept, reconvergence off.
proc read_extractions {} {
  read_spef $::env(TOP_SPEF)
  read_spef $::env(BOUNDARY_SPEF)
}

proc read_flat {} {
  global corner platform_dir sram_name repo_dir
  suppress_msg 1212
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }
  read_liberty $platform_dir/lib/NLDM/$sram_name.lib
  read_verilog $::env(TILE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design txm
  read_spef $::env(TOP_SPEF)
  foreach column {x y} {
    foreach tile [tiles $column] {
      read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
    }
  }

  set ::clock_tree_built 1
  set ::port_clocks {}
  proc note_port_clock {arguments} {
    set index [lsearch -exact $arguments -clock]
    if {$index >= 0} {
      foreach port [lindex $arguments end] {
        dict set ::port_clocks [get_full_name $port] [lindex $arguments [expr {$index + 1}]]
      }
    }
  }
  set commands {set_driving_cell set_load set_input_delay set_output_delay set_input_transition}
  foreach command $commands {
    rename $command compare_kept_$command
  }
  proc set_input_delay {args} {note_port_clock $args}
  proc set_output_delay {args} {note_port_clock $args}
  proc set_driving_cell {args} {}
  proc set_load {args} {}
  proc set_input_transition {args} {}
  read_sdc $repo_dir/constraints/txm_func.sdc
  foreach command $commands {
    rename $command ""
    rename compare_kept_$command $command
  }
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  sta::set_crpr_enabled 0
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk VDD VSS}} continue
    set clock [expr {[dict exists $::port_clocks $name] ? [dict get $::port_clocks $name] : "clk"}]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock -source_latency_included $port
    } else {
      set_output_delay 0 -clock $clock -source_latency_included $port
    }
  }
}

# CHIP
# The hand-off views alone, late with -max and early with -min, in a wrapper
# that brings every pin of txm out to a port of its own. The chip derates
# its cells by 5% and reads txm_chip.sdc, which takes txm out of it.
# With MASTER_CLOCK=reg_clk the chip's AXI4-Lite master is timed on its own
# register clock instead of clk. That clock is clk divided by two and rises
# with clk on the edges that reg_phase marks (integration notes, Clocks).
proc write_wrapper {file extra_inputs} {
  set cell [lindex [get_lib_cells */txm] 0]
  set buses {}
  set singles {}
  foreach pin [get_lib_pins [get_full_name $cell]/*] {
    set name [get_name $pin]
    if {$name in {VDD VSS}} continue
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
      dict set directions $base [get_property $pin direction]
    } else {
      dict set directions $name [get_property $pin direction]
      lappend singles $name
    }
  }
  set ports {}
  set declarations {}
  foreach name [lsort -unique [concat $singles [dict keys $buses]]] {
    if {[dict exists $buses $name]} {
      set bits [dict get $buses $name]
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    } else {
      set range ""
    }
    lappend ports $name
    lappend declarations "  [dict get $directions $name] $range$name;"
  }
  set handle [open $file w]
  puts $handle "module txm_chip ([join [concat $ports $extra_inputs] {, }]);"
  puts $handle [join $declarations \n]
  foreach name $extra_inputs {
    puts $handle "  input $name;"
  }
  puts $handle "  txm u_txm ([join [lmap name $ports {string cat . $name ( $name )}] {, }]);"
  puts $handle "endmodule"
  close $handle
}

proc read_chip {} {
  read_liberty -max $::env(LATE_LIB)
  read_liberty -min $::env(EARLY_LIB)
  set wrapper [file rootname $::rows_file].v
  write_wrapper $wrapper [expr {$::master_clock eq "reg_clk" ? "master_reg_clk" : ""}]
  read_verilog $wrapper
  link_design txm_chip
  create_clock -name clk -period 1000 [get_ports clk]
  if {$::master_clock eq "reg_clk"} {
    # The wrapper has no divider, so the register clock is defined on a port
    # of its own that clk does not reach, and message 1062, which says so, is
    # suppressed.
    suppress_msg 1062
    create_generated_clock -name reg_clk -source [get_ports clk] -divide_by 2 [get_ports master_reg_clk]
  }
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock clk [data_inputs]
  set_output_delay 0 -clock clk [all_outputs]
  if {$::master_clock eq "reg_clk"} {
    set_input_delay 0 -clock reg_clk [get_ports {s_axil_* reg_rst_n} -filter "direction == input"]
    set_output_delay 0 -clock reg_clk [get_ports s_axil_* -filter "direction == output"]
  }
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  source $::env(CHIP_SDC)
}

switch $reading {
  flat {read_flat}
  chip {read_chip}
  default {error "READING is flat or chip, not $reading"}
}

# CLASSES
proc class_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[get_ports -quiet $pattern]
  }
  if {![llength $ports]} {
    error "no port matches $patterns"
  }
  return $ports
}

proc worst {side direction ports} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths -path_delay $side -group_path_count 1 $option $ports]
  if {![llength $paths]} {
    return [list NA none]
  }
  set path [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0 1]
  return [list [format %.1f [get_property $path slack]] \
    "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"]
}

set clock_port [get_ports clk]
set inputs [data_inputs]
set outputs [all_outputs]
set rows {}
foreach {context values} $contexts {
  lassign $values clock_slew data_slew load
  set_input_transition $clock_slew $clock_port
  set_input_transition $data_slew $inputs
  set_load $load $outputs
  # The port nets keep their old timing after a load changes until their
  # extraction is read again, and generated clocks their old source latency
  # until every delay is timed again.
  if {$reading eq "flat"} {
    read_extractions
  }
  sta::delays_invalid
  foreach {direction name patterns} $classes {
    set ports [class_ports $patterns]
    lassign [worst max $direction $ports] setup setup_ends
    lassign [worst min $direction $ports] hold hold_ends
    lappend rows [list $context "$clock_slew/$data_slew/$load" $name $setup $hold "$setup_ends | $hold_ends"]
  }
}

# The two views for hold and setup, seen at one output, and the edges that
# txm_chip.sdc's multicycles give a register clock input and output.
if {$reading eq "chip"} {
  report_checks -path_delay min_max -to [get_ports dac_valid] -format full -digits 1
  report_checks -path_delay min -from [get_ports s_axil_arvalid] -format full -digits 1
  report_checks -path_delay min_max -to [get_ports s_axil_rvalid] -format full -digits 1
}

set file [open $rows_file w]
puts $file "# $reading reading, $corner corner[expr {$master_clock eq "clk" ? "" : ", master on $master_clock"}]"
foreach row $rows {
  puts $file [join $row \t]
}
close $file
puts "HANDOFFCOMPARE ROWS: [llength $rows] rows, $reading $corner"
