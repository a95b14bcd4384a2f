// Polyphase root-raised-cosine shaper for the tile's twelve I and Q samples.
module txm_shaper
  import txm_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic [(LANES+2*EDGE)*SYM_BITS-1:0]    window,
  input  logic [TAPS*COEF_BITS-1:0]             active_coef,
  input  logic [TAPS*COEF3_BITS-1:0]            active_coef3,
  input  logic [2**SHIFT_BITS-1:0]              active_shift_onehot,

  output logic [TILE_SAMPLES*SAMPLE_BITS-1:0]   samp_i,
  output logic [TILE_SAMPLES*SAMPLE_BITS-1:0]   samp_q
);

  localparam int WINDOW = LANES + 2 * EDGE;

  // The sums have headroom for the largest rounding bias, which the final add
  // must not wrap at shift 15.
  localparam int BRANCH_TAPS = (TAPS + 2) / 3;
  localparam int PEAK = BRANCH_TAPS * 3 * 2 ** (COEF_BITS - 1);
  localparam int MAX_BIAS = 2 ** (2 ** SHIFT_BITS - 2);
  localparam int SUM_BITS = $clog2(PEAK + MAX_BIAS + 1) + 1;

  // SYMBOL DECODE
  // Index 0 is I and 1 is Q.
  logic [1:0][WINDOW-1:0] select_one;
  logic [1:0][WINDOW-1:0] select_three;
  logic [1:0][WINDOW-1:0] negate;

  always_comb begin
    for (int quadrature = 0; quadrature < 2; quadrature++) begin
      for (int position = 0; position < WINDOW; position++) begin
        logic zero;
        logic big;

        zero = window[SYM_BITS*position];
        big = window[SYM_BITS*position + 2 + 2*quadrature];
        select_one[quadrature][position] = !zero && !big;
        select_three[quadrature][position] = !zero && big;
        negate[quadrature][position] = window[SYM_BITS*position + 1 + 2*quadrature];
      end
    end
  end

  // PRODUCTS AND CARRY-SAVE TREES
  // A negative level inverts the product, and its +1 goes into a free carry
  // bit of the tree or into one of the two spares. A zero symbol has a zero
  // product, which its sign cannot change.
  logic [1:0][TILE_SAMPLES-1:0][SUM_BITS-1:0] tree_sum;
  logic [1:0][TILE_SAMPLES-1:0][SUM_BITS-1:0] tree_carry;
  logic [1:0][TILE_SAMPLES-1:0][1:0]          tree_spare;

  for (genvar sample = 0; sample < TILE_SAMPLES; sample++) begin : g_sample
    localparam int FIRST_TAP = (2 * sample + CENTER) % 3;
    localparam int ROWS = (TAPS - 1 - FIRST_TAP) / 3 + 1;

    for (genvar quadrature = 0; quadrature < 2; quadrature++) begin : g_quadrature
      logic [ROWS*SUM_BITS-1:0] rows;
      logic [ROWS-1:0]          negated;

      for (genvar row = 0; row < ROWS; row++) begin : g_row
        localparam int TAP = FIRST_TAP + 3 * row;
        localparam int POSITION = (2 * sample + CENTER - TAP) / 3 + EDGE;

        logic [COEF_BITS-1:0]  coef;
        logic [COEF3_BITS-1:0] coef3;
        logic [COEF3_BITS-1:0] product;

        assign coef = active_coef[TAP*COEF_BITS +: COEF_BITS];
        assign coef3 = active_coef3[TAP*COEF3_BITS +: COEF3_BITS];
        assign product = ({{(COEF3_BITS-COEF_BITS){coef[COEF_BITS-1]}}, coef} & {COEF3_BITS{select_one[quadrature][POSITION]}})
                       | (coef3 & {COEF3_BITS{select_three[quadrature][POSITION]}});
        assign rows[row*SUM_BITS +: SUM_BITS] = {{(SUM_BITS-COEF3_BITS){product[COEF3_BITS-1]}}, product}
                                              ^ {SUM_BITS{negate[quadrature][POSITION]}};
        assign negated[row] = negate[quadrature][POSITION];
      end

      txm_tile_csa_tree #(
        .ROWS  (ROWS),
        .WIDTH (SUM_BITS)
      ) u_tree (
        .rows  (rows),
        .fill  (negated[ROWS-3:0]),
        .sum   (tree_sum[quadrature][sample]),
        .carry (tree_carry[quadrature][sample])
      );

      assign tree_spare[quadrature][sample] = negated[ROWS-1:ROWS-2];
    end
  end

  // PARTIAL SUMS (EDGE 8)
  logic [1:0][TILE_SAMPLES-1:0][SUM_BITS-1:0] partial_sum;
  logic [1:0][TILE_SAMPLES-1:0][SUM_BITS-1:0] partial_carry;
  logic [1:0][TILE_SAMPLES-1:0][1:0]          partial_spare;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_sum   <= '0;
      partial_carry <= '0;
      partial_spare <= '0;
    end else begin
      partial_sum   <= tree_sum;
      partial_carry <= tree_carry;
      partial_spare <= tree_spare;
    end
  end

  // ROUNDING
  logic [1:0][TILE_SAMPLES-1:0][SAMPLE_BITS-1:0] rounded;

  for (genvar sample = 0; sample < TILE_SAMPLES; sample++) begin : g_round
    for (genvar quadrature = 0; quadrature < 2; quadrature++) begin : g_quadrature
      txm_tile_round #(
        .WIDTH (SUM_BITS)
      ) u_round (
        .sum          (partial_sum[quadrature][sample]),
        .carry        (partial_carry[quadrature][sample]),
        .spare        (partial_spare[quadrature][sample]),
        .shift_onehot (active_shift_onehot),
        .sample       (rounded[quadrature][sample])
      );
    end
  end

  // SAMPLES (EDGE 9)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      samp_i <= '0;
      samp_q <= '0;
    end else begin
      samp_i <= rounded[0];
      samp_q <= rounded[1];
    end
  end

endmodule
