package txm_tb_pkg;
  import txm_pkg::*;

  // SIZES
  localparam int BEAT_BITS = 2 * DATA_SYMBOLS * 4;         // 496
  localparam int DAC_BITS = 2 * 2 * 96 * SAMPLE_BITS;       // 3072
  localparam int SAMPLES = 96;                              // per quadrature per polarization
  localparam int RING = 32;                                 // framed cycles kept by the model
  localparam int MAX_SETS = 512;

  // REGISTER MAP
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_SHIFT = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SEED = 12'h00C;
  localparam logic [11:0] ADDR_COEF = 12'h040;
  localparam logic [11:0] ADDR_TRAIN = 12'h100;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum int {REG_NONE, REG_CTRL, REG_SHIFT, REG_STATUS, REG_SEED, REG_COEF, REG_TRAIN} reg_kind_t;

  function automatic reg_kind_t decode(logic [11:0] addr, output int index);
    index = 0;
    if (addr[1:0] != 2'b00) return REG_NONE;
    if (addr == ADDR_CTRL) return REG_CTRL;
    if (addr == ADDR_SHIFT) return REG_SHIFT;
    if (addr == ADDR_STATUS) return REG_STATUS;
    if (addr == ADDR_SEED) return REG_SEED;
    if (addr >= ADDR_COEF && addr < ADDR_COEF + 12'(4 * TAPS)) begin
      index = int'(addr - ADDR_COEF) / 4;
      return REG_COEF;
    end
    if (addr >= ADDR_TRAIN && addr < ADDR_TRAIN + 12'h040) begin
      index = int'(addr - ADDR_TRAIN) / 4;
      return REG_TRAIN;
    end
    return REG_NONE;
  endfunction

  // SYMBOL LEVELS
  // Levels are kept as small signed integers, 0 for a zero symbol.
  function automatic void rotate(int i0, int q0, int r, output int i, output int q);
    case (r & 3)
      0: begin i = i0;  q = q0;  end
      1: begin i = -q0; q = i0;  end
      2: begin i = -i0; q = -q0; end
      default: begin i = q0; q = -i0; end
    endcase
  endfunction

  function automatic void point_levels(logic [3:0] symbol, int r, output int i, output int q);
    rotate(symbol[0] ? 3 : 1, symbol[1] ? 3 : 1, r, i, q);
  endfunction

  // Inverse of the map for a data symbol: the symbol that puts (i, q) on the line
  // when the quadrant state before it is q_before.
  function automatic logic [3:0] symbol_for(int i, int q, int q_before, output int q_after);
    int r, i0, q0;
    if (i > 0 && q > 0)      begin r = 0; i0 = i;  q0 = q;  end
    else if (i < 0 && q > 0) begin r = 1; i0 = q;  q0 = -i; end
    else if (i < 0 && q < 0) begin r = 2; i0 = -i; q0 = -q; end
    else                     begin r = 3; i0 = -q; q0 = i;  end
    q_after = r;
    return {2'((r - q_before) & 3), q0 == 3, i0 == 3};
  endfunction

  // PRBS-15
  function automatic logic prbs_step(ref logic [14:0] state);
    logic out;
    out = state[14] ^ state[13];
    state = {state[13:0], out};
    return out;
  endfunction

  // ROUNDING AND SATURATION
  function automatic int round_shift(int y, int shift);
    int q, rest, half;
    if (shift == 0) return y;
    q = y >>> shift;
    rest = y - (q <<< shift);
    half = 1 << (shift - 1);
    if (rest > half || (rest == half && q[0])) q = q + 1;
    return q;
  endfunction

  function automatic int saturate(int v);
    if (v > 127) return 127;
    if (v < -128) return -128;
    return v;
  endfunction

  function automatic int coef_value(logic [31:0] data);
    return int'(signed'(data[COEF_BITS-1:0]));
  endfunction

endpackage
