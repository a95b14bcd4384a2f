// Register clock mux that selects clk in scan mode.
module txm_clock_mux (
  input  logic clk,
  input  logic divided_clk,
  input  logic scan_mode,
  output logic reg_clk
);

  logic functional;

  // Kit cells with fixed names, so that the constraints can place the generated
  // register clock on u_mux/Y.
  INVx2_ASAP7_75t_R u_select (
    .A (scan_mode),
    .Y (functional)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk),
    .A2 (scan_mode),
    .B1 (divided_clk),
    .B2 (functional),
    .Y  (reg_clk)
  );

endmodule
