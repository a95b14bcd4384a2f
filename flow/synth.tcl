yosys -import
source [file join [file dirname [info script]] common.tcl]

set design $::env(DESIGN)
set netlist $::env(NETLIST)
set report_dir $::env(REPORTS)
set lib_dir $::env(LIB_DIR)
file mkdir $report_dir $lib_dir

# LIBRARIES
# ABC reads no compressed Liberty, so the slow corner is unpacked into the build.
set libs {}
foreach packed [liberty_files slow] {
  set lib $lib_dir/[file rootname [file tail $packed]]
  if {[file extension $packed] ne ".gz"} {
    set lib $packed
  } elseif {![file exists $lib]} {
    exec gzip -dc $packed > $lib.part
    file rename -force $lib.part $lib
  }
  lappend libs $lib
}
set all_lib_args {}
set lib_args {}
foreach lib $libs {
  lappend all_lib_args -liberty $lib
  foreach flavor $vt_flavors {
    if {[string match *_${flavor}_* [file tail $lib]]} {
      lappend lib_args -liberty $lib
    }
  }
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set flop_lib [lsearch -inline -glob $libs *SEQ_[lindex $vt_flavors 0]_*]

foreach lib $libs {
  read_liberty -lib -overwrite $lib
}
foreach lib [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : {}}] {
  read_liberty -lib -overwrite $lib
}

# ELABORATION
set slang_args [list -D SYNTHESIS --top $design --threads $thread_count]
foreach module [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : {}}] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL)
setattr -unset init
hierarchy -check -top $design

# KEPT COPIES
# Registers declared with a keep attribute are copies placed apart on
# purpose (reset and control fanout), so their flops are kept from merging.
yosys proc
setattr -set keep 1 w:* a:keep %i %ci1:+\$dff\[Q\] t:\$dff %i

# GENERIC SYNTHESIS
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# FLOPS
# Each flop takes the name of the wire it drives, bit by bit, so that the
# names survive mapping and match the RTL registers in equivalence. The
# yosys prefix is needed because Tcl's own rename shadows the pass.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# LOGIC
# ABC maps for delay to the 1 GHz period without adding buffers, to leave
# fanout repair to placement and to keep the cell count free of ABC buffers.
# Its output load stands for about four buffer inputs.
setundef -zero
set constraints [file rootname $netlist].abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $port_buffer_cell"
puts $handle "set_load 3.9"
close $handle
set script "+strash;dch;map,-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c"
abc -script $script {*}$lib_args {*}$dont_use_args -constr $constraints -D 1000

splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
opt_clean -purge

# CHECKS AND REPORTS
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$all_lib_args

write_verilog -noattr -noexpr -nohex -nodec $netlist
