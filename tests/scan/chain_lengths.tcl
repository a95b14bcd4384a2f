read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# HARDENED BLOCKS
# Each block is read into a database of its own, and its single chain from
# scan_in to scan_out is traced there once for all its copies.
set block_dbs {}
foreach path $::env(SCAN_BLOCKS) {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set inner [[$db getChip] getBlock]
  dict set block_dbs [$inner getName] $inner
}

proc fail {message} {
  puts "SCANSHIFT FAIL: $message"
  exit 1
}

proc is_scan_flop {master} {
  return [string match SDFH* [$master getName]]
}

proc is_state {master} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
}

# The shift-in pins that a net reaches, directly or through buffers and
# inverters, with the number of inverters on the way. A repair buffer can
# share the chain's net with functional loads, so those are passed over.
proc chain_ends {net} {
  set ends {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend ends [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $master] && $pin eq "SI"} {
        lappend ends [list flop $inst $inversions]
      } elseif {[$master isBlock] && $pin eq "scan_in"} {
        lappend ends [list block $inst $inversions]
      } elseif {[regexp {^(BUF|HB|INV)} [$master getName] -> kind]} {
        set output [[lindex [lmap term [$inst getITerms] {
          expr {[$term isOutputSignal] ? $term : [continue]}
        }] 0] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {$inversions + ($kind eq "INV")}]]
        }
      }
    }
  }
  return $ends
}

# Follows a chain from an input port to the output port it ends on. Returns
# the flops in order of shift (a block's flops by instance path), the
# inverters between them, the port, and each block passed with the number of
# flops ahead of it.
proc trace_chain {block port} {
  set net [[$block findBTerm $port] getNet]
  set flops {}
  set passed {}
  set blocks {}
  set inversions 0
  while 1 {
    set ends [chain_ends $net]
    if {[llength $ends] != 1} {
      set last [expr {[llength $flops] ? [lindex $flops end] : $port}]
      set fault [expr {[llength $ends] ? "forks to [llength $ends] shift inputs" : "ends"}]
      fail "[$block getName]: the chain from $port $fault after $last"
    }
    lassign [lindex $ends 0] kind object added
    incr inversions $added
    switch $kind {
      port {
        return [list $flops $inversions $object $blocks]
      }
      flop {
        if {[dict exists $passed [$object getName]]} {
          fail "[$block getName]: the chain from $port comes back to [$object getName]"
        }
        dict set passed [$object getName] 1
        lappend flops [$object getName]
        set net [[$object findITerm QN] getNet]
        incr inversions
      }
      block {
        set name [[$object getMaster] getName]
        if {![dict exists $::block_dbs $name]} {
          fail "no database given for the block $name"
        }
        lassign [dict get $::block_chains $name] inner_flops inner_inversions
        lappend blocks [list [string map {\\ {}} [$object getName]] [llength $flops]]
        foreach flop $inner_flops {
          lappend flops "[$object getName]/$flop"
        }
        incr inversions $inner_inversions
        set net [[$object findITerm scan_out] getNet]
      }
    }
    if {$net eq "NULL"} {
      fail "[$block getName]: the chain from $port stops at [lindex $flops end], whose output is open"
    }
  }
}

set block_chains {}
dict for {name inner} $block_dbs {
  lassign [trace_chain $inner scan_in] flops inversions end
  if {$end ne "scan_out"} {
    fail "$name: the chain from scan_in ends on $end"
  }
  dict set block_chains $name [list $flops $inversions]
  puts "Scan: $name holds one chain of [llength $flops] flops"
}

# EVERY STATE CELL ON EXACTLY ONE CHAIN

proc state_cells {block prefix} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set name [$master getName]
      if {[dict exists $::block_dbs $name]} {
        lappend cells {*}[state_cells [dict get $::block_dbs $name] "$prefix[$inst getName]/"]
      }
    } elseif {[is_state $master]} {
      lappend cells [list "$prefix[$inst getName]" [is_scan_flop $master]]
    }
  }
  return $cells
}

proc block_places {blocks} {
  return [join [lmap entry $blocks {format "%s from flop %d" {*}$entry}] " and "]
}

set on_chain {}
set lengths {}
set faults {}
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match {scan_in*} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
foreach port $ports {
  lassign [trace_chain $block $port] flops inversions end blocks
  set expected [string map {scan_in scan_out} $port]
  if {$end ne $expected} {
    lappend faults "$port ends on $end, not $expected"
  }

  # The RTL feeds X tile j from scan_in[j] and Y tile j from X tile j, and the
  # equivalence checks hold the layout to that, so the two tiles lead the
  # chain back to back and the top's own flops follow.
  regexp {\[(\d+)\]} $port -> row
  set tile_flops [llength [lindex [dict get $block_chains txm_tile] 0]]
  set planned [list [list "gen_x\[$row\].u_tile" 0] [list "gen_y\[$row\].u_tile" $tile_flops]]
  if {$blocks ne $planned} {
    lappend faults "$port passes [block_places $blocks], not [block_places $planned]"
  }
  foreach flop $flops {
    if {[dict exists $on_chain $flop]} {
      lappend faults "$flop is on the chains from [dict get $on_chain $flop] and $port"
    }
    dict set on_chain $flop $port
  }
  if {($inversions - [llength $flops]) % 2} {
    lappend faults "$port passes an odd number of inverters besides its flops"
  }
  lappend lengths [llength $flops]
  puts "Scan: $port to $end, [llength $flops] flops, [block_places $blocks]"
}

set state [state_cells $block ""]
set missing 0
foreach cell $state {
  lassign $cell name scan
  if {!$scan} {
    lappend faults "$name is no scan flop"
  } elseif {![dict exists $on_chain $name]} {
    incr missing
    if {$missing <= 10} {
      lappend faults "$name is on no chain"
    }
  }
}
if {$missing > 10} {
  lappend faults "[expr {$missing - 10}] more flops are on no chain"
}
puts "Scan: [llength $state] state cells in the hierarchy, [dict size $on_chain] on [llength $ports] chains"

if {[llength $faults]} {
  puts [join [lmap fault $faults {string cat "SCANSHIFT FAIL: " $fault}] \n]
  exit 1
}
puts "SCANLENGTHS $lengths"
