// Shadow and active coefficient sets of one tile, with the swap flag pipeline.
module txm_coef_bank
  import txm_pkg::*;
(
  input  logic                             clk,
  input  logic                             cfg_rst_n,
  input  logic                             scan_en,

  input  logic [COEF_ADDR_BITS-1:0]        coef_addr,
  input  logic [COEF_BITS-1:0]             coef_data,
  input  logic                             coef_we,

  input  logic                             sym_swap,

  output logic [TAPS*COEF_BITS-1:0]        active_coef,
  output logic [TAPS*COEF3_BITS-1:0]       active_coef3,
  output logic [2**SHIFT_BITS-1:0]         active_shift_onehot
);

  // SWAP FLAG PIPELINE
  // Bit 0 is the symbol input register (edge 2) and the top bit sits beside
  // the filter window (edge 7).
  localparam int SWAP_STAGES = 6;

  logic [SWAP_STAGES-1:0] swap_pipe;
  logic                   swap_coef;                 // flag enters the window at this edge
  logic                   swap_shift;                // one edge later

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      swap_pipe <= '0;
    end else begin
      swap_pipe <= {swap_pipe[SWAP_STAGES-2:0], sym_swap};
    end
  end

  assign swap_coef = swap_pipe[SWAP_STAGES-2];
  assign swap_shift = swap_pipe[SWAP_STAGES-1];

  // BUS INPUT REGISTER
  // The bus crosses the column from the top, so it is registered at the pins
  // before 3c is formed.
  logic [COEF_ADDR_BITS-1:0] bus_addr;
  logic [COEF_BITS-1:0]      bus_data;
  logic                      bus_we;

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      bus_we <= 1'b0;
    end else begin
      bus_we <= coef_we;
    end
  end

  always_ff @(posedge clk) begin
    bus_addr <= coef_addr;
    bus_data <= coef_data;
  end

  // SHADOW SET
  logic [COEF3_BITS-1:0] triple;

  txm_tile_prefix_adder #(
    .WIDTH (COEF3_BITS)
  ) u_triple (
    .a        ({bus_data[COEF_BITS-1], bus_data, 1'b0}),
    .b        ({{2{bus_data[COEF_BITS-1]}}, bus_data}),
    .carry_in (1'b0),
    .total    (triple)
  );

  logic [TAPS*COEF_BITS-1:0]  shadow_coef;
  logic [TAPS*COEF3_BITS-1:0] shadow_coef3;
  logic [SHIFT_BITS-1:0]      shadow_shift;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_shadow
    logic                  write;
    logic                  gated_clk;
    logic [COEF_BITS-1:0]  coef;
    logic [COEF3_BITS-1:0] coef3;

    assign write = bus_we && (bus_addr == COEF_ADDR_BITS'(tap));

    txm_clock_gate u_gate (
      .clk         (clk),
      .enable      (write || !cfg_rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!cfg_rst_n) begin
        coef  <= '0;
        coef3 <= '0;
      end else begin
        coef  <= bus_data;
        coef3 <= triple;
      end
    end

    assign shadow_coef[tap*COEF_BITS +: COEF_BITS] = coef;
    assign shadow_coef3[tap*COEF3_BITS +: COEF3_BITS] = coef3;
  end

  logic shift_write;
  logic shadow_shift_clk;

  assign shift_write = bus_we && (bus_addr == COEF_ADDR_BITS'(SHIFT_ADDR));

  txm_clock_gate u_shadow_shift_gate (
    .clk         (clk),
    .enable      (shift_write || !cfg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_shift_clk)
  );

  always_ff @(posedge shadow_shift_clk) begin
    if (!cfg_rst_n) begin
      shadow_shift <= '0;
    end else begin
      shadow_shift <= bus_data[SHIFT_BITS-1:0];
    end
  end

  // ACTIVE SET
  logic active_coef_clk;
  logic active_shift_clk;

  txm_clock_gate u_active_coef_gate (
    .clk         (clk),
    .enable      (swap_coef || !cfg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_coef_clk)
  );

  always_ff @(posedge active_coef_clk) begin
    if (!cfg_rst_n) begin
      active_coef  <= '0;
      active_coef3 <= '0;
    end else begin
      active_coef  <= shadow_coef;
      active_coef3 <= shadow_coef3;
    end
  end

  // The shift takes the configuration reset one edge after the coefficients,
  // as it takes a swap, so that the sample in the rounding stage when the
  // reset arrives is still rounded with the set that made it.
  logic shift_rst_n;

  always_ff @(posedge clk) begin
    shift_rst_n <= cfg_rst_n;
  end

  txm_clock_gate u_active_shift_gate (
    .clk         (clk),
    .enable      (swap_shift || !shift_rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_shift_clk)
  );

  // The active shift is kept one-hot to spare the rounding stage a decoder in
  // front of its bias and selects.
  always_ff @(posedge active_shift_clk) begin
    if (!shift_rst_n) begin
      active_shift_onehot <= (2**SHIFT_BITS)'(1);
    end else begin
      active_shift_onehot <= (2**SHIFT_BITS)'(1) << shadow_shift;
    end
  end

endmodule
