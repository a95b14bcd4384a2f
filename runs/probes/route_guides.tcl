# Probe (not a check): an incremental detailed route of a routed top in which
# only the nets that lose their wires keep their global-route guides. Every
# 1,500th signal net loses its wire; the pins of DRT-1231 from an earlier
# attempt (file extra.txt in the working folder) add their nets. Run in a
# scratch folder, up to a few times while it stops on DRT-1231 (exit 3):
#   DB=build/txm/6_eco_1.odb openroad -no_init -exit runs/probes/route_guides.tcl
read_db $::env(DB)
set_thread_count 8
set block [ord::get_db_block]
set chosen {}
set k 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  incr k
  if {$k % 1500 == 0} {
    lappend chosen [$net getName]
  }
}
set extra {}
if {[file exists extra.txt]} {
  set f [open extra.txt]
  set extra [read $f]
  close $f
}
foreach pin $extra {
  set inst [$block findInst [file dirname $pin]]
  set net [[$inst findITerm [file tail $pin]] getNet]
  if {[$net getName] ni $chosen} {
    lappend chosen [$net getName]
  }
}
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
puts "probe: [llength [$block getNets]] nets, $guided with guides; [llength $chosen] lose their wires"
foreach name $chosen {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set cleared 0
foreach net [$block getNets] {
  if {[$net getName] in $chosen} continue
  if {[llength [$net getGuides]]} {
    $net clearGuides
    incr cleared
  }
}
puts "probe: guides cleared on $cleared nets"
set t0 [clock seconds]
utl::teeStringBegin
set failed [catch {detailed_route -output_drc drc.rpt -verbose 1} message]
set text [utl::teeStringEnd]
puts "probe: detailed route [expr {[clock seconds] - $t0}] s, failed $failed"
if {$failed} {
  foreach line [split $text \n] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend extra $pin
    }
  }
  set f [open extra.txt w]
  puts $f [lsort -unique $extra]
  close $f
  exit 3
}
