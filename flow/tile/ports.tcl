# OUTPUT DRIVERS AT THEIR PINS
# A tile output that drives a long wire at the top reads differently through
# the tile's timing view and flat: flat, the far capacitance of the top's
# wire charges through the tile's own wire between the output's last driver
# and the pin as well, which the view's arc, characterized at a lumped load,
# cannot carry (design review, the tile outputs that drive long top wires).
# So each output's driver stands at its pin, and the wire between them is a
# stub. This runs before every legalization that follows a repair, since a
# repair may resize a driver or put a new one on the port's net.

# Moves the driver of every output port that drives nothing else in the tile
# to the core's edge in front of its pin; the caller legalizes. Returns the
# number of drivers moved.
proc place_output_drivers_at_pins {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  set total 0.0
  foreach bterm [sorted_by_name [$block getBTerms] db_name] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        incr loads
      }
    }
    if {[llength $drivers] != 1 || $loads != 0} {
      error "output [$bterm getName]: [llength $drivers] drivers and $loads loads in the tile; a port driver of its own was expected"
    }
    set inst [[lindex $drivers 0] getInst]
    if {[$inst isFixed]} {
      continue
    }
    set box [$bterm getBBox]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - $height / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    lassign [$inst getLocation] old_x old_y
    set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / double([$block getDbUnitsPerMicron])}]
    if {$distance > 0.0} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
      set total [expr {$total + $distance}]
    }
  }
  puts [format "Ports: %d output drivers moved to their pins, %.1f um in all" $moved $total]
  return $moved
}
