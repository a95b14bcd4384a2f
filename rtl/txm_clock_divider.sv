// Register clock divider locked to the phase of the chip's register clock.
module txm_clock_divider (
  input  logic clk,
  input  logic reg_phase,
  output logic divided_clk
);

  logic phase;

  // No reset is needed, because the divider reloads from the port register every edge.
  always_ff @(posedge clk) begin
    phase <= reg_phase;
    divided_clk <= !phase;
  end

endmodule
