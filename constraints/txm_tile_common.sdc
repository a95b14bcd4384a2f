# CLOCK
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# scan_en selects the scan input of every flop and opens the clock gates.
set_case_analysis $shifting [get_ports scan_en]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
# Output loads are the routed top's worst net on each side, rounded up (Top 04
# extraction at SS). An X tile's samples cross the Y column on M6 and M7,
# where the top can place no repeater, so the tile's own drivers must carry
# the whole crossing.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]
set_load 45 [get_ports {samp_i* samp_q*}]
set_load 30 [get_ports qsum_out*]
set_load 20 [get_ports {north_out* south_out*}]
set_load 10 [get_ports scan_out]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SYMBOLS AND COEFFICIENTS
set_input_delay {*}$outside -max 600 [get_ports {sym_* coef_*}]
set_input_delay {*}$outside -min 0 [get_ports {sym_* coef_*}]

# QUADRANT LOOP
set_input_delay {*}$outside -max 850 [get_ports qoff_in]
# The shortest path to qoff_in at the top runs from the accumulator's state
# register through its adders and at least the wire to the nearest tile, so
# 30 ps is a floor that the top's own hold check must keep.
set_input_delay {*}$outside -min 30 [get_ports qoff_in]
set_output_delay {*}$outside -max 850 [get_ports qsum_out]
set_output_delay {*}$outside -min 0 [get_ports qsum_out]

# NEIGHBOUR TILES
# The exchange registers along the north and south edges hang on long leaf
# wires, which clock them early against the mean at SS and late at FF, and
# in the 95 um wide tile their inputs' window between the 800 ps budget and a
# 0 ps hold budget closed (previous[0]: 18.1 ps of setup at SS, -8.0 ps of
# hold at FF). A neighbour's output register sits at its pin, and its
# outputs change at least 64 ps after the mean at FF, so the link's hold
# budget is split: outputs change no earlier than 20 ps after the mean, and
# inputs are taken to arrive no earlier.
set_input_delay {*}$outside -max 800 [get_ports {north_in south_in}]
set_input_delay {*}$outside -min 20 [get_ports {north_in south_in}]
set_output_delay {*}$outside -max 800 [get_ports {north_out south_out}]
set_output_delay {*}$outside -min -20 [get_ports {north_out south_out}]

# SAMPLES
set_output_delay {*}$outside -max 700 [get_ports {samp_i samp_q}]
# The output strip's registers are clocked up to 20 ps after the top's mean
# and the tile's sample registers about 25 ps before the tile's at FF, with
# nothing between them but the wire. The samples leave at least 45 ps after
# the mean, so that the hold delay sits in the tiles rather than in the
# crowded output strip. At 60 ps the tile's hold repair stopped 3.5 ps short
# on the sample ports.
set_output_delay {*}$outside -min -45 [get_ports {samp_i samp_q}]

# SCAN CHAIN
# The scan ports get half the period in both modes. In func mode this binds
# nothing, but it leaves no port without a delay.
set_input_delay {*}$outside -max [expr {$clock_period / 2}] [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max [expr {$clock_period / 2}] [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# RESETS AND TILE POSITION
set_input_delay {*}$outside -max 500 [get_ports {rst_n cfg_rst_n last_tile}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n cfg_rst_n last_tile}]
