source [file join [file dirname [info script]] .. flow top setup.tcl]

set corner $::env(CORNER)
set report $::env(REPORT)
file mkdir [file dirname $report]

# LIMITS
set core_limit 600        ;# ps, clk port to any core register
set register_limit 700    ;# ps, clk port to any register-clock register
set skew_limit 100        ;# ps, all core and register-clock registers
set port_window 25        ;# ps, port registers around their own mean

# LIBRARIES AND NETLISTS
suppress_msg 1212
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_liberty $platform_dir/lib/NLDM/$sram_name.lib
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design txm

# PARASITICS
set top_spef $::env(TOP_SPEF)
read_spef $top_spef
foreach column {x y} {
  foreach tile [tiles $column] {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
  }
}

# CONSTRAINTS
# Clocks are propagated whether or not the top has its tree, so that a top
# without one fails here.
set ::clock_tree_built 1
read_constraints $repo_dir/constraints/txm_func.sdc
set_propagated_clock [all_clocks]
read_spef $top_spef

# ARRIVALS
# The arrival of the rising edge at each register clock pin, midway between
# its early and late arrival, less the time of the source edge it comes from,
# so that a branch which inverts the clock is measured from the falling edge.
# Skew is a nominal figure, and the variation is left to the timing checks.
# The clock and its edge are read from the path's tag, so a pin whose tag
# can't be read counts as unclocked.
proc clock_latencies {pin} {
  set found {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
      set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
      set latency [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
      if {![dict exists $found $clock $side] || ($side eq "max") == ($latency > [dict get $found $clock $side])} {
        dict set found $clock $side $latency
      }
    }
    $paths finish
  }
  set latencies {}
  dict for {clock sides} $found {
    if {[dict size $sides] != 2} {
      error "[get_full_name $pin] has only the [dict keys $sides] arrival of $clock"
    }
    dict set latencies $clock [expr {([dict get $sides min] + [dict get $sides max]) / 2}]
  }
  return $latencies
}

# The divider's clock gate sits on an early tap ahead of the clock mux and
# feeds the register clock's source pin. Clock gates are not registers here,
# so it is no sink of the tree.
set generators {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach cell [get_fanin -to [get_property $clock sources] -only_cells -flat] {
    if {[string match ICG* [get_property $cell ref_name]]} {
      dict set generators [get_full_name $cell] 1
    }
  }
}

set sinks {}
set srams [get_cells -filter "ref_name == $sram_name" *]
if {[llength $srams] != 4} {
  error "[llength $srams] SRAMs found, 4 expected"
}
set sram_pins [get_pins -of_objects $srams -filter "name == clk"]
foreach pin [concat [sta::all_registers -clock_pins] $sram_pins] {
  if {![dict exists $generators [get_full_name [get_cells -of_objects $pin]]]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
if {![dict size $generators]} {
  error "no clock gate feeds the register clock's source pin"
}

sta::find_timing
set arrivals {}
set unclocked {}
dict for {name pin} $sinks {
  set latencies [clock_latencies $pin]
  if {[dict size $latencies] != 1} {
    lappend unclocked "$name ([expr {[dict size $latencies] ? [dict keys $latencies] : "no propagated clock"}])"
    continue
  }
  dict set arrivals $name [lindex $latencies 0] [lindex $latencies 1]
}

# GROUPS
# Port registers are the first registers behind the stream inputs and
# reg_phase, and the registers that drive s_axis_tready and the samples.
set port_pins {}
proc port_registers {label pins} {
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::sram_name} continue
    foreach register_pin [get_pins -of_objects $cell] {
      if {[dict exists $::sinks [get_full_name $register_pin]]} {
        dict set ::port_pins [get_full_name $register_pin] $label
      }
    }
  }
}
port_registers "stream inputs" [get_fanout -from [get_ports {s_axis_tdata* s_axis_tvalid}] -endpoints_only -flat]
port_registers reg_phase [get_fanout -from [get_ports reg_phase] -endpoints_only -flat]
port_registers s_axis_tready [get_fanin -to [get_ports s_axis_tready] -startpoints_only -flat]
port_registers samples [get_fanin -to [get_ports {dac_data* dac_valid}] -startpoints_only -flat]

proc place_of {name} {
  if {[regexp {^(gen_[xy]\[\d\]\.u_tile)/} $name -> tile]} {
    return $tile
  }
  return [expr {$name in $::sram_names ? "SRAMs" : "top flops"}]
}
set sram_names [lmap pin $sram_pins {get_full_name $pin}]

set groups {}
dict for {name clock_time} $arrivals {
  lassign $clock_time clock time
  set group [expr {$clock eq "clk" ? "core" : $clock eq "reg_clk" ? "register clock" : "other"}]
  dict lappend groups $group [list $name $time]
  dict lappend groups "$group, [place_of $name]" [list $name $time]
  dict lappend groups "core and register clock" [list $name $time]
  if {[dict exists $port_pins $name]} {
    dict lappend groups "port registers" [list $name $time]
    dict lappend groups "port registers, [dict get $port_pins $name]" [list $name $time]
  }
}

proc figures {entries} {
  set times [lmap entry $entries {lindex $entry 1}]
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  return [list [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

proc worst_pins {entries key count} {
  set ranked [lsort -real -decreasing -index 2 [lmap entry $entries {
    lassign $entry name time
    list $name $time [expr $key]
  }]]
  return [lmap entry [lrange $ranked 0 [expr {$count - 1}]] {
    format "    %-70s %8.1f" [lindex $entry 0] [lindex $entry 1]
  }]
}

# JUDGEMENT
set misses {}
if {[llength $unclocked]} {
  lappend misses "[llength $unclocked] pins without exactly one propagated clock, such as [lindex $unclocked 0]"
}
foreach group {core "register clock" "core and register clock" "port registers"} {
  if {![dict exists $groups $group]} {
    lappend misses "no $group pin found"
    dict set groups $group {}
  }
}
if {[dict exists $groups other]} {
  lappend misses "[llength [dict get $groups other]] pins on a clock other than clk and reg_clk"
}

set lines [list "Clock arrival from the clk port, func mode, $corner corner, midway between early and late arrival" ""]
lappend lines [format "%-34s %6s %8s %8s %8s %8s" Group Pins "Min ps" "Mean ps" "Max ps" "Spread"]
set order {core "register clock" "core and register clock" "port registers"}
foreach group [concat $order [lsort -dictionary [lmap key [dict keys $groups] {
  expr {$key in $order ? [continue] : $key}
}]]] {
  set entries [dict get $groups $group]
  if {![llength $entries]} continue
  lassign [figures $entries] low mean high
  lappend lines [format "%-34s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $entries] $low $mean $high [expr {$high - $low}]]
}

set details {}
if {[llength [dict get $groups core]]} {
  set high [lindex [figures [dict get $groups core]] 2]
  if {$high > $core_limit} {
    lappend misses [format "core insertion %.1f ps, limit %d" $high $core_limit]
  }
  lappend details "Latest core registers:" {*}[worst_pins [dict get $groups core] {$time} 5]
}
if {[llength [dict get $groups "register clock"]]} {
  set high [lindex [figures [dict get $groups "register clock"]] 2]
  if {$high > $register_limit} {
    lappend misses [format "register-clock insertion %.1f ps, limit %d" $high $register_limit]
  }
  lappend details "Latest register-clock registers:" {*}[worst_pins [dict get $groups "register clock"] {$time} 5]
}
set all [dict get $groups "core and register clock"]
if {[llength $all]} {
  lassign [figures $all] low mean high
  if {$high - $low > $skew_limit} {
    lappend misses [format "skew %.1f ps, limit %d" [expr {$high - $low}] $skew_limit]
  }
  lappend details "Earliest registers:" {*}[worst_pins $all {-$time} 5]
}
set ports [dict get $groups "port registers"]
if {[llength $ports]} {
  set mean [lindex [figures $ports] 1]
  set off [lsort -real -decreasing [lmap entry $ports {expr {abs([lindex $entry 1] - $mean)}}]]
  if {[lindex $off 0] > $port_window} {
    set outside [llength [lmap value $off {expr {$value > $port_window ? 1 : [continue]}}]]
    lappend misses [format "%d port registers beyond %d ps of their mean, the farthest %.1f ps" \
      $outside $port_window [lindex $off 0]]
  }
  lappend details [format "Port registers farthest from their mean (%.1f ps):" $mean] \
    {*}[worst_pins $ports "abs(\$time - $mean)" 5]
}
lappend lines "" "Limits: core $core_limit ps, register clock $register_limit ps, skew $skew_limit ps,\
  port registers $port_window ps around their mean" \
  "Left out, since they feed a generated clock: [join [dict keys $generators] {, }]" "" {*}$details

if {[llength $misses]} {
  lappend lines "" "CLOCKTREE FAIL: $corner, [join $misses {, }]"
} else {
  lassign [figures $all] low mean high
  lappend lines "" [format "CLOCKTREE PASS: %s, insertion %.1f to %.1f ps" $corner $low $high]
}
set file [open $report w]
puts $file [join $lines \n]
foreach pin $unclocked {
  puts $file "Not exactly one propagated clock: $pin"
}
close $file
puts [join $lines \n]
if {[llength $misses]} {
  exit 1
}
