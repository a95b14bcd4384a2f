// Symbol input, differential quadrant prefix and 16QAM mapping of the eight lanes.
module txm_mapper
  import txm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [4*LANES-1:0]            sym_data,
  input  logic [LANES-1:0]              sym_fixed,
  input  logic [LANES-1:0]              sym_zero,

  output logic [1:0]                    qsum_out,
  input  logic [1:0]                    qoff_in,

  output logic [LANES*SYM_BITS-1:0]     mapped
);

  localparam logic [SYM_BITS-1:0] ZERO_SYMBOL = 5'b00001;

  // SYMBOL INPUT (EDGE 2)
  // Zero flags reset high. The pipeline then leaves reset holding zero
  // symbols, and the shaper gives zero samples.
  logic [4*LANES-1:0] in_data;
  logic [LANES-1:0]   in_fixed;
  logic [LANES-1:0]   in_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_data  <= '0;
      in_fixed <= '0;
      in_zero  <= '1;
    end else begin
      in_data  <= sym_data;
      in_fixed <= sym_fixed;
      in_zero  <= sym_zero;
    end
  end

  // LANE PREFIX
  logic [LANES-1:0]      is_data;
  logic [1:0]            increment [LANES];
  logic [1:0]            prefix [LANES];
  logic [LANES*2-1:0]    base_rotation;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      is_data[lane] = !in_zero[lane] && !in_fixed[lane];
      increment[lane] = is_data[lane] ? in_data[4*lane+2 +: 2] : 2'd0;
    end

    // Log-depth scan, walking lanes downward so each step reads the previous step's values.
    prefix = increment;
    for (int step = 1; step < LANES; step *= 2) begin
      for (int lane = LANES - 1; lane >= step; lane--) begin
        prefix[lane] = prefix[lane] + prefix[lane-step];
      end
    end

    // Fixed symbols turn by their own quadrant field
    for (int lane = 0; lane < LANES; lane++) begin
      base_rotation[2*lane +: 2] = is_data[lane] ? prefix[lane] : in_data[4*lane+2 +: 2];
    end
  end

  // LANE SUM AND PREFIX (EDGE 3)
  logic [LANES*2-1:0] sum_rotation;
  logic [LANES-1:0]   sum_data;
  logic [LANES*2-1:0] sum_point;
  logic [LANES-1:0]   sum_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qsum_out     <= '0;
      sum_rotation <= '0;
      sum_data     <= '0;
      sum_point    <= '0;
      sum_zero     <= '1;
    end else begin
      qsum_out     <= prefix[LANES-1];
      sum_rotation <= base_rotation;
      sum_data     <= is_data;
      for (int lane = 0; lane < LANES; lane++) begin
        sum_point[2*lane +: 2] <= in_data[4*lane +: 2];
      end
      sum_zero     <= in_zero;
    end
  end

  // QUADRANT OFFSET (EDGE 4)
  logic [1:0]         offset;
  logic [LANES*2-1:0] offset_rotation;
  logic [LANES-1:0]   offset_data;
  logic [LANES*2-1:0] offset_point;
  logic [LANES-1:0]   offset_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset          <= '0;
      offset_rotation <= '0;
      offset_data     <= '0;
      offset_point    <= '0;
      offset_zero     <= '1;
    end else begin
      offset          <= qoff_in;
      offset_rotation <= sum_rotation;
      offset_data     <= sum_data;
      offset_point    <= sum_point;
      offset_zero     <= sum_zero;
    end
  end

  // GRAY MAP AND ROTATION
  logic [LANES*SYM_BITS-1:0] mapped_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] rotation;
      logic [1:0] point;

      rotation = offset_rotation[2*lane +: 2] + (offset_data[lane] ? offset : 2'd0);
      point = offset_point[2*lane +: 2];

      // {q_big, q_neg, i_big, i_neg, zero}
      if (offset_zero[lane]) begin
        mapped_next[SYM_BITS*lane +: SYM_BITS] = ZERO_SYMBOL;
      end else begin
        mapped_next[SYM_BITS*lane + 4] = rotation[0] ? point[0] : point[1];
        mapped_next[SYM_BITS*lane + 3] = rotation[1];
        mapped_next[SYM_BITS*lane + 2] = rotation[0] ? point[1] : point[0];
        mapped_next[SYM_BITS*lane + 1] = rotation[1] ^ rotation[0];
        mapped_next[SYM_BITS*lane + 0] = 1'b0;
      end
    end
  end

  // MAPPED SYMBOLS (EDGE 5)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mapped <= {LANES{ZERO_SYMBOL}};
    end else begin
      mapped <= mapped_next;
    end
  end

endmodule
