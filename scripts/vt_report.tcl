set script_dir [file dirname [file normalize [info script]]]
set level $::env(VT_LEVEL)
set database $::env(VT_DB)
set spef $::env(VT_SPEF)
set corner $::env(VT_CORNER)

if {$level eq "top"} {
  source $script_dir/../flow/top/setup.tcl
} else {
  source $script_dir/../flow/common.tcl
}
set vt_mix_procs_only 1
source $script_dir/vt_mix.tcl

proc figure {name value} {
  puts "VTREPORT $name $value"
}

proc report_text {args} {
  sta::redirect_string_begin
  {*}$args
  return [sta::redirect_string_end]
}

# The number that pattern captures from a report's text. A report without
# that line, or with no number there, stops the session.
proc figure_in {text pattern} {
  if {![regexp -line $pattern $text -> value] || ![regexp {^[-+]?[0-9.]+([eE][-+]?[0-9]+)?$} $value]} {
    error "no figure for '$pattern' in:\n$text"
  }
  return $value
}

# SESSION
# One corner a session. The parasitics come before the constraints, as in
# sign-off's sessions, so that the port budgets count from the extracted
# clock arrival.
suppress_message STA 1111
if {$level eq "top" && $corner ne "typical"} {
  open_top_stage $database [list $corner]
} else {
  open_stage $database [list $corner]
}

# POWER VIEWS OF THE MACROS
# OpenSTA takes an output behind a clock arc for a register's and derives its
# activity from a clock, which the power session has none of, so it would
# drop the workload's activity on every SRAM and tile output and on all their
# loads. The views are therefore read with those arcs made combinational, as
# sign-off's power check reads them. Delays play no part in leakage.
if {$level eq "top" && $corner eq "typical"} {
  set work $::env(VT_WORK)
  file mkdir $work
  foreach lib [list $platform_dir/lib/NLDM/$sram_name.lib $tile_views/${tile_name}_tt.lib] {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set copy $work/[file tail $lib]
    set handle [open $copy w]
    puts -nonewline $handle [regsub -all {timing_type\s*:\s*(rising|falling)_edge\s*;} $text {timing_type : combinational;}]
    close $handle
    read_liberty $copy
  }
}
set_cmd_units -time ps
read_spef $spef

# TIMING
# One mode a session. As in the flow's reports, the clock gates' SE pins are
# set to X in shift mode, so that OpenSTA keeps the CLK to GCLK arc while
# scan_en is held at 1.
if {$corner ne "typical"} {
  set ::clock_tree_built 1
  read_constraints $::env(VT_SDC)
  set_propagated_clock [all_clocks]
  if {$::env(VT_MODE) eq "shift"} {
    set gates [get_cells -filter "ref_name =~ ICG*" *]
    if {[llength $gates]} {
      suppress_message STA 1521
      set_logic_dc [get_pins -of_objects $gates -filter "name == SE"]
    }
  }
  if {$corner eq "slow"} {
    figure setup_wns [figure_in [report_text report_worst_slack -max -digits 3] {^worst slack max (\S+)$}]
    figure setup_tns [figure_in [report_text report_tns -max -digits 3] {^tns max (\S+)$}]
  }
  figure hold_wns [figure_in [report_text report_worst_slack -min -digits 3] {^worst slack min (\S+)$}]
  exit
}

# VT MIX
set block [ord::get_db_block]
dict for {flavor count} [vt_mix_counts $block] {
  figure [string tolower $flavor] $count
}

# ACTIVITY
# Sign-off's workload run gives each pin a transition density per second and
# a duty, keyed by its name with dots for the hierarchy separator. Those are
# set pin by pin here as sign-off sets them, since leakage in the kit's
# Liberty depends on the pins' states. This session reads no constraints,
# as sign-off's power session reads none: an SDC clock would replace the
# workload's activity on every clock pin.
set activity_file $::env(VT_ACTIVITY)
set handle [open $activity_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    set activity([string map {\\ {}} $name]) [list $density $duty]
  }
}
close $handle
if {![array size activity]} {
  error "$activity_file holds no pin activity"
}
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists activity($name)]} {
    sta::set_power_pin_activity $pin {*}$activity($name)
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {[info exists activity($name)]} {
    sta::set_power_input_port_activity $port {*}$activity($name)
  }
}

# Coverage as sign-off counts it: signal pins on a net, of cells with Liberty.
set pins 0
set annotated 0
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    }
  }
}
figure activity_pins $pins
figure annotated_pins $annotated

# LEAKAGE
# report_power gives watts. Its total row reads up to 0.03 uW off the sum of
# its groups on the top, while the groups agree with sign-off's instance by
# instance, so the cells' own leakage is summed from the groups. The macros'
# group holds the SRAMs and the tiles, whose timing views carry no leakage.
set power [report_text report_power -digits 7]
set own 0
foreach group {Sequential Combinational Clock Pad} {
  set own [expr {$own + [figure_in $power [format {^%s\s+\S+\s+\S+\s+(\S+)\s} $group]]}]
}
figure leakage_mw [expr {1e3 * $own}]
figure macro_leakage_mw [expr {1e3 * [figure_in $power {^Macro\s+\S+\s+\S+\s+(\S+)\s}]}]

# MACROS
if {$level eq "top"} {
  set counts [dict create $tile_name 0 $sram_name 0]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $counts $master]} {
      dict incr counts $master
    }
  }
  figure tiles [dict get $counts $tile_name]
  figure srams [dict get $counts $sram_name]

  # SRAM LEAKAGE
  set sram_lib $platform_dir/lib/NLDM/$sram_name.lib
  set handle [open $sram_lib]
  set text [read $handle]
  close $handle
  if {![regexp {leakage_power_unit\s*:\s*"?1(uW|nW|mW|pW)"?} $text -> unit]
      || ![regexp {\scell_leakage_power\s*:\s*([0-9.eE+-]+)} $text -> leakage]} {
    error "$sram_lib gives no cell_leakage_power with its unit"
  }
  figure sram_leakage_mw [expr {$leakage * [dict get {pW 1e-9 nW 1e-6 uW 1e-3 mW 1} $unit]}]
}
