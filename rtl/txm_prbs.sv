// Pilot PRBS-15 (x^15 + x^14 + 1), four steps per framed cycle.
module txm_prbs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [14:0] seed,
  output logic [3:0]  bits     // bit k is step k of the cycle
);

  logic [14:0] state;

  for (genvar step = 0; step < 4; step++) begin : gen_step
    assign bits[step] = state[14-step] ^ state[13-step];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      state <= '0;
    else if (load)
      state <= seed;
    else
      state <= {state[10:0], bits[0], bits[1], bits[2], bits[3]};
  end

endmodule
