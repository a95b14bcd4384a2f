// Quadrant accumulator of one polarization: tile offsets and the running state.
module txm_quadrant_acc
  import txm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [2*TILES-1:0]   qsum,
  output logic [2*TILES-1:0]   qoff
);

  // INCLUSIVE PREFIX
  // Built as a log-depth tree because this is the one loop of the design, from the
  // tiles' sum registers through the top to their offset registers.
  localparam int LEVELS = $clog2(TILES);

  logic [TILES-1:0][1:0] prefix;

  always_comb begin
    for (int tile = 0; tile < TILES; tile++)
      prefix[tile] = qsum[2*tile+:2];
    for (int level = 0; level < LEVELS; level++) begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (((tile >> level) & 1) == 1)
          prefix[tile] = prefix[tile] + prefix[((tile >> level) << level) - 1];
      end
    end
  end

  // OFFSETS AND STATE
  logic [1:0] state;

  assign qoff[1:0] = state;

  for (genvar tile = 1; tile < TILES; tile++) begin : gen_offset
    assign qoff[2*tile+:2] = state + prefix[tile-1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      state <= '0;
    else
      state <= state + prefix[TILES-1];
  end

endmodule
