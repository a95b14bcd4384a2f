source [file join [file dirname [info script]] setup.tcl]

open_top_stage $top_dir/2_1_floorplan.odb

# NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# TOP GRID
# M8 runs at the tile landing pitch, and the tile pitch is a whole number of
# landing pitches, so every tile is fed at the same points along its M5
# straps. M9 carries the supply pins. The rails reach M8 through narrow M5
# straps, because pdngen repairs the short rails between macros only with
# straps of the layer above them, and M8 and M9 straps fit no channel.
set strap_width 1.600
set m8_pitch $tile_landing_pitch
set m9_pitch [expr {2 * $tile_landing_pitch}]
define_pdn_grid -name top -voltage_domains Core -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $tile_strap_width -spacing $tile_strap_spacing \
  -pitch $tile_strap_pitch -offset $tile_strap_offset
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing [expr {$m8_pitch / 2 - $strap_width}] \
  -pitch $m8_pitch -offset 1.2 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing [expr {$m9_pitch / 2 - $strap_width}] \
  -pitch $m9_pitch -offset 3.0 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# pdngen's default cut arrays from M5 up break the V6 spacing rule and those
# of M8 to M9 the wire rules, so every stack above M5 gets a cut pitch.
add_pdn_connect -grid top -layers {M5 M8} -max_rows 2 -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# The tiles' supply pins are their M5 straps, joined to every M8 strap of the
# same net that crosses them.
define_pdn_grid -name tiles -voltage_domains Core -macro -cells $tile_name -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M5 M8} -max_rows 2 -cut_pitch 0.078

# SRAMS
# The SRAMs' supply pins run along M4. M5 straps cross them and reach M8.
define_pdn_grid -name srams -voltage_domains Core -macro -cells $sram_name -halo {0 0 0 0}
add_pdn_stripe -grid srams -layer M5 -width $tile_strap_width -spacing $tile_strap_spacing \
  -pitch $tile_strap_pitch -offset $tile_strap_offset
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -max_rows 2 -cut_pitch 0.078

pdngen

# pdngen makes pins of every strap that reaches the die edge, M8 included.
# The supply pins are the M9 straps alone.
foreach net {VDD VSS} {
  foreach bpin [[[ord::get_db_block] findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        odb::dbBox_destroy $box
      }
    }
    if {![llength [$bpin getBoxes]]} {
      odb::dbBPin_destroy $bpin
    }
  }
}

# CHECKS
check_supply_pins
write_db $top_dir/2_2_pdn.odb
