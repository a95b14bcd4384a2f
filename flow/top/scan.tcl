source [file join [file dirname [info script]] .. tile scan.tcl]

# TOP CHAINS
# The RTL runs chain j from scan_in[j] through X tile j and Y tile j to
# scan_out[j]. The top's own flops go in between Y tile j and the port buffer
# of scan_out[j]: the j-th band of the top logic's flops from the south, then
# the output registers of row j, which lie beside that pin. Flops are ordered
# in vertical strips from the west, snaking up and down.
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

proc drive_input {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    remove_dead_ties $old
  }
  $iterm connect $net
}

proc stitch_top_chains {output_fences buffer_cell} {
  set block [ord::get_db_block]

  # Output registers by row, and the top's other flops in eight bands by height.
  set rows {}
  set others {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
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
    set x_tile [$block findInst "gen_x\\\[$chain\\\].u_tile"]
    set y_tile [$block findInst "gen_y\\\[$chain\\\].u_tile"]
    set net [[$x_tile findITerm scan_out] getNet]
    if {$net eq "NULL" || [[$y_tile findITerm scan_in] getNet] ne $net} {
      error "X tile $chain does not feed the scan input of Y tile $chain"
    }

    # The port buffer that buffer_ports put on scan_out[j] moves to the end
    # of the chain.
    set net [[$y_tile findITerm scan_out] getNet]
    set port_buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
    if {[[$port_buffer getMaster] getName] ne $buffer_cell
        || [[$port_buffer findITerm A] getNet] ne $net} {
      error "scan_out\[$chain\] has no port buffer behind Y tile $chain"
    }

    set top_flops [order_by_place [lrange $others [expr {$chain * $band}] [expr {($chain + 1) * $band - 1}]]]
    set outputs [order_by_place [dict get $rows $chain]]
    foreach inst [concat $top_flops $outputs] {
      drive_input [$inst findITerm SI] $net
      set net [[$inst findITerm QN] getNet]
    }
    drive_input [$port_buffer findITerm A] $net
    puts "Scan: chain $chain has two tiles, [llength $top_flops] top flops and [llength $outputs] output registers"
  }
}
