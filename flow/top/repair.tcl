source [file join [file dirname [info script]] setup.tcl]
set corner $::env(CORNER)
set mode $::env(MODE)
set input $::env(INPUT)
set output $::env(OUTPUT)

# One corner a session, since with both loaded the register clock's latency
# mixes them. Hold is repaired at the fast corner in each mode, then setup is
# checked and repaired at the slow corner.
suppress_message STA 1111
open_top_stage $top_dir/$input.odb [list $corner]
set ::clock_tree_built 1
read_constraints $repo_dir/constraints/txm_$mode.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers {M5 M6}
estimate_parasitics -placement
set_routing_layers -signal M2-M7 -clock M2-M7

# CLOCK GATES IN SHIFT
# As in report.tcl, the register file's gates keep their clock arcs.
if {$mode eq "shift"} {
  suppress_message STA 1521
  set_logic_dc [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"]
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# In func mode scan_en and scan_mode are freed, so that the shift paths get
# hold repair too. The margin covers hold that flat timing reads a few ps
# worse than the views. About half the top's registers need a hold buffer at
# the fast corner, because the groups of the tree part by up to 40 ps there,
# hence the raised buffer allowance. The kit's delay cells (HB*xp67), which
# the flow otherwise bars, are freed here, so that one cell serves where two
# or three buffers would.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set hold_margin 5
if {$corner eq "fast"} {
  if {$mode eq "func"} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
  }
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_$primary_tag]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 60 -verbose
} else {
  repair_timing -setup -repair_tns 100 -verbose
}

# LEGALIZATION
# Registers and tree buffers are locked while the new cells are legalized.
# Left free, reset copies beside the tiles moved up to 20 um off their leaves
# in Top 04, which broke the clock slew limit and set the latest arrivals.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  if {[[$inst getMaster] isSequential] || [string match clkbuf_* $name]} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {60 40}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
check_supply_pins
write_db $top_dir/$output.odb
