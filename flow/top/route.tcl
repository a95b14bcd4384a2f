source [file join [file dirname [info script]] setup.tcl]

suppress_message STA 1111
open_top_stage $top_dir/4_cts.odb {slow}
set ::clock_tree_built 1
read_constraints $repo_dir/constraints/txm_func.sdc
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Signals use M2 to M7, and over a tile only M6 and M7, which the tile's
# abstract leaves free. M8 and M9 carry the supply. global_route stops with
# an error on overflow.
# Clock nets keep to M4 to M7, and long nets get the low-resistance layers:
# in the first route the trunk ran 84 um on M2 (120 ps) and the Y quadrant
# loop 350 um on M3 in the column channel, which missed by 55 ps. The tree
# is left as built, so the repairs below may not touch its nets.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_touch [get_nets clknet_*]
global_route -resistance_aware -critical_nets_percentage 20 \
  -congestion_report_file $top_dir/reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1

# SETUP REPAIR ON ROUTED WIRES
# Only setup is repaired here, since this session holds the slow corner
# alone. Hold is checked at the fast corner after routing.
# Detailed routing lengthened the long sample and symbol nets of Top 04 past
# the slew limit, so slew and capacitance keep a margin here.
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement -max_displacement {60 40}
global_route -end_incremental -congestion_report_file $top_dir/reports/5_1_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement -max_displacement {60 40}
global_route -end_incremental -congestion_report_file $top_dir/reports/5_1_congestion_timing.rpt

# LONG NEAR-CRITICAL NETS ON THE UPPER LAYERS
# The global route's estimate reads long M3 wires far faster than their
# extraction after the detailed route: in build N1 the X quadrant loop ran
# 140 and 134 um on M3 (qsum_x[0], net6769) and read +20.2 ps into X tile 7
# here, -104.2 ps extracted. Signal nets that span more than 60 um and
# drive a path with less than 150 ps of slack are routed again on M4 to M7
# (43 nets in N1, which took that loop to +133.0 ps on this estimate).
source $flow_dir/top/boundary.tcl
puts "Route: quadrant loops into the last tiles: [loop_slack]"
proc remake_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  set fresh [odb::dbNet_create $block ${name}_route_remade]
  $fresh setSigType [$net getSigType]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm $bterms {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $name
}
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} continue
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
set upper_nets {}
foreach net [sorted_by_name [[ord::get_db_block] getNets] db_name] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2 || [pin_span $net] <= 60.0} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set slack [get_property [get_pins [$iterm getName]] slack_max]
    if {abs($slack) < 1e20 && $slack < 150.0} {
      lappend upper_nets [$net getName]
    }
  }
}
set_routing_layers -signal M4-M7 -clock M4-M7
global_route -start_incremental
foreach name $upper_nets {
  remake_net $name
}
global_route -end_incremental -congestion_report_file $top_dir/reports/5_1_congestion_upper.rpt
set_routing_layers -signal M2-M7 -clock M4-M7
puts "Route: [llength $upper_nets] long signal nets under 150 ps of slack routed again on M4 to M7"

check_placement -verbose
global_connect
estimate_parasitics -global_routing
puts "Route: quadrant loops into the last tiles: [loop_slack]"
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $top_dir/5_1_grt.odb

# ANTENNAS
repair_antennas -iterations 5
check_antennas -report_file $top_dir/reports/5_1_antenna.rpt

# DETAILED ROUTE
# The thread count is fixed by THREADS, because the result depends on it.
puts "Route: detailed route on $thread_count threads"
detailed_route -output_drc $top_dir/reports/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $top_dir/reports/5_2_antenna.rpt
write_db $top_dir/5_route.odb
