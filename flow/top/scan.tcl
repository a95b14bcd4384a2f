source [file join [file dirname [info script]] .. tile scan.tcl]

# TOP CHAINS
# Chain j runs from scan_in[j] through the j-th band of the top's own flops
# from the south, then X tile j, Y tile j and the output registers of row j,
# to scan_out[j]. Flops are ordered in vertical strips, snaking up and down.
proc order_by_place {insts {strip_width 3.0}} {
  set strip_dbu [expr {round($strip_width * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set entries {}
  foreach inst $insts {
    if {![$inst isPlaced]} {
      error "[$inst getName] is not placed"
    }
    lassign [$inst getLocation] x y
    set strip [expr {$x / $strip_dbu}]
    lappend entries [list $strip [expr {$strip % 2 ? -$y : $y}] $x $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $entries]]] {
    lindex $entry 3
  }]
}

proc chain_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc drive_input {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    remove_dead_ties $old
  }
  $iterm connect $net
}

# A buffer beside the pin, for the placer to legalize.
proc port_buffer {port name buffer_cell input output} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set x [expr {max([$pin_box xMin] - [$master getWidth] - 1000, 1000)}]
  $buffer setLocation [expr {min($x, [[$block getDieArea] xMax] - [$master getWidth] - 1000)}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
}

proc stitch_top_chains {output_fences buffer_cell} {
  set block [ord::get_db_block]

  # The divider register hangs on an early tap of the clock tree, some 350 ps
  # ahead of every other register, so no neighbour in a chain could meet hold
  # against it. It stays off the chains, its scan input fed from its own
  # output, and is observed through the register clock.
  set divider [sta::sta_to_db_inst [lindex [registers_driving [get_pins u_reg_clock_mux.u_mux/B1]] 0]]
  drive_input [$divider findITerm SI] [[$divider findITerm QN] getNet]

  # Output registers by row, and the top's other flops in eight bands by height.
  set rows {}
  set others {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || $inst eq $divider} continue
    set group [$inst getGroup]
    set row [expr {$group eq "NULL" ? -1 : [lsearch -exact $output_fences [$group getName]]}]
    if {$row >= 0} {
      dict lappend rows $row $inst
    } else {
      lassign [$inst getLocation] x y
      lappend others [list $y $inst]
    }
  }
  set others [lmap entry [lsort -integer -index 0 $others] {lindex $entry 1}]
  set band [expr {int(ceil([llength $others] / 8.0))}]

  for {set chain 0} {$chain < 8} {incr chain} {
    # scan_in drives nothing in the RTL, so its port buffer is made here.
    set port [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $port connect $port_net
    }
    set net [odb::dbNet_create $block "scan_chain_$chain"]
    port_buffer $port "scan_in_buffer_$chain" $buffer_cell $port_net $net

    set top_flops [order_by_place [lrange $others [expr {$chain * $band}] [expr {($chain + 1) * $band - 1}]]]
    foreach inst $top_flops {
      drive_input [$inst findITerm SI] $net
      set net [[$inst findITerm QN] getNet]
    }

    foreach column {x y} {
      set tile [$block findInst "gen_$column\\\[$chain\\\].u_tile"]
      drive_input [$tile findITerm scan_in] $net
      set net [chain_net [$tile findITerm scan_out] "scan_$column\[$chain\]"]
    }

    set outputs [order_by_place [dict get $rows $chain]]
    foreach inst $outputs {
      drive_input [$inst findITerm SI] $net
      set net [[$inst findITerm QN] getNet]
    }

    # scan_out is tied low in the RTL, so the tie goes and the port gets a
    # buffer of its own beside its pin.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    remove_dead_ties $old
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $port connect $port_net
    port_buffer $port "scan_out_buffer_$chain" $buffer_cell $net $port_net
    puts "Scan: chain $chain has [llength $top_flops] top flops, two tiles and [llength $outputs] output registers"
  }
}
