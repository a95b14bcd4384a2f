source [file join [file dirname [info script]] setup.tcl]

set_thread_count $thread_count
read_libraries
read_macro_lefs
read_macro_views
read_verilog $top_dir/1_synth.v
link_design txm
set_dont_use $dont_use_cells
read_constraints $repo_dir/constraints/txm_func.sdc

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Every flop becomes a scan flop before the fences are sized, and the chains
# are stitched after global placement.
source $flow_dir/top/scan.tcl
replace_scan_flops

# PORT BUFFERS
# Ports are buffered before the fences are drawn, so that the output buffers
# join the fences of their registers. buffer_ports skips inputs held by case
# analysis, so the scan controls are freed meanwhile.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# MACRO SIZES
set tile_master [$db findMaster $tile_name]
set tile_width [to_microns [$tile_master getWidth]]
set tile_height [to_microns [$tile_master getHeight]]
set sram_master [$db findMaster $sram_name]
set sram_width [to_microns [$sram_master getWidth]]
set sram_height [to_microns [$sram_master getHeight]]

# OUTLINE
# From west to east: SRAMs, top logic strip, X column, column channel, Y
# column, output strip. The tile pitch is a whole number of landing pitches,
# so that the M8 straps cross every tile at the same heights.
set logic_strip 25.0
set output_strip 12.0
set column_channel 4.0
set row_channel 3.5
set edge_margin 3.84

set row_pitch [snap_up [expr {$tile_height + $row_channel}] $tile_landing_pitch]
set x_column_x [snap_up [expr {$sram_width + $logic_strip}] $tile_origin_grid]
set y_column_x [snap_up [expr {$x_column_x + $tile_width + $column_channel}] $tile_origin_grid]
set die_width [snap_up [expr {$y_column_x + $tile_width + $output_strip}] $tile_origin_grid]
set die_height [snap_up [expr {2 * $edge_margin + 7 * $row_pitch + $tile_height}] $tile_origin_grid]
set tile_y0 [snap_down [expr {($die_height - 7 * $row_pitch - $tile_height) / 2}] $tile_origin_grid]
set middle [expr {$tile_y0 + 3 * $row_pitch + ($row_pitch + $tile_height) / 2}]

# The rows start one row above the die's south edge. With the first row on
# the edge, its VSS rail lay half outside the die and pdngen gave it no via,
# which cut off the whole row.
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# TILES
# X in the west column and Y in the east column, tile 0 at the south.
foreach column {x y} column_x [list $x_column_x $y_column_x] {
  set row 0
  foreach tile [tiles $column] {
    set inst [sta::sta_to_db_inst $tile]
    $inst setOrient R0
    $inst setLocation [to_dbu $column_x] [to_dbu [expr {$tile_y0 + $row * $row_pitch}]]
    $inst setPlacementStatus FIRM
    incr row
  }
}

# SRAMS
# Flush with the west edge with their pins facing east, X below and Y above
# a narrow gap at mid-height. The Y pair is turned by R180 rather than
# mirrored, so that the address and control pins of all four SRAMs lie at
# their gap ends and the buffer control sits between the two pairs.
# The gap holds the 120 clock, reset, AXI4-Lite and scan pins at two M6
# tracks each (15.4 um), with 2 um left at either end.
set sram_gap 24.0
set gap_low [snap_down [expr {$middle - $sram_gap / 2}] 0.048]
set gap_high [snap_up [expr {$middle + $sram_gap / 2}] 0.048]
# The two SRAMs of a pair stand 0.48 um apart, because a pin at the foot of
# one lies within M4 spacing of the other's obstruction where they abut.
set sram_stack_gap 0.48
set sram_low [expr {$gap_low - 2 * $sram_height - $sram_stack_gap}]
set sram_high [expr {$gap_high + 2 * $sram_height + $sram_stack_gap}]
# Turned by R180, an SRAM's pins land half an M4 pitch off the tracks, which
# the router cannot reach, so the Y pair moves up by that half pitch.
set r180_shift 0.024
set sram_slots [list \
  u_sram_a_x $sram_low MY \
  u_sram_b_x [expr {$gap_low - $sram_height}] MY \
  u_sram_b_y [expr {$gap_high + $r180_shift}] R180 \
  u_sram_a_y [expr {$gap_high + $sram_height + $sram_stack_gap + $r180_shift}] R180]
foreach {name y orient} $sram_slots {
  set inst [$block findInst "u_buffer.$name.u_ram"]
  if {$inst eq "NULL"} {
    error "u_buffer.$name.u_ram is missing"
  }
  $inst setOrient $orient
  $inst setLocation 0 [to_dbu $y]
  $inst setPlacementStatus FIRM
}
check_macros

# ROWS AND TAPS
# Rows keep a narrow halo along the macros, because the channels between
# tiles are only a few rows tall.
set halo_x 1.08
set halo_y 0.54
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# PINS
# Stream pins come in on M6 over their SRAMs, the clock, resets, AXI4-Lite and
# scan controls in the gap between the SRAMs, and the samples leave on the
# east edge at the height of the row that makes them.
# The pin placer takes the edge beside a macro as blocked on every layer, so
# the stream pins are set on M6 tracks one by one, spread over their SRAMs.
set m6_pitch 0.064
set m6_offset 0.016
foreach names [list [concat [bus_bits s_axis_tdata 0 247] s_axis_tvalid s_axis_tready] \
                    [bus_bits s_axis_tdata 248 495]] \
        low [list [expr {$sram_low + 1.0}] [expr {$gap_high + 1.0}]] \
        high [list [expr {$gap_low - 1.0}] [expr {$sram_high - 1.0}]] {
  set step [expr {($high - $low) / ([llength $names] - 1)}]
  set index 0
  foreach name $names {
    set track [expr {round(($low + $index * $step - $m6_offset) / $m6_pitch)}]
    place_pin -pin_name $name -layer M6 -location [list 0 [expr {$m6_offset + $track * $m6_pitch}]] \
      -pin_size {0.192 0.032} -force_to_die_boundary
    incr index
  }
}

set_io_pin_constraint -region left:[expr {$gap_low + 2}]-[expr {$gap_high - 2}] \
  -pin_names [concat clk reg_phase core_rst_n reg_rst_n scan_en scan_mode [bus_bits scan_in 0 7] \
    [lmap port [get_ports s_axil_*] {get_full_name $port}]]

for {set row 0} {$row < 8} {incr row} {
  set names [list "scan_out\[$row\]"]
  foreach base {0 768 1536 2304} {
    set low [expr {$base + 96 * $row}]
    lappend names {*}[bus_bits dac_data $low [expr {$low + 95}]]
  }
  set low [expr {$tile_y0 + $row * $row_pitch}]
  set_io_pin_constraint -region right:[expr {$low + 0.5}]-[expr {$low + $tile_height - 0.5}] -pin_names $names
}
set_io_pin_constraint -region right:[expr {$middle - 1}]-[expr {$middle + 1}] -pin_names dac_valid
place_pins -hor_layers M6 -ver_layers M5 -min_distance_in_tracks -min_distance 2

# PLACEMENT FENCES
# Each fence holds exactly its group, and other cells stay outside it. A cell
# shared by two groups stays with the first.
proc add_fence {name cells x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "Fence %s: %d cells in %.2f x %.2f um at (%.2f, %.2f)" \
    $name $members [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]
}

# The wrap register splits the south-going wrap in the channel at mid-column.
# Its output inverters go with it, since SDFH has only QN.
set channel_low [expr {$tile_y0 + 3 * $row_pitch + $tile_height + $halo_y}]
set channel_high [expr {$tile_y0 + 4 * $row_pitch - $halo_y}]
foreach column {x y} column_x [list $x_column_x $y_column_x] {
  set registers [registers_driving [tile_pins $column 0 south_in*]]
  set cells [concat $registers [logic_behind $registers]]
  add_fence wrap_$column $cells [expr {$column_x + 1.0}] $channel_low \
    [expr {$column_x + $tile_width - 1.0}] $channel_high
}

# Output registers by row in the east strip, with the reset gating in front
# of them and the port buffers behind them.
set strip_x [expr {$y_column_x + $tile_width + $halo_x}]
for {set row 0} {$row < 8} {incr row} {
  set ports {}
  foreach base {0 768 1536 2304} {
    set low [expr {$base + 96 * $row}]
    lappend ports {*}[get_ports [bus_bits dac_data $low [expr {$low + 95}]]]
  }
  set registers [registers_driving $ports]
  set cells [concat $registers [logic_in_front $registers]]
  foreach cell [get_fanin -to $ports -only_cells -flat] {
    if {![get_property $cell is_hierarchical] && ![get_property $cell is_macro]} {
      lappend cells $cell
    }
  }
  set low [expr {$tile_y0 + $row * $row_pitch}]
  add_fence output_$row [sorted_by_name $cells] $strip_x $low $die_width [expr {$low + $tile_height}]
}

# Accumulators at mid-height beside the west edge of their column, where the
# tiles' qsum_out and qoff_in pins are: X at the east side of the logic strip,
# Y in the column channel.
set strip_low [expr {$sram_width + $halo_x}]
set strip_high [expr {$x_column_x - $halo_x}]
set channel_west [expr {$x_column_x + $tile_width + $halo_x}]
set channel_east [expr {$y_column_x - $halo_x}]
foreach column {x y} west [list [expr {$strip_high - 8}] $channel_west] \
        east [list $strip_high $channel_east] height {24 40} {
  set from {}
  set to {}
  for {set row 0} {$row < 8} {incr row} {
    lappend from {*}[tile_pins $column $row qsum_out*]
    lappend to {*}[tile_pins $column $row qoff_in*]
  }
  add_fence accumulator_$column [cells_between $from $to] $west [expr {$middle - $height / 2}] \
    $east [expr {$middle + $height / 2}]
}

# Framers beside their SRAMs: the registers that drive the tiles' symbols and
# the logic on either side of them. They take the half of the strip next to the
# tiles, and the buffer's write path keeps the half at the SRAM pins.
set strip_middle [expr {($strip_low + $strip_high) / 2}]
foreach column {x y} low [list [expr {$sram_low + 8}] [expr {$gap_high + 8}]] {
  set pins {}
  for {set row 0} {$row < 8} {incr row} {
    lappend pins {*}[tile_pins $column $row sym_*]
  }
  set registers [registers_driving $pins]
  set cells [concat $registers [logic_in_front $registers] [logic_behind $registers]]
  add_fence framer_$column [sorted_by_name $cells] $strip_middle $low $strip_high [expr {$low + 2 * $sram_height - 16}]
}

# CHECKS
puts [format "Die %.2f x %.2f um, tiles %.2f x %.2f um at a pitch of %.2f um" \
  $die_width $die_height $tile_width $tile_height $row_pitch]
set check_cells 0
set check_rails 0
source $repo_dir/scripts/check_floorplan_top.tcl
report_design_area
write_db $top_dir/2_1_floorplan.odb
