set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common.tcl
set tile_dir $::env(TILE_DIR)

open_stage $tile_dir/2_1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# GRID
# Rails on M1 and M2 follow the rows. The M5 straps are the tile's supply
# pins. Their centres are set from the die origin, and pdngen counts its
# offset to the first centre from the core edge.
set core_left [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
define_pdn_grid -name tile -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -nets {VDD VSS} -width $tile_strap_width -spacing $tile_strap_spacing \
  -pitch $tile_strap_pitch -offset [expr {$tile_strap_offset - $core_left}]
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
write_db $tile_dir/2_2_pdn.odb
