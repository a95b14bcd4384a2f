# CLOCKS
create_clock -name clk -period $clock_period [get_ports clk]
if {!$shifting} {
  # The register clock is clk passed by u_divider's clock gate in every other
  # cycle, high for clk's high half, and selected by the clock mux. It is
  # defined on the mux output, where the tree builder starts its tree.
  create_generated_clock -name reg_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_reg_clock_mux.u_mux/Y]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# scan_mode is static: low, the clock mux passes the divided clock, high, it
# passes clk, so that every chain shifts on clk.
set_case_analysis $shifting [get_ports scan_mode]
# scan_en selects the scan input of every flop and opens the clock gates.
set_case_analysis $shifting [get_ports scan_en]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]
# The tile's view carries each output's late and early path as two arcs at
# nominal delay, so these derates apply to it as to any cell.

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival [expr {$shifting ? "clk" : "reg_clk"}]]

# STREAM
set_input_delay {*}$core -max 450 [get_ports {s_axis_tdata s_axis_tvalid}]
set_input_delay {*}$core -min 0 [get_ports {s_axis_tdata s_axis_tvalid}]
set_output_delay {*}$core -max 450 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# SAMPLES
set_output_delay {*}$core -max 500 [get_ports {dac_data dac_valid}]
set_output_delay {*}$core -min 0 [get_ports {dac_data dac_valid}]

# REGISTER PHASE AND CORE RESET
set_input_delay {*}$core -max 500 [get_ports {reg_phase core_rst_n}]
set_input_delay {*}$core -min 0 [get_ports {reg_phase core_rst_n}]

# AXI4-LITE AND REGISTER RESET
set register_inputs [get_ports {s_axil_awaddr s_axil_awvalid s_axil_wdata s_axil_wstrb s_axil_wvalid
  s_axil_bready s_axil_araddr s_axil_arvalid s_axil_rready reg_rst_n}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp s_axil_bvalid
  s_axil_arready s_axil_rdata s_axil_rresp s_axil_rvalid}]
set_input_delay {*}$register -max 800 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 800 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# SCAN CHAINS
set_input_delay {*}$core -max $scan_budget [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
