// Register clock divider locked to the phase of the chip's register clock.
// clk passes a clock gate in the cycles that follow a low phase, so the
// divided clock rises on clk's rising edge itself, in the same simulation step
// as the core flops' clock, and register-clock flops read the core flops'
// values from before their common edge, as in the netlist.
module txm_clock_divider (
  input  logic clk,
  input  logic reg_phase,
  input  logic scan_mode,
  output logic divided_clk
);

  logic phase;

  // No reset is needed, because the phase reloads from the port register every edge.
  always_ff @(posedge clk) begin
    phase <= reg_phase;
  end

  // A kit cell with a fixed name, which the flow's clock tree finds: its latch
  // holds !phase through clk's high half, and scan mode opens it.
  ICGx1_ASAP7_75t_R u_gate (
    .CLK  (clk),
    .ENA  (!phase),
    .SE   (scan_mode),
    .GCLK (divided_clk)
  );

endmodule
