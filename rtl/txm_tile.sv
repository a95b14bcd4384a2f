// Hardened tile that maps and shapes eight symbol lanes of one polarization.
module txm_tile
  import txm_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  cfg_rst_n,

  input  logic [4*LANES-1:0]                    sym_data,
  input  logic [LANES-1:0]                      sym_fixed,
  input  logic [LANES-1:0]                      sym_zero,
  input  logic                                  sym_swap,

  output logic [1:0]                            qsum_out,
  input  logic [1:0]                            qoff_in,

  input  logic [COEF_ADDR_BITS-1:0]             coef_addr,
  input  logic [COEF_BITS-1:0]                  coef_data,
  input  logic                                  coef_we,

  input  logic                                  last_tile,
  input  logic [EDGE*SYM_BITS-1:0]              north_in,
  output logic [EDGE*SYM_BITS-1:0]              north_out,
  input  logic [EDGE*SYM_BITS-1:0]              south_in,
  output logic [EDGE*SYM_BITS-1:0]              south_out,

  output logic [TILE_SAMPLES*SAMPLE_BITS-1:0]   samp_i,
  output logic [TILE_SAMPLES*SAMPLE_BITS-1:0]   samp_q,

  input  logic                                  scan_in,
  input  logic                                  scan_en,
  output logic                                  scan_out
);

  // MAPPING
  logic [LANES*SYM_BITS-1:0] mapped;

  txm_mapper u_mapper (
    .clk       (clk),
    .rst_n     (rst_n),
    .sym_data  (sym_data),
    .sym_fixed (sym_fixed),
    .sym_zero  (sym_zero),
    .qsum_out  (qsum_out),
    .qoff_in   (qoff_in),
    .mapped    (mapped)
  );

  assign south_out = mapped[EDGE*SYM_BITS-1:0];
  assign north_out = mapped[LANES*SYM_BITS-1 -: EDGE*SYM_BITS];

  // EXCHANGE
  logic [(LANES+2*EDGE)*SYM_BITS-1:0] window;

  txm_exchange u_exchange (
    .clk       (clk),
    .rst_n     (rst_n),
    .last_tile (last_tile),
    .mapped    (mapped),
    .north_in  (north_in),
    .south_in  (south_in),
    .window    (window)
  );

  // COEFFICIENTS
  logic [TAPS*COEF_BITS-1:0]  active_coef;
  logic [TAPS*COEF3_BITS-1:0] active_coef3;
  logic [2**SHIFT_BITS-1:0]   active_shift_onehot;

  txm_coef_bank u_coef_bank (
    .clk                 (clk),
    .cfg_rst_n           (cfg_rst_n),
    .scan_en             (scan_en),
    .coef_addr           (coef_addr),
    .coef_data           (coef_data),
    .coef_we             (coef_we),
    .sym_swap            (sym_swap),
    .active_coef         (active_coef),
    .active_coef3        (active_coef3),
    .active_shift_onehot (active_shift_onehot)
  );

  // SHAPING
  txm_shaper u_shaper (
    .clk                 (clk),
    .rst_n               (rst_n),
    .window              (window),
    .active_coef         (active_coef),
    .active_coef3        (active_coef3),
    .active_shift_onehot (active_shift_onehot),
    .samp_i              (samp_i),
    .samp_q              (samp_q)
  );

  // SCAN
  // scan_in has no load in RTL because the chain is stitched after synthesis.
  logic unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 1'b0;

endmodule
