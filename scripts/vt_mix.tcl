# Counts the cells of a database by threshold flavor and holds them to the
# Vt mix of the specification: SLVT at most 28% and RVT at least 30% of cells.
# Fill, tap and decap cells and macros are left out of the count.
proc vt_mix_counts {block} {
  set counts [dict create SLVT 0 LVT 0 RVT 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    switch -regexp -- $name {
      {_SL$} { dict incr counts SLVT }
      {_L$}  { dict incr counts LVT }
      {_R$}  { dict incr counts RVT }
      default { error "cell $name of [$inst getName] has no known flavor" }
    }
  }
  return $counts
}

# The Vt report sources this file for the count alone.
if {[info exists vt_mix_procs_only]} {
  return
}

set odb $::env(ODB)
read_db $odb

set counts [vt_mix_counts [ord::get_db_block]]
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  error "no cells counted in $odb"
}

puts "VTMIXCSV [join [list [[ord::get_db_block] getName] [file tail $odb] [dict get $counts SLVT] \
  [dict get $counts LVT] [dict get $counts RVT] $total] ,]"

set failed 0
foreach flavor {SLVT LVT RVT} {
  set share [expr {100.0 * [dict get $counts $flavor] / $total}]
  puts [format "VTMIX %-4s %6d cells %5.1f%%" $flavor [dict get $counts $flavor] $share]
  if {$flavor eq "SLVT" && $share > 28.0} {
    set failed 1
  }
  if {$flavor eq "RVT" && $share < 30.0} {
    set failed 1
  }
}
if {$failed} {
  puts "VTMIX FAIL $odb: SLVT at most 28% and RVT at least 30% of $total cells"
  exit 1
}
puts "VTMIX PASS $odb: $total cells"
