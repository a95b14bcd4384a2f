set repo_dir [file normalize [file join [file dirname [info script]] ..]]
source $repo_dir/flow/common.tcl
set odb $::env(SCAN_DB)
set netlist $::env(SCAN_NETLIST)

read_libraries
read_db $odb

# PHYSICAL-ONLY CELLS
# Taps, fill and decap hold no logic and have no LVT or SLVT model, so they
# are left out of the netlist.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] && $name ni $physical} {
    lappend physical $name
  }
}
write_verilog -remove_cells $physical $netlist

puts "SCANTOP [[ord::get_db_block] getName]"
