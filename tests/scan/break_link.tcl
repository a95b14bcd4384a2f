read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Shift input of the middle flop moves to its driver's own shift-in net, so
# the chain skips one flop.
set flops [lsort [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
foreach name [lrange $flops [expr {[llength $flops] / 2}] end] {
  set victim [$block findInst $name]
  set shift_in [$victim findITerm SI]
  set driver [[[$shift_in getNet] getFirstOutput] getInst]
  if {[string match SDFH* [[$driver getMaster] getName]]} break
}
set neighbour_net [[$driver findITerm SI] getNet]
$shift_in disconnect
$shift_in connect $neighbour_net
puts "Broken link: [$victim getName]/SI now on [$neighbour_net getName], [$driver getName] left out"

write_db $::env(SCAN_BROKEN_DB)
