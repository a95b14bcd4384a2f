// Mid-column register on the south-going wrap from tile 7 to tile 0.
module txm_wrap_register
  import txm_pkg::*;
(
  input  logic                       clk,
  input  logic [EDGE*SYM_BITS-1:0]   north_last,
  output logic [EDGE*SYM_BITS-1:0]   south_first
);

  always_ff @(posedge clk) begin
    south_first <= north_last;
  end

endmodule
