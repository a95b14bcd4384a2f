// Tyrone-TXM top: frame buffer, framers, register file and sixteen tiles.
module txm
  import txm_pkg::*;
(
  input  logic           clk,
  input  logic           reg_phase,
  input  logic           core_rst_n,
  input  logic           reg_rst_n,

  input  logic [495:0]   s_axis_tdata,
  input  logic           s_axis_tvalid,
  output logic           s_axis_tready,

  output logic [3071:0]  dac_data,
  output logic           dac_valid,

  input  logic [11:0]    s_axil_awaddr,
  input  logic           s_axil_awvalid,
  output logic           s_axil_awready,
  input  logic [31:0]    s_axil_wdata,
  input  logic [3:0]     s_axil_wstrb,
  input  logic           s_axil_wvalid,
  output logic           s_axil_wready,
  output logic [1:0]     s_axil_bresp,
  output logic           s_axil_bvalid,
  input  logic           s_axil_bready,
  input  logic [11:0]    s_axil_araddr,
  input  logic           s_axil_arvalid,
  output logic           s_axil_arready,
  output logic [31:0]    s_axil_rdata,
  output logic [1:0]     s_axil_rresp,
  output logic           s_axil_rvalid,
  input  logic           s_axil_rready,

  input  logic           scan_en,
  input  logic           scan_mode,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out
);

  localparam int WORD_BITS = 4 * DATA_SYMBOLS;
  localparam int EDGE_BITS = EDGE * SYM_BITS;
  localparam int TILE_BITS = TILE_SAMPLES * SAMPLE_BITS;
  localparam int COLUMN_BITS = 2 * TILES * TILE_BITS;    // I and Q of one polarization

  // REGISTER CLOCK
  logic divided_clk;
  logic reg_clk;

  txm_clock_divider u_divider (
    .clk         (clk),
    .reg_phase   (reg_phase),
    .scan_mode   (scan_mode),
    .divided_clk (divided_clk)
  );

  txm_clock_mux u_reg_clock_mux (
    .clk         (clk),
    .divided_clk (divided_clk),
    .scan_mode   (scan_mode),
    .reg_clk     (reg_clk)
  );

  // RESETS
  logic [2*TILES-1:0] tile_reset_n;
  logic [1:0]         framer_reset_n;
  logic [1:0]         quadrant_reset_n;
  logic               buffer_reset_n;
  logic               output_reset_n;
  logic               reg_reset_n;
  logic [2*TILES-1:0] tile_cfg_reset_n;
  logic [1:0]         framer_cfg_reset_n;
  logic               bus_cfg_reset_n;
  logic               reset_busy;

  txm_reset u_reset (
    .clk                (clk),
    .reg_clk            (reg_clk),
    .core_rst_n         (core_rst_n),
    .reg_rst_n          (reg_rst_n),
    .tile_reset_n       (tile_reset_n),
    .framer_reset_n     (framer_reset_n),
    .quadrant_reset_n   (quadrant_reset_n),
    .buffer_reset_n     (buffer_reset_n),
    .output_reset_n     (output_reset_n),
    .reg_reset_n        (reg_reset_n),
    .tile_cfg_reset_n   (tile_cfg_reset_n),
    .framer_cfg_reset_n (framer_cfg_reset_n),
    .bus_cfg_reset_n    (bus_cfg_reset_n),
    .reset_busy         (reset_busy)
  );

  // REGISTER FILE
  logic                       enable;
  logic                       apply_pending;
  logic                       apply_done;
  logic [14:0]                seed_x;
  logic [14:0]                seed_y;
  logic [4*SLOTS-1:0]         training_x;
  logic [4*SLOTS-1:0]         training_y;
  logic                       coef_write;
  logic [COEF_ADDR_BITS-1:0]  coef_write_address;
  logic [COEF_BITS-1:0]       coef_write_data;
  logic                       running;
  logic [7:0]                 underruns;

  txm_regfile u_regfile (
    .reg_clk            (reg_clk),
    .rst_n              (reg_reset_n),
    .reset_busy         (reset_busy),
    .scan_en            (scan_en),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .enable             (enable),
    .apply_pending      (apply_pending),
    .apply_done         (apply_done),
    .seed_x             (seed_x),
    .seed_y             (seed_y),
    .training_x         (training_x),
    .training_y         (training_y),
    .coef_write         (coef_write),
    .coef_write_address (coef_write_address),
    .coef_write_data    (coef_write_data),
    .running            (running),
    .underruns          (underruns)
  );

  // FRAME BUFFER
  logic [WORD_BITS-1:0] word_x;
  logic [WORD_BITS-1:0] word_y;
  logic                 frame_run;
  logic                 frame_train;
  logic                 frame_data;

  txm_frame_buffer u_buffer (
    .clk           (clk),
    .rst_n         (buffer_reset_n),
    .core_rst_n    (core_rst_n),
    .enable        (enable),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .word_x        (word_x),
    .word_y        (word_y),
    .frame_run     (frame_run),
    .frame_train   (frame_train),
    .frame_data    (frame_data),
    .running       (running),
    .underruns     (underruns)
  );

  // FRAMERS
  logic [4*SLOTS-1:0] sym_data_x;
  logic [4*SLOTS-1:0] sym_data_y;
  logic [SLOTS-1:0]   sym_fixed_x;
  logic [SLOTS-1:0]   sym_fixed_y;
  logic [SLOTS-1:0]   sym_zero_x;
  logic [SLOTS-1:0]   sym_zero_y;
  logic [TILES-1:0]   sym_swap_x;
  logic [TILES-1:0]   sym_swap_y;
  logic               sym_valid_x;
  /* verilator lint_off UNUSEDSIGNAL */
  logic               sym_valid_y;  // same as sym_valid_x
  /* verilator lint_on UNUSEDSIGNAL */

  txm_framer u_framer_x (
    .clk           (clk),
    .rst_n         (framer_reset_n[0]),
    .cfg_rst_n     (framer_cfg_reset_n[0]),
    .frame_run     (frame_run),
    .frame_train   (frame_train),
    .frame_data    (frame_data),
    .word          (word_x),
    .training      (training_x),
    .seed          (seed_x),
    .apply_pending (apply_pending),
    .sym_data      (sym_data_x),
    .sym_fixed     (sym_fixed_x),
    .sym_zero      (sym_zero_x),
    .sym_swap      (sym_swap_x),
    .sym_valid     (sym_valid_x)
  );

  txm_framer u_framer_y (
    .clk           (clk),
    .rst_n         (framer_reset_n[1]),
    .cfg_rst_n     (framer_cfg_reset_n[1]),
    .frame_run     (frame_run),
    .frame_train   (frame_train),
    .frame_data    (frame_data),
    .word          (word_y),
    .training      (training_y),
    .seed          (seed_y),
    .apply_pending (apply_pending),
    .sym_data      (sym_data_y),
    .sym_fixed     (sym_fixed_y),
    .sym_zero      (sym_zero_y),
    .sym_swap      (sym_swap_y),
    .sym_valid     (sym_valid_y)
  );

  // COEFFICIENT BUS AND APPLY
  logic [COEF_ADDR_BITS-1:0] coef_addr;
  logic [COEF_BITS-1:0]      coef_data;
  logic                      coef_we;

  txm_coef_bus u_coef_bus (
    .clk                (clk),
    .cfg_rst_n          (bus_cfg_reset_n),
    .coef_write         (coef_write),
    .coef_write_address (coef_write_address),
    .coef_write_data    (coef_write_data),
    .coef_addr          (coef_addr),
    .coef_data          (coef_data),
    .coef_we            (coef_we),
    .apply_pending      (apply_pending),
    .sym_swap           (sym_swap_x[0]),
    .apply_done         (apply_done)
  );

  // QUADRANT ACCUMULATORS
  logic [2*TILES-1:0] qsum_x;
  logic [2*TILES-1:0] qsum_y;
  logic [2*TILES-1:0] qoff_x;
  logic [2*TILES-1:0] qoff_y;

  txm_quadrant_acc u_qacc_x (
    .clk   (clk),
    .rst_n (quadrant_reset_n[0]),
    .qsum  (qsum_x),
    .qoff  (qoff_x)
  );

  txm_quadrant_acc u_qacc_y (
    .clk   (clk),
    .rst_n (quadrant_reset_n[1]),
    .qsum  (qsum_y),
    .qoff  (qoff_y)
  );

  // EXCHANGE AND WRAPS
  // Tile k takes tile k+1's south_out on north_in, and tile 7 takes tile 0's.
  // Tile k takes tile k-1's north_out on south_in, and tile 0 takes the wrap register.
  logic [TILES-1:0][EDGE_BITS-1:0] north_out_x;
  logic [TILES-1:0][EDGE_BITS-1:0] north_out_y;
  logic [TILES-1:0][EDGE_BITS-1:0] south_out_x;
  logic [TILES-1:0][EDGE_BITS-1:0] south_out_y;
  logic [TILES-1:0][EDGE_BITS-1:0] north_in_x;
  logic [TILES-1:0][EDGE_BITS-1:0] north_in_y;
  logic [TILES-1:0][EDGE_BITS-1:0] south_in_x;
  logic [TILES-1:0][EDGE_BITS-1:0] south_in_y;
  logic [EDGE_BITS-1:0]            wrap_x;
  logic [EDGE_BITS-1:0]            wrap_y;

  txm_wrap_register u_wrap_x (
    .clk         (clk),
    .north_last  (north_out_x[TILES-1]),
    .south_first (wrap_x)
  );

  txm_wrap_register u_wrap_y (
    .clk         (clk),
    .north_last  (north_out_y[TILES-1]),
    .south_first (wrap_y)
  );

  assign north_in_x = {south_out_x[0], south_out_x[TILES-1:1]};
  assign north_in_y = {south_out_y[0], south_out_y[TILES-1:1]};
  assign south_in_x = {north_out_x[TILES-2:0], wrap_x};
  assign south_in_y = {north_out_y[TILES-2:0], wrap_y};

  // TILES
  // Samples of polarization p, quadrature a, tile k sit at bit 1536 p + 768 a + 96 k.
  logic [2*COLUMN_BITS-1:0] samples;

  // Row k's chain runs through X tile k and then Y tile k. The top's own
  // flops are stitched in after placement, between Y tile k and scan_out[k].
  logic [TILES-1:0]         scan_x;

  for (genvar k = 0; k < TILES; k++) begin : gen_x
    txm_tile u_tile (
      .clk       (clk),
      .rst_n     (tile_reset_n[k]),
      .cfg_rst_n (tile_cfg_reset_n[k]),
      .sym_data  (sym_data_x[4*LANES*k+:4*LANES]),
      .sym_fixed (sym_fixed_x[LANES*k+:LANES]),
      .sym_zero  (sym_zero_x[LANES*k+:LANES]),
      .sym_swap  (sym_swap_x[k]),
      .qsum_out  (qsum_x[2*k+:2]),
      .qoff_in   (qoff_x[2*k+:2]),
      .coef_addr (coef_addr),
      .coef_data (coef_data),
      .coef_we   (coef_we),
      .last_tile (1'(k == TILES - 1)),
      .north_in  (north_in_x[k]),
      .north_out (north_out_x[k]),
      .south_in  (south_in_x[k]),
      .south_out (south_out_x[k]),
      .samp_i    (samples[TILE_BITS*k+:TILE_BITS]),
      .samp_q    (samples[COLUMN_BITS/2+TILE_BITS*k+:TILE_BITS]),
      .scan_in   (scan_in[k]),
      .scan_en   (scan_en),
      .scan_out  (scan_x[k])
    );
  end

  for (genvar k = 0; k < TILES; k++) begin : gen_y
    txm_tile u_tile (
      .clk       (clk),
      .rst_n     (tile_reset_n[TILES+k]),
      .cfg_rst_n (tile_cfg_reset_n[TILES+k]),
      .sym_data  (sym_data_y[4*LANES*k+:4*LANES]),
      .sym_fixed (sym_fixed_y[LANES*k+:LANES]),
      .sym_zero  (sym_zero_y[LANES*k+:LANES]),
      .sym_swap  (sym_swap_y[k]),
      .qsum_out  (qsum_y[2*k+:2]),
      .qoff_in   (qoff_y[2*k+:2]),
      .coef_addr (coef_addr),
      .coef_data (coef_data),
      .coef_we   (coef_we),
      .last_tile (1'(k == TILES - 1)),
      .north_in  (north_in_y[k]),
      .north_out (north_out_y[k]),
      .south_in  (south_in_y[k]),
      .south_out (south_out_y[k]),
      .samp_i    (samples[COLUMN_BITS+TILE_BITS*k+:TILE_BITS]),
      .samp_q    (samples[COLUMN_BITS+COLUMN_BITS/2+TILE_BITS*k+:TILE_BITS]),
      .scan_in   (scan_x[k]),
      .scan_en   (scan_en),
      .scan_out  (scan_out[k])
    );
  end

  // OUTPUT REGISTERS
  txm_output_strip u_output (
    .clk         (clk),
    .rst_n       (output_reset_n),
    .samples     (samples),
    .frame_valid (sym_valid_x),
    .dac_data    (dac_data),
    .dac_valid   (dac_valid)
  );

endmodule
