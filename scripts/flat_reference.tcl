# THE PORT BUDGETS' REFERENCE IN A FLAT SESSION
# The constraints count each port budget from the register clock pin that
# at_mean_arrival names: the register nearest the mean clock arrival of the
# registers that the session sees. Sign-off and the top's own sessions see
# the tiles through their views, so they rank the top's own registers only.
# A flat session sees every tile register as well (32,544 of clk's 36,921
# on Top 09) and named one 27.2 ps later at SS, which moved every budget of
# clk by as much: flat timing then judged other constraints than sign-off.
# Sourced ahead of the constraints, this file makes at_mean_arrival rank
# the top's own registers in a flat session too (the SRAMs aside, which
# sign-off leaves out as macros), by the same rule (the
# register whose arrival, midway between early and late, lies nearest the
# mean at every corner loaded). ::clock_arrival comes with the constraints'
# helper file, which they source; the ranking here is the project's own.
set flat_reference_helper /opt/signoff/sdc.tcl

# The top's own registers: none inside a tile copy (gen_*.u_tile) and no
# SRAM, which sign-off also leaves out as a macro.
proc flat_reference_own {pin} {
  global sram_name
  if {[string match {gen_[xy]\[[0-7]\].u_tile/*} [sta::get_full_name $pin]]} {
    return 0
  }
  return [expr {[[[$pin instance] cell] name] ne $sram_name}]
}

proc flat_reference_pick {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $pins]} {
    return [list -clock $name]
  }
  set own {}
  set sums {}
  dict for {pin corners} $pins {
    if {![flat_reference_own $pin]} continue
    dict set own $pin $corners
    dict for {corner time} $corners {
      dict lappend sums $corner $time
    }
  }
  if {![dict size $own]} {
    error "flat reference: $name reaches none of the top's own registers"
  }
  set mean [dict map {corner times} $sums {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
  set best ""
  dict for {pin corners} $own {
    set off 0.0
    dict for {corner time} $corners {
      set off [expr {max($off, abs($time - [dict get $mean $corner]))}]
    }
    set label [sta::get_full_name $pin]
    if {$best eq "" || $off < [lindex $best 0] || ($off == [lindex $best 0] && [string compare $label [lindex $best 1]] < 0)} {
      set best [list $off $label $pin]
    }
  }
  set ::flat_reference_chosen($name) [lindex $best 1]
  return [list -clock $name -reference_pin [lindex $best 2]]
}

# The constraints source the helper file before they call at_mean_arrival,
# and each source defines it anew, so the ranking is put in place right
# after each such source.
if {[info commands ::flat_reference_source] eq ""} {
  rename ::source ::flat_reference_source
  proc ::source {args} {
    set result [uplevel 1 [list ::flat_reference_source {*}$args]]
    if {[file normalize [lindex $args end]] eq [file normalize $::flat_reference_helper]} {
      proc ::at_mean_arrival {clock} {
        return [flat_reference_pick $clock]
      }
    }
    return $result
  }
}
