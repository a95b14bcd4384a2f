// Final add, round half to even at the active shift, and 8-bit saturation of one sample.
module txm_tile_round
  import txm_pkg::*;
#(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]           sum,
  input  logic [WIDTH-1:0]           carry,
  input  logic [1:0]                 spare,          // two more bits at weight 1
  input  logic [2**SHIFT_BITS-1:0]   shift_onehot,
  output logic [SAMPLE_BITS-1:0]     sample
);

  localparam int SHIFTS = 2 ** SHIFT_BITS;

  // SHIFT MASKS
  // These depend on the shift register only and settle early in the cycle.
  logic [WIDTH-1:0]             bias;            // half an output LSB, zero at shift 0
  logic [WIDTH-1:0]             below_shift;     // bit index < shift
  logic [WIDTH-2:SAMPLE_BITS-1] above_result;    // bit index >= shift + 7

  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      bias[bit_index] = (bit_index + 1 < SHIFTS) ? shift_onehot[bit_index+1] : 1'b0;
      below_shift[bit_index] = 1'b0;
      for (int shift = bit_index + 1; shift < SHIFTS; shift++) begin
        below_shift[bit_index] = below_shift[bit_index] | shift_onehot[shift];
      end
    end

    for (int bit_index = SAMPLE_BITS - 1; bit_index < WIDTH - 1; bit_index++) begin
      above_result[bit_index] = 1'b0;
      for (int shift = 0; shift <= bit_index - SAMPLE_BITS + 1 && shift < SHIFTS; shift++) begin
        above_result[bit_index] = above_result[bit_index] | shift_onehot[shift];
      end
    end
  end

  // FINAL ADD
  // One more three-to-two level merges the bias and frees a carry bit for a
  // spare, and the other spare is the carry-in.
  logic [WIDTH-1:0] merged_sum;
  logic [WIDTH-1:0] merged_carry;
  logic [WIDTH-1:0] total;

  assign merged_sum = sum ^ carry ^ bias;
  assign merged_carry = {
    (sum[WIDTH-2:0] & carry[WIDTH-2:0]) | (sum[WIDTH-2:0] & bias[WIDTH-2:0]) | (carry[WIDTH-2:0] & bias[WIDTH-2:0]),
    spare[0]
  };

  txm_tile_prefix_adder #(
    .WIDTH (WIDTH)
  ) u_adder (
    .a        (merged_sum),
    .b        (merged_carry),
    .carry_in (spare[1]),
    .total    (total)
  );

  // SHIFT, ROUND AND SATURATE
  // With the bias added, a tie leaves the bits below the shift all zero, and
  // clearing the LSB of the shifted value then gives the even neighbour. The
  // result overflows when a bit at or above shift + 7 differs from the sign.
  logic [SAMPLE_BITS-1:0] shifted;
  logic                   tie;
  logic                   overflow;

  always_comb begin
    for (int bit_index = 0; bit_index < SAMPLE_BITS; bit_index++) begin
      shifted[bit_index] = 1'b0;
      for (int shift = 0; shift < SHIFTS; shift++) begin
        shifted[bit_index] = shifted[bit_index]
                           | (shift_onehot[shift] & total[(shift + bit_index < WIDTH) ? shift + bit_index : WIDTH - 1]);
      end
    end

    overflow = 1'b0;
    for (int bit_index = SAMPLE_BITS - 1; bit_index < WIDTH - 1; bit_index++) begin
      overflow = overflow | (above_result[bit_index] & (total[bit_index] ^ total[WIDTH-1]));
    end

    tie = !shift_onehot[0] && !(|(total & below_shift));

    if (overflow) begin
      sample = {total[WIDTH-1], {(SAMPLE_BITS-1){!total[WIDTH-1]}}};
    end else begin
      sample = {shifted[SAMPLE_BITS-1:1], shifted[0] && !tie};
    end
  end

endmodule
