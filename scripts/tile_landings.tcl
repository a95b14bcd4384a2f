# Prints the sign-off's power.sources for the tile: the points where the top's
# grid steps down from M8 to the M5 straps of tile X0, in tile coordinates.
# Every tile sits on the landing pitch, so the points hold for all sixteen.
set top_db [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : "build/txm/2_2_pdn.odb"}]
read_db $top_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set tile ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "txm_tile" && [string match {gen_x\\\[0\\\].*} [$inst getName]]} {
    set tile $inst
  }
}
if {$tile eq ""} {
  error "no instance gen_x\[0\] of txm_tile in $top_db"
}
set box [$tile getBBox]

foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} continue
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
      if {[[$via getBottomLayer] getName] ne "M5"} continue
      set x [expr {([$shape xMin] + [$shape xMax]) / 2 - [$box xMin]}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2 - [$box yMin]}]
      if {$x < 0 || $y < 0 || $x > [$box getDX] || $y > [$box getDY]} continue
      lappend points [format {["M5", %.3f, %.3f]} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  if {![llength $points]} {
    error "no landing of $name on the tile"
  }
  puts "sources.$name = \["
  foreach point [lsort -unique $points] {
    puts "  $point,"
  }
  puts "\]"
}
