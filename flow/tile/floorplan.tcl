set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common.tcl
source $flow_dir/tile/scan.tcl
set repo_dir [file dirname $flow_dir]
set tile_dir $::env(TILE_DIR)

set_thread_count $thread_count
read_libraries
read_verilog $tile_dir/1_synth.v
link_design txm_tile
set_dont_use $dont_use_cells
read_constraints $repo_dir/constraints/txm_tile_func.sdc

# SCAN FLOPS
# The flops are swapped before the outline is sized, because SDFH is a
# quarter larger than DFFHQN.
replace_scan_flops

# OUTLINE
# The core holds the synthesized cell area, with scan flops, at 58% or a
# little more. Taps and buffers come on top. The height is 110 row pairs
# (60.48 um with the margins), so that a tile and an 8.64 um row channel stack
# at twelve landing pitches and the top comes out about twice as tall as it is
# wide. The width is the largest multiple of the strap landing grid that keeps
# the core at 58%.
set utilization 0.58
set row_pairs 110
set margin 0.54

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$cell_area / $utilization}]
set core_height [expr {2 * $row_pairs * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {$tile_origin_grid * floor(($core_area / $core_height + 2 * $margin) / $tile_origin_grid)}]
set core_sites [expr {int(($die_width - 2 * $margin) / $site_width)}]
set core_right [expr {$margin + $core_sites * $site_width}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin $core_right [expr {$die_height - $margin}]]
puts [format "Floorplan: cells %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um" \
  $cell_area $die_width $die_height [expr {$core_right - $margin}] $core_height]

# TRACKS
# Tracks stop at M5, the top routing layer of the tile.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
set_routing_layers -signal M2-M5 -clock M2-M5

# PINS
# West and east pins sit on M4 tracks, north and south pins on M5 tracks clear
# of the supply straps. Lanes run from south to north on the west edge and
# samples likewise on the east edge, in the order the datapath uses them.
set pin_depth 0.192
set track_pitch 0.048
set track_offset 0.012

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set west_pins [list scan_in scan_en rst_n cfg_rst_n last_tile {*}[bits qoff_in 2] {*}[bits qsum_out 2]]
for {set lane 0} {$lane < 8} {incr lane} {
  if {$lane == 4} {
    lappend west_pins clk sym_swap
  }
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend west_pins "sym_data\[[expr {4 * $lane + $bit}]\]"
  }
  lappend west_pins "sym_fixed\[$lane\]" "sym_zero\[$lane\]"
}
lappend west_pins coef_we {*}[bits coef_addr 6] {*}[bits coef_data 10]

set east_pins {}
for {set sample 0} {$sample < 12} {incr sample} {
  if {$sample == 6} {
    lappend east_pins scan_out
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend east_pins "samp_i\[[expr {8 * $sample + $bit}]\]"
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend east_pins "samp_q\[[expr {8 * $sample + $bit}]\]"
  }
}

# Pins are spread evenly along the edge, each on the nearest M4 track.
proc spread_pins {names x low high} {
  global pin_depth track_pitch track_offset
  set step [expr {($high - $low) / ([llength $names] - 1)}]
  set index 0
  foreach name $names {
    set track [expr {round(($low + $index * $step - $track_offset) / $track_pitch)}]
    place_pin -pin_name $name -layer M4 -location [list $x [expr {$track_offset + $track * $track_pitch}]] \
      -pin_size [list $pin_depth 0.024] -force_to_die_boundary
    incr index
  }
}

set low [expr {$margin + 1.0}]
spread_pins $west_pins 0 $low [expr {$die_height - $low}]
spread_pins $east_pins $die_width $low [expr {$die_height - $low}]

# North and south pins of one column slot share an x, so that a tile's
# north_out meets the south_in of the tile above when the tiles are stacked.
set strap_span [expr {2 * $tile_strap_width + $tile_strap_spacing}]
set bus_width [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {north_out*}]]
set slots [expr {2 * $bus_width}]
set step [expr {($die_width - 2 * $low) / ($slots - 1)}]
set used {}
for {set slot 0} {$slot < $slots} {incr slot} {
  set track [expr {round(($low + $slot * $step - $track_offset) / $track_pitch)}]
  while 1 {
    set x [expr {$track_offset + $track * $track_pitch}]
    set phase [expr {fmod($x - ($tile_strap_offset - $tile_strap_width / 2), $tile_strap_pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $tile_strap_pitch}]
    }
    set clear [expr {$phase > $strap_span + 0.1 && $phase < $tile_strap_pitch - 0.1}]
    if {$clear && $track ni $used} break
    incr track
  }
  lappend used $track
  set bit [expr {$slot / 2}]
  if {$slot % 2} {
    set pair [list "north_in\[$bit\]" "south_out\[$bit\]"]
  } else {
    set pair [list "north_out\[$bit\]" "south_in\[$bit\]"]
  }
  place_pin -pin_name [lindex $pair 0] -layer M5 -location [list $x $die_height] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
  place_pin -pin_name [lindex $pair 1] -layer M5 -location [list $x 0] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}

# TAPS
# ASAP7 needs a tap within 30 um of every cell along both wells.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

check_macros
report_design_area
write_db $tile_dir/2_1_floorplan.odb
