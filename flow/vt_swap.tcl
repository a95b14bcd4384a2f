# FLAVORS
# A cell's flavor is the tag at the end of its name (_ASAP7_75t_R, _L or _SL).
proc vt_tag {name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> tag]} {
    return $tag
  }
  return ""
}

# Logic cells, as the Vt mix counts them: no macro, tap, filler or decap.
proc vt_logic {master} {
  return [expr {[$master getType] eq "CORE" && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc vt_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] ni {ROUTING CUT}} continue
    lappend shapes [list OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

# The master of the same cell in flavor tag, or "" where the kit has none or
# where its size, pin shapes or metal obstructions differ, since the routed
# wires were drawn to the present ones. Implant layers differ by flavor and
# are not compared. Answers are kept for the session.
proc vt_twin {master tag} {
  global vt_twins
  set key "[$master getName] $tag"
  if {![info exists vt_twins($key)]} {
    set vt_twins($key) ""
    if {[regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] _ASAP7_75t_$tag name]} {
      set twin [[ord::get_db] findMaster $name]
      if {$twin ne "NULL" && [llength [get_lib_cells -quiet */$name]]
          && [vt_shapes $twin] eq [vt_shapes $master]} {
        set vt_twins($key) $twin
      }
    }
  }
  return $vt_twins($key)
}

# The database's name of an STA instance, whose brackets are escaped there
# but not in OpenSTA; "" for the top.
proc vt_name {inst} {
  if {$inst eq [sta::top_instance]} {
    return ""
  }
  return [[sta::sta_to_db_inst $inst] getName]
}

proc vt_counts {} {
  set counts [dict create SL 0 L 0 R 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[vt_logic $master]} {
      dict incr counts [vt_tag [$master getName]]
    }
  }
  return $counts
}

# CLOCK NETWORK
# Every cell that passes a clock on (tree buffers and inverters, clock gates,
# the tree's dummy loads) and every cell other than a register that reads
# one. Registers may change flavor, except those on the clock net of the
# reference pin that at_mean_arrival gave the port delays: their clock pins
# load that net, and every port path starts at its arrival. The reference
# can differ between modes.
proc vt_clock_cells {} {
  set registers {}
  foreach inst [all_registers -cells] {
    dict set registers [vt_name $inst] 1
  }
  set cells {}
  foreach inst [get_cells *] {
    set name [vt_name $inst]
    foreach pin [get_pins -of_objects $inst] {
      if {![sta::is_clock $pin]} continue
      if {[get_property $pin direction] eq "output" || ![dict exists $registers $name]} {
        dict set cells $name 1
        break
      }
    }
  }
  foreach name [vt_reference_cells] {
    dict set cells $name 1
  }
  return $cells
}

# The registers on the clock net of each reference pin that at_mean_arrival
# gave the port delays of this session's mode.
proc vt_reference_cells {} {
  set cells {}
  foreach key [array names ::clock_arrival::chosen] {
    set net [[sta::sta_to_db_pin $::clock_arrival::chosen($key)] getNet]
    foreach iterm [$net getITerms] {
      lappend cells [[$iterm getInst] getName]
    }
  }
  return [lsort -unique $cells]
}

# SLACK
# Worst setup (max) or hold (min) slack in ps over every path through the
# cell at any corner of the session, 1e9 where no path is timed.
proc vt_cell_slack {name side} {
  set worst 1e9
  foreach pin [get_pins -of_objects [sta::find_instance $name]] {
    if {[get_property $pin direction] ni {input output}} continue
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc vt_pin_slack {name side} {
  set slack [get_property [sta::find_pin $name] slack_$side]
  if {![string is double -strict $slack]} {
    return 1e9
  }
  return $slack
}

# Endpoints under limit ps on side, as a dict of endpoint pin to {slack pins},
# with the worst path's pins.
proc vt_late_ends {side limit} {
  set ends {}
  foreach end [find_timing_paths -path_delay $side -slack_max $limit -group_path_count 1000000 \
                 -endpoint_path_count 1] {
    set name [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {[dict exists $ends $name] && [lindex [dict get $ends $name] 0] <= $slack} continue
    dict set ends $name [list $slack [[$end path] pins]]
  }
  return $ends
}

# Floors for the swaps: setup and hold margins in ps, and for every endpoint
# that starts under its margin, its own slack, so that no such path gets
# worse. tolerance is the precision of the judgement in ps.
proc vt_floors {setup_margin hold_margin tolerance} {
  set floors [dict create tolerance $tolerance margin [dict create max $setup_margin min $hold_margin]]
  foreach side {max min} {
    dict set floors $side [dict create]
    dict for {name found} [vt_late_ends $side [dict get $floors margin $side]] {
      dict set floors $side $name [lindex $found 0]
    }
  }
  return $floors
}

proc vt_electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 4
  set pins {}
  foreach line [split [sta::redirect_string_end] \n] {
    if {[string match "*VIOLATED*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}

# SWAPS
proc vt_swap {name master} {
  replace_cell $name [$master getName]
}

# Cells that can move a path: its own cells and every cell on a net of
# theirs or on the net of an input port that starts it. A load's pin
# capacitance changes with its flavor, a side input's slew reaches the
# path's output slew, and a register's clock pin loads its leaf of the tree.
# Nets are followed in the database, since OpenSTA gives a port pin no net.
proc vt_path_cells {pins} {
  set block [ord::get_db_block]
  set nets {}
  set insts {}
  foreach pin $pins {
    if {[$pin instance] eq [sta::top_instance]} {
      set bterm [$block findBTerm [get_full_name $pin]]
      if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"} {
        lappend nets [$bterm getNet]
      }
    } else {
      dict set insts [[sta::sta_to_db_pin $pin] getInst] 1
    }
  }
  set found {}
  foreach inst [dict keys $insts] {
    dict set found [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach net [sorted_by_name [lsearch -all -inline -not -exact $nets NULL] db_name] {
    if {[$net isSpecial]} continue
    foreach iterm [$net getITerms] {
      dict set found [[$iterm getInst] getName] 1
    }
  }
  return [dict keys $found]
}

proc vt_suspects {pins swapped} {
  set found {}
  foreach name [vt_path_cells $pins] {
    if {[dict exists $swapped $name]} {
      lappend found $name
    }
  }
  return $found
}

# Cells that can move a hold path under margin ps, for a session in another
# mode to keep, with the registers that set its port delays' reference.
proc vt_hold_cells {margin} {
  set cells [vt_reference_cells]
  dict for {name found} [vt_late_ends min $margin] {
    lappend cells {*}[vt_path_cells [lindex $found 1]]
  }
  return [lsort -unique $cells]
}

# Of the cells in swapped, the drivers of a pin over its limit, or where the
# driver kept its flavor, the cells that drive its inputs.
proc vt_electrical_suspects {pins swapped} {
  set found {}
  foreach name $pins {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin instance] eq [sta::top_instance]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[dict exists $swapped [$inst getName]]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        foreach source [[$input getNet] getITerms] {
          set source_name [[$source getInst] getName]
          if {[$source isOutputSignal] && [dict exists $swapped $source_name]} {
            dict set found $source_name 1
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Puts back the cells of a batch that hold a path under its floor or a pin
# over its slew or capacitance limit, until none does, and returns them.
# swapped is a dict of each cell of the batch to its master before the swap.
proc vt_settle {swapped floors} {
  set restored {}
  set tolerance [dict get $floors tolerance]
  while {1} {
    set suspects {}
    set misses {}
    foreach side {max min} {
      set margin [dict get $floors margin $side]
      dict for {name found} [vt_late_ends $side $margin] {
        lassign $found slack pins
        set floor $margin
        if {[dict exists $floors $side $name]} {
          set floor [dict get $floors $side $name]
        }
        if {$slack >= $floor - $tolerance} continue
        lappend misses [format "%s %s %.3f/%.3f" $side $name $slack $floor]
        lappend suspects {*}[vt_suspects $pins $swapped]
      }
    }
    set violators [vt_electrical_violators]
    foreach pin $violators {
      lappend misses "electrical $pin"
    }
    lappend suspects {*}[vt_electrical_suspects $violators $swapped]
    if {![llength $misses]} break

    # A register's clock pin loads the tree, so a register anywhere can move
    # the clock arrival at others by a fraction of a picosecond. Where no cell
    # near a path explains a miss, the batch's registers go back first, and
    # then the whole batch.
    set suspects [lsort -unique $suspects]
    if {![llength $suspects]} {
      set registers [dict create]
      foreach inst [all_registers -cells] {
        dict set registers [vt_name $inst] 1
      }
      foreach name [dict keys $swapped] {
        if {[dict exists $registers $name]} {
          lappend suspects $name
        }
      }
    }
    if {![llength $suspects]} {
      set suspects [dict keys $swapped]
    }
    if {![llength $suspects]} {
      error "[llength $misses] misses that no swap explains: [join [lrange $misses 0 9] {, }]"
    }
    puts "VT: [llength $misses] misses ([join [lrange $misses 0 2] {, }]), [llength $suspects] cells to put back"
    foreach name $suspects {
      vt_swap $name [dict get $swapped $name]
      dict unset swapped $name
      lappend restored $name
    }
  }
  return $restored
}

# RECOVERY
# Moves cells of the flavors in from to flavor tag where setup slack allows,
# within floors. Each pass takes the cells left in batches of its size, by
# their present setup slack, largest first. After each batch, the batch's
# cells that hold a path under its floor go back and wait for the next pass,
# whose smaller batches put fewer cells on any one path. Clock-network cells
# and the cells in keep are left alone. Returns the number of cells moved.
proc vt_recover {tag from floors batches {keep {}}} {
  set block [ord::get_db_block]
  set setup_margin [dict get $floors margin max]
  set fixed [vt_clock_cells]
  foreach name $keep {
    dict set fixed $name 1
  }
  set candidates {}
  set refused 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![vt_logic $master] || [vt_tag [$master getName]] ni $from} continue
    set name [$inst getName]
    if {[dict exists $fixed $name]} continue
    if {[vt_twin $master $tag] eq ""} {
      incr refused
      continue
    }
    lappend candidates $name
  }
  puts "VT: [llength $candidates] cells of [join $from /] may move to $tag, $refused have no twin of the same shapes"

  set moved 0
  set round 0
  foreach batch $batches {
    set waiting $candidates
    set candidates {}
    while {[llength $waiting]} {
      set ranked {}
      foreach name $waiting {
        set slack [vt_cell_slack $name max]
        if {$slack >= $setup_margin} {
          lappend ranked [list $slack $name]
        } else {
          lappend candidates $name
        }
      }
      if {![llength $ranked]} break
      set ranked [lsort -real -decreasing -index 0 $ranked]
      set chosen [lmap entry [lrange $ranked 0 [expr {$batch - 1}]] {lindex $entry 1}]
      set waiting [lmap entry [lrange $ranked $batch end] {lindex $entry 1}]

      set swapped {}
      foreach name $chosen {
        set inst [$block findInst $name]
        dict set swapped $name [$inst getMaster]
        vt_swap $name [vt_twin [$inst getMaster] $tag]
      }
      set restored [vt_settle $swapped $floors]
      lappend candidates {*}$restored
      set kept [expr {[llength $chosen] - [llength $restored]}]
      incr moved $kept
      puts [format "VT: round %d, %d cells from %.1f ps, %d kept, %d put back" [incr round] \
        [llength $chosen] [lindex $ranked [expr {[llength $chosen] - 1}] 0] $kept [llength $restored]]
    }
  }
  return $moved
}

# Moves cells on the paths that end under target ps of setup slack to
# flavor tag, one cell at a time from the path's end, while the path gains
# and no floor breaks. elsewhere gives each cell's hold slack in a mode that
# this session can't time: a cell moves only if that slack, less what the
# move costs its hold here, stays above the hold margin. Hold floors are
# those of floors, setup floors those of the target. Registers keep
# their flavor, since a register's clock pin would move the arrival at its
# whole leaf in that mode too. Returns the number of cells moved.
proc vt_speed_up {tag target floors {elsewhere {}}} {
  set block [ord::get_db_block]
  set hold_margin [dict get $floors margin min]
  # A register may take its SLVT twin here, where it launches a path under
  # the target with no other cell left to speed up. A few registers do not
  # move the mean clock arrival that the port budgets count from.
  set fixed [vt_clock_cells]

  # Setup floors move down to the target, so that a path can give slack
  # above it to the paths under it.
  dict set floors margin max $target
  dict set floors max [dict create]
  dict for {name found} [vt_late_ends max $target] {
    dict set floors max $name [lindex $found 0]
  }

  set tried {}
  set moved 0
  while {1} {
    set late [vt_late_ends max $target]
    if {![dict size $late]} break
    set worst ""
    dict for {name found} $late {
      if {$worst eq "" || [lindex $found 0] < [lindex [dict get $late $worst] 0]} {
        set worst $name
      }
    }
    lassign [dict get $late $worst] slack pins

    set gained 0
    foreach pin $pins {
      set name [vt_name [$pin instance]]
      if {$name eq "" || [dict exists $tried $name] || [dict exists $fixed $name]} continue
      dict set tried $name 1
      set inst [$block findInst $name]
      set master [$inst getMaster]
      if {[vt_tag [$master getName]] in [list "" $tag]} continue
      set twin [vt_twin $master $tag]
      if {$twin eq ""} continue

      set hold [vt_cell_slack $name min]
      vt_swap $name $twin
      set cost [expr {$hold - [vt_cell_slack $name min]}]
      set other 1e9
      if {[dict exists $elsewhere $name]} {
        set other [expr {[dict get $elsewhere $name] - $cost}]
      }
      dict set floors max $worst $slack
      set after [vt_pin_slack $worst max]
      set outcome [format "%s to %s: %s from %.2f to %.2f ps, hold %.2f ps less, %.2f ps left in the other mode" \
        $name $tag $worst $slack $after $cost $other]
      if {$after > $slack && $other >= $hold_margin
          && ![llength [vt_settle [dict create $name $master] $floors]]} {
        puts "VT: $outcome"
        incr moved
        set gained 1
        break
      }
      puts "VT: not $outcome"
      if {[[$block findInst $name] getMaster] ne $master} {
        vt_swap $name $master
      }
    }
    if {!$gained} {
      puts [format "VT: %s stays at %.2f ps, no cell on its path can move to %s" $worst $slack $tag]
      break
    }
  }
  return $moved
}
