# FLOP REPLACEMENT
# OpenROAD's scan_replace crashes on ASAP7, and dbInst swapMaster refuses a
# master with more pins, so each flop is rebuilt under its own name. SDFH has
# the polarity of DFFHQN (QN is the inverse of D), but in shift QN is the
# inverse of SI, so the chain inverts at every stage.
proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set replaced 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> drive flavor]} continue
    set scan_master [$db findMaster SDFHx${drive}_$flavor]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr replaced
  }

  # Clock gates take scan_en as test enable. A tie cell left without load goes.
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set old_net [$test_enable getNet]
    incr gates
    if {$old_net eq $scan_enable} continue
    if {$old_net ne "NULL"} {
      $test_enable disconnect
      remove_dead_ties $old_net
    }
    $test_enable connect $scan_enable
  }

  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential] && ![string match SDFH* [$master getName]]
        && ![string match ICG* [$master getName]]} {
      lappend plain "[$inst getName] ([$master getName])"
    }
  }
  if {[llength $plain]} {
    error "[llength $plain] sequential cells have no scan twin: [lrange $plain 0 9]"
  }
  puts "Scan: replaced $replaced flops, $gates clock gates on scan_en"
  return $replaced
}

proc remove_dead_ties {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# CHAIN STITCHING
# Flops are ordered in vertical strips from the west edge (scan_in) to the
# east edge (scan_out), snaking up and down. Both ends are flops on the
# ungated clock whose output reaches no port, so the scan ports face plain
# register timing in both modes.
proc stitch_scan_chain {{strip_width 3.0}} {
  set block [ord::get_db_block]
  set strip_dbu [expr {round($strip_width * [$block getDbUnitsPerMicron])}]

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![$inst isPlaced]} {
      error "[$inst getName] is not placed"
    }
    lassign [$inst getLocation] x y
    set strip [expr {$x / $strip_dbu}]
    set key [expr {$strip % 2 ? -$y : $y}]
    lappend flops [list $strip $key $x $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $flops]]] {
    lappend order [lindex $entry 3]
  }

  set ends [lmap inst $order {expr {[chain_end_ok $inst] ? $inst : [continue]}}]
  if {[llength $ends] < 2} {
    error "fewer than two flops can end the scan chain"
  }
  set head [lindex $ends 0]
  set tail [lindex $ends end]
  set order [lsearch -all -inline -not -exact $order $head]
  set order [lsearch -all -inline -not -exact $order $tail]
  set order [list $head {*}$order $tail]

  # The RTL leaves scan_in without load and ties scan_out low, so neither
  # port has a buffer yet. Each gets one beside its pin.
  set scan_in [$block findBTerm scan_in]
  set scan_out [$block findBTerm scan_out]
  set chain_in [odb::dbNet_create $block scan_in_chain]
  add_port_buffer $scan_in scan_in_buffer [$scan_in getNet] $chain_in

  set previous $chain_in
  foreach inst $order {
    set shift_in [$inst findITerm SI]
    if {[$shift_in getNet] ne "NULL"} {
      $shift_in disconnect
    }
    $shift_in connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  add_port_buffer $scan_out scan_out_buffer $previous $port_net
  puts "Scan: one chain of [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  return $order
}

proc add_port_buffer {bterm name input output} {
  global port_buffer_cell
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $port_buffer_cell]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc chain_end_ok {inst} {
  set clock_net [[$inst findITerm CLK] getNet]
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 0
    }
  }
  if {[llength [$clock_net getBTerms]] == 0} {
    return 0
  }
  set output [[$inst findITerm QN] getNet]
  return [expr {$output ne "NULL" && [llength [$output getBTerms]] == 0}]
}
