# txm in the chip, instance u_txm; written by scripts/handoff_views.tcl

# REGISTER CLOCK PORTS
# txm clocks these on every second clk edge, those that reg_phase marks.
# The multipliers count periods of clk, on which the views time these ports,
# so that they hold with the master on clk or on its own register clock.
set_multicycle_path -setup -end 2 -to [get_pins {u_txm/reg_rst_n u_txm/s_axil_araddr* u_txm/s_axil_arvalid u_txm/s_axil_awaddr* u_txm/s_axil_awvalid u_txm/s_axil_bready u_txm/s_axil_rready u_txm/s_axil_wdata* u_txm/s_axil_wvalid}]
set_multicycle_path -hold -end 1 -to [get_pins {u_txm/reg_rst_n u_txm/s_axil_araddr* u_txm/s_axil_arvalid u_txm/s_axil_awaddr* u_txm/s_axil_awvalid u_txm/s_axil_bready u_txm/s_axil_rready u_txm/s_axil_wdata* u_txm/s_axil_wvalid}]
set_multicycle_path -setup -start 2 -through [get_pins {u_txm/s_axil_arready u_txm/s_axil_awready u_txm/s_axil_bresp* u_txm/s_axil_bvalid u_txm/s_axil_rdata* u_txm/s_axil_rresp* u_txm/s_axil_rvalid u_txm/s_axil_wready}]
set_multicycle_path -hold -start 1 -through [get_pins {u_txm/s_axil_arready u_txm/s_axil_awready u_txm/s_axil_bresp* u_txm/s_axil_bvalid u_txm/s_axil_rdata* u_txm/s_axil_rresp* u_txm/s_axil_rvalid u_txm/s_axil_wready}]

# DERATES
# The views already hold the block's own derates.
set_timing_derate -early -cell_delay 1.0 [get_cells u_txm]
set_timing_derate -late -cell_delay 1.0 [get_cells u_txm]
set_timing_derate -early -cell_check 1.0 [get_cells u_txm]
set_timing_derate -late -cell_check 1.0 [get_cells u_txm]
