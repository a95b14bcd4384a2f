// Tile of unknown outputs, so that the four-state run shows the top's control outputs free of tile data.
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

  assign qsum_out = 'x;
  assign north_out = 'x;
  assign south_out = 'x;
  assign samp_i = 'x;
  assign samp_q = 'x;
  assign scan_out = 1'b0;

endmodule
