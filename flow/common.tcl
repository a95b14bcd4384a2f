# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# The first flavor gives the flops, taps, tie cells and clock buffers. The RTL
# instantiates RVT cells by name (the clock gate and the clock mux), so RVT is
# read as well but never picked by synthesis or repair.
set vt_flavors {LVT SLVT}
set instance_flavors {RVT}
set vt_tags {LVT L SLVT SL RVT R}
set primary_tag [dict get $vt_tags [lindex $vt_flavors 0]]

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor [concat $vt_flavors $instance_flavors] {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $flavor]_1x_220121a.lef
}

# CORNERS
# Liberty corner names as the kit's files end: SS slow, TT typical, FF fast.
set corner_libs {slow SS typical TT fast FF}

# Objects once each, in the order of their names. A handle's text holds the
# object's address, which shifts with the length of every path and variable
# that a session reads, so a list of handles sorted as it stands comes out in
# another order in another folder. Two builds of the top in two folders
# parted at the placement fences' member order from such a sort.
proc sorted_by_name {objects {name_of get_full_name}} {
  set named {}
  foreach object $objects {
    dict set named [{*}$name_of $object] $object
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

proc db_name {object} {
  return [$object getName]
}

proc liberty_files {corner {flavors {}}} {
  global platform_dir vt_flavors instance_flavors corner_libs
  if {![llength $flavors]} {
    set flavors [concat $vt_flavors $instance_flavors]
  }
  set kit_corner [dict get $corner_libs $corner]
  set dir $platform_dir/lib/NLDM
  set files {}
  foreach flavor $flavors {
    lappend files \
      $dir/asap7sc7p5t_AO_${flavor}_${kit_corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_INVBUF_${flavor}_${kit_corner}_nldm_220122.lib.gz \
      $dir/asap7sc7p5t_OA_${flavor}_${kit_corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SIMPLE_${flavor}_${kit_corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SEQ_${flavor}_${kit_corner}_nldm_220123.lib
  }
  return $files
}

# CELL CHOICES
# DFFHQx4 has no scan twin and the negative-edge and asynchronous flops have
# none either, so synthesis and repair must never pick them.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
}
foreach flavor $instance_flavors {
  lappend dont_use_cells *_ASAP7_75t_[dict get $vt_tags $flavor]
}
set tap_cell TAPCELL_ASAP7_75t_$primary_tag
set tie_high_cell TIEHIx1_ASAP7_75t_$primary_tag
set tie_low_cell TIELOx1_ASAP7_75t_$primary_tag
set port_buffer_cell BUFx2_ASAP7_75t_$primary_tag

# ROWS AND TRACKS
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054

# TILE POWER GRID
# The M5 straps are the tile's supply pins. tile_strap_offset is the centre of
# the first VDD strap from the tile origin, VSS follows one width and spacing
# later, and both repeat at tile_strap_pitch. That pitch is a multiple of the
# M5, M7 and M9 track pitches (0.048, 0.064 and 0.080 um), so with the tile
# origin on tile_origin_grid a top strap that crosses the tile lands on a
# strap of its net every tile_landing_pitch.
set tile_strap_width 0.120
set tile_strap_spacing 0.072
set tile_strap_pitch 5.760
set tile_strap_offset 1.452
set tile_landing_pitch $tile_strap_pitch
set tile_origin_grid 0.960

# SESSION SETUP
# The kit's Liberty has timing groups on output pins, which OpenSTA reports
# by the hundred (STA-1212) and ignores.
proc read_libraries {{corners {slow}}} {
  global tech_lef cell_lefs
  suppress_message STA 1212
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib [liberty_files $corner] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

proc open_stage {odb {corners {slow}}} {
  global thread_count dont_use_cells platform_dir
  set_thread_count $thread_count
  read_libraries $corners
  read_db $odb
  set_dont_use $dont_use_cells
  source $platform_dir/setRC.tcl
}

# Reads an SDC and fails on any name in it that matches nothing. OpenSTA only
# warns about such names, so its warnings are counted while the file is read.
proc read_constraints {sdc} {
  set ::constraint_misses {}
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id msg} {
    lappend ::constraint_misses "STA-$id $msg"
    ::sta::sta_warn_plain $id $msg
  }
  set failed [catch {read_sdc $sdc} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  if {[llength $::constraint_misses]} {
    error "$sdc has [llength $::constraint_misses] warnings:\n[join $::constraint_misses \n]"
  }
}

# FLOW CHECKS
# check_setup returns no status, so its report is read back. Any finding in it
# (an unconstrained endpoint, a port without delay, a loop or an unclocked
# register) stops the flow, except on the pins named in excused.
proc check_constrained {{excused {}}} {
  sta::redirect_string_begin
  check_setup -verbose
  set findings {}
  set heading ""
  foreach line [split [sta::redirect_string_end] \n] {
    if {[string match "Warning:*" $line]} {
      set heading $line
    } elseif {[string trim $line] ne "" && [string trim $line] ni $excused} {
      lappend findings "$heading [string trim $line]"
    }
  }
  if {[llength $findings]} {
    puts [join $findings \n]
    error "check_setup is not clean"
  }
}

proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are not on a supply net, such as [lrange $open 0 9]"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "[$inst getName] is not placed"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
              || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$inst getName] lies outside the core"
    } elseif {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "[$inst getName] is off the manufacturing grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macros:\n[join $faults \n]"
  }
}
