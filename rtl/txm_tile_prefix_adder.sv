// Kogge-Stone adder with a carry-in.
module txm_tile_prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] total
);

  localparam int LEVELS = $clog2(WIDTH);

  // GENERATE AND PROPAGATE
  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bit;

  assign propagate = a ^ b;
  assign generate_bit = (a & b) | {{(WIDTH-1){1'b0}}, propagate[0] & carry_in};

  // PREFIX LEVELS
  // The last level needs no group propagate.
  logic [LEVELS:0][WIDTH-1:0]   group_generate;
  logic [LEVELS-1:0][WIDTH-1:0] group_propagate;

  assign group_generate[0] = generate_bit;
  assign group_propagate[0] = propagate;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 2 ** level;

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index < SPAN) begin : g_keep
        assign group_generate[level+1][bit_index] = group_generate[level][bit_index];
      end else begin : g_merge
        assign group_generate[level+1][bit_index] = group_generate[level][bit_index]
                                                  | (group_propagate[level][bit_index] & group_generate[level][bit_index-SPAN]);
      end

      if (level + 1 < LEVELS) begin : g_propagate
        if (bit_index < SPAN) begin : g_keep
          assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index];
        end else begin : g_merge
          assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index] & group_propagate[level][bit_index-SPAN];
        end
      end
    end
  end

  // SUM
  assign total = propagate ^ {group_generate[LEVELS][WIDTH-2:0], carry_in};

endmodule
