// Carry-save reduction of a set of rows to a sum and a carry row.
module txm_tile_csa_tree #(
  parameter int ROWS = 9,
  parameter int WIDTH = 16
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  input  logic [ROWS-3:0]       fill,               // one bit per carry row, at weight 1
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  // TREE SHAPE
  function automatic int rows_after(int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int level_rows(int level);
    int count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count = ROWS;
    int levels = 0;
    while (count > 2) begin
      count = rows_after(count);
      levels++;
    end
    return levels;
  endfunction

  function automatic int row_base(int level);
    int base = 0;
    for (int step = 0; step < level; step++) begin
      base += level_rows(step);
    end
    return base;
  endfunction

  function automatic int fill_base(int level);
    int base = 0;
    for (int step = 0; step < level; step++) begin
      base += level_rows(step) / 3;
    end
    return base;
  endfunction

  localparam int LEVELS = level_count();
  localparam int TOTAL_ROWS = row_base(LEVELS + 1);

  // Every level's rows sit in one vector, level 0 first.
  logic [TOTAL_ROWS*WIDTH-1:0] tree;

  assign tree[ROWS*WIDTH-1:0] = rows;

  // THREE-TO-TWO LEVELS
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS = level_rows(level);
    localparam int IN_BASE = row_base(level);
    localparam int OUT_BASE = row_base(level + 1);
    localparam int GROUPS = IN_ROWS / 3;
    localparam int FILL_BASE = fill_base(level);

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = tree[(IN_BASE + 3*group) * WIDTH +: WIDTH];
      assign b = tree[(IN_BASE + 3*group + 1) * WIDTH +: WIDTH];
      assign c = tree[(IN_BASE + 3*group + 2) * WIDTH +: WIDTH];

      assign tree[(OUT_BASE + 2*group) * WIDTH +: WIDTH] = a ^ b ^ c;
      assign tree[(OUT_BASE + 2*group + 1) * WIDTH +: WIDTH] = {
        (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]),
        fill[FILL_BASE + group]
      };
    end

    for (genvar rest = 0; rest < IN_ROWS % 3; rest++) begin : g_pass
      assign tree[(OUT_BASE + 2*GROUPS + rest) * WIDTH +: WIDTH] = tree[(IN_BASE + 3*GROUPS + rest) * WIDTH +: WIDTH];
    end
  end

  assign sum = tree[row_base(LEVELS) * WIDTH +: WIDTH];
  assign carry = tree[(row_base(LEVELS) + 1) * WIDTH +: WIDTH];

endmodule
