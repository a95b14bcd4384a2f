// Edge symbols from the neighbour tiles and the filter window.
module txm_exchange
  import txm_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  last_tile,

  input  logic [LANES*SYM_BITS-1:0]             mapped,
  input  logic [EDGE*SYM_BITS-1:0]              north_in,
  input  logic [EDGE*SYM_BITS-1:0]              south_in,

  output logic [(LANES+2*EDGE)*SYM_BITS-1:0]    window
);

  localparam logic [SYM_BITS-1:0] ZERO_SYMBOL = 5'b00001;

  // OWN, PREVIOUS AND NEXT (EDGE 6)
  logic [LANES*SYM_BITS-1:0] own;
  logic [EDGE*SYM_BITS-1:0]  previous;
  logic [EDGE*SYM_BITS-1:0]  next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own      <= {LANES{ZERO_SYMBOL}};
      previous <= {EDGE{ZERO_SYMBOL}};
      next     <= {EDGE{ZERO_SYMBOL}};
    end else begin
      own      <= mapped;
      previous <= south_in;
      next     <= north_in;
    end
  end

  // FILTER WINDOW (EDGE 7)
  // The last tile takes tile 0's first symbols of the following cycle. They
  // reach north_in one cycle after the other tiles' exchange, and the last
  // tile loads them here directly and leaves its own next register unused.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= {(LANES+2*EDGE){ZERO_SYMBOL}};
    end else begin
      window <= {last_tile ? north_in : next, own, previous};
    end
  end

endmodule
