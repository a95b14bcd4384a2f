// Sizes and encodings shared by the Tyrone-TXM top and tile.
package txm_pkg;

  // PROTOTYPE
  localparam int TAPS = 19;                    // odd, 19 to 33; set by trial synthesis
  localparam int CENTER = (TAPS - 1) / 2;
  localparam int EDGE = (CENTER + 1) / 3;      // symbols taken from each neighbour
  localparam int COEF_BITS = 10;
  localparam int COEF3_BITS = COEF_BITS + 2;
  localparam int SHIFT_BITS = 4;
  localparam int COEF_ADDR_BITS = 6;
  localparam int SHIFT_ADDR = 63;              // coefficient bus address of the shift

  // LANES AND TILES
  localparam int LANES = 8;
  localparam int TILES = 8;                    // per polarization
  localparam int SLOTS = LANES * TILES;        // 64 symbol slots per polarization
  localparam int DATA_SYMBOLS = 62;            // per polarization per beat
  localparam int TILE_SAMPLES = 12;            // per quadrature per tile
  localparam int SAMPLE_BITS = 8;

  // MAPPED SYMBOL: {q_big, q_neg, i_big, i_neg, zero}
  localparam int SYM_BITS = 5;

  // SUPERFRAME
  localparam int SUPERFRAME = 256;
  localparam int BANK_BEATS = 255;

endpackage
