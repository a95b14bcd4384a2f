source [file join [file dirname [info script]] setup.tcl]
set input $::env(INPUT)
set output $::env(OUTPUT)

# THE STRIPS AT FF, FOR THE CLOCK BALANCE AT SS
# The port registers lie in both strips: the stream inputs' in the west
# group, the samples' in the east group. The east group's clock crosses the
# column channel on long wires, the west group's passes more delay buffers,
# and wires gain less than cells from SS to FF: on Top 08's routed top the
# stream input registers' mean lay 6.5 ps ahead of the samples' at SS and
# 23.7 ps ahead at FF. The clock balance (eco_clock.tcl, a session at SS)
# weighs both corners, so this session of the fast corner reads the port
# registers' mean in each strip and the delay of one delay buffer, and
# writes them to OUTPUT as "west WEST_PS east EAST_PS pad PAD_PS".
suppress_message STA 1111
open_top_stage $top_dir/$input.odb {fast}
set ::clock_tree_built 1
read_constraints $repo_dir/constraints/txm_func.sdc
set_propagated_clock [all_clocks]
read_spef $top_dir/$input.spef
source $flow_dir/top/balance.tcl
set means [port_strip_means [port_register_clocks] fast]
set pad [pad_delay_at fast]
set handle [open $top_dir/$output w]
puts $handle [format "west %.2f east %.2f pad %.2f" [dict get $means west] [dict get $means east] $pad]
close $handle
puts [format "ECO: at FF the port registers' means are west %.1f and east %.1f ps, a delay buffer %.1f ps" \
  [dict get $means west] [dict get $means east] $pad]
