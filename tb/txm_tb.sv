module txm_tb;
  import txm_pkg::*;
  import txm_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NEVER = 32'h3FFF_FFFF;
  localparam int AXIL_TIMEOUT = 400;          // register clock edges
  localparam int APPLY_LEAD = 8;              // core cycles from an APPLY write to the training edge that carries it
  localparam int APPLY_DONE = 40;             // core cycles from the swap until APPLY must read 0
  localparam int REPORT_LIMIT = 25;

  // PORTS
  logic                 clk = 1'b0;
  logic                 reg_phase = 1'b1;
  logic                 core_rst_n = 1'b0;
  logic                 reg_rst_n = 1'b0;
  logic [BEAT_BITS-1:0] s_axis_tdata = '0;
  logic                 s_axis_tvalid = 1'b0;
  wire                  s_axis_tready;
  wire  [DAC_BITS-1:0]  dac_data;
  wire                  dac_valid;
  logic [11:0]          s_axil_awaddr = '0;
  logic                 s_axil_awvalid = 1'b0;
  wire                  s_axil_awready;
  logic [31:0]          s_axil_wdata = '0;
  logic [3:0]           s_axil_wstrb = 4'hF;
  logic                 s_axil_wvalid = 1'b0;
  wire                  s_axil_wready;
  wire  [1:0]           s_axil_bresp;
  wire                  s_axil_bvalid;
  logic                 s_axil_bready = 1'b1;
  logic [11:0]          s_axil_araddr = '0;
  logic                 s_axil_arvalid = 1'b0;
  wire                  s_axil_arready;
  wire  [31:0]          s_axil_rdata;
  wire  [1:0]           s_axil_rresp;
  wire                  s_axil_rvalid;
  logic                 s_axil_rready = 1'b1;
  logic                 scan_en = 1'b0;
  logic                 scan_mode = 1'b0;
  logic [7:0]           scan_in = '0;
  wire  [7:0]           scan_out;

  txm dut (
    .clk            (clk),
    .reg_phase      (reg_phase),
    .core_rst_n     (core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .dac_data       (dac_data),
    .dac_valid      (dac_valid),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCK
  real period_ns = 1.0;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // RUN STATE
  string test_name = "workload";
  int    now = 0;                   // index of the next core edge
  int    errors = 0;
  int    max_edges = 20000;
  bit    verbose = 1'b0;
  event  model_done;

  function automatic void fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT) $display("ERROR cycle %0d: %s", now - 1, text);
    else if (errors == REPORT_LIMIT + 1) $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string text);
    $display("note cycle %0d: %s", now - 1, text);
  endfunction

  function automatic void trace(string text);
    if (verbose) $display("model cycle %0d: %s", now, text);
  endfunction

  // REFERENCE MODEL

  // REGISTER MIRROR
  bit          enable = 1'b0;
  int          shadow_coef[TAPS];
  int          shadow_shift = 0;
  logic [31:0] train_word[16];
  logic [14:0] seed[2];

  typedef enum int {APPLY_IDLE, APPLY_PENDING, APPLY_ISSUED} apply_state_t;
  apply_state_t apply_state = APPLY_IDLE;
  int apply_edge = 0;               // edge that accepted the APPLY write
  int apply_set = 0;
  int apply_sure_until = -1;        // APPLY reads 1 for certain up to this edge
  int apply_done_at = 0;            // APPLY must read 0 from this edge

  // COEFFICIENT SETS
  // Set 0 is the reset set, all zero.
  int set_h[MAX_SETS][TAPS];
  int set_s[MAX_SETS];
  int set_count = 1;
  int active_set = 0;
  int alt_old_set = 0;              // the other candidate while a stopped-line swap is unsettled
  int alt_until = -1;

  // RESETS
  bit core_rst = 1'b1;
  bit reg_rst = 1'b1;
  int core_rst_from = 0;
  int reg_rst_from = 0;
  int reg_rst_to = -1;
  int core_rst_to = -1;
  bit core_port_hist[8];            // core_rst_n before each edge, by edge modulo 8
  bit reg_port_hist[8];             // reg_rst_n likewise

  // FRAME BUFFER
  logic [BEAT_BITS-1:0] bank_mem[2][BANK_BEATS];
  int   fill[2];
  bit   full[2];
  bit   busy[2];
  int   full_order[2];
  int   order_count = 0;
  bit   input_valid = 1'b0;
  int   input_bank = 0;
  int   input_addr = 0;
  logic [BEAT_BITS-1:0] input_data = '0;
  int   write_bank = 0;
  bit   waiting = 1'b0;
  int   read_bank = -1;
  logic [BEAT_BITS-1:0] sram_q = '0;
  bit   ready_model = 1'b0;        // s_axis_tready in the cycle after the last edge
  bit   enable_before = 1'b0;      // ENABLE in the cycle before the last edge
  logic [BEAT_BITS-1:0] beat_order[$];
  int   beats_read = 0;
  int   release_moves = 0;         // writer moved at the release edge of the bank it moved to

  // LINE
  bit   running = 1'b0;
  bit   idle_frame = 1'b0;
  int   train_edge = -NEVER;
  int   underruns = 0;
  int   start_count = 0;
  logic [14:0] prbs[2];
  int   quadrant[2];

  // FRAMED CYCLES
  byte  level[RING][2][2][64];      // [cycle][polarization][quadrature][slot]
  bit   frame_valid[RING];
  int   frame_set[RING];
  int   frame_alt[RING];
  int   frame_pos[RING];            // cycle within the superframe, -1 while stopped

  // STATUS HISTORY
  logic [31:0] status_hist[64];

  // OUTPUT EXPECTATION
  bit   expect_valid = 1'b0;
  logic [DAC_BITS-1:0] expect_data = '0;
  logic [DAC_BITS-1:0] expect_alt = '0;
  bit   expect_has_alt = 1'b0;
  int   expect_frame = 0;

  // JUDGING WINDOWS
  int   valid_skip_to = 15;         // dac_valid and s_axis_tready not judged up to this edge
  int   follow_to = 15;             // the model takes s_axis_tready from the port up to this edge
  int   core_skip_from = 0;         // dac_data not judged while a core reset takes effect
  int   core_skip_to = 16;
  int   release_skip_from = 0;      // nor while the pipelines refill after it
  int   release_skip_to = NEVER;
  int   reg_alt_set = 0;            // set in use before a register reset
  int   reg_alt_until = -1;
  int   axil_judge_from = 16;       // first register clock edge at which the AXI4-Lite port is judged
  bit   ready_shut = 1'b1;          // s_axis_tready must be low after the last edge

  // FILTER TAP TABLE
  int   tap_index[SAMPLES][(TAPS + 2) / 3];
  int   tap_slot[SAMPLES][(TAPS + 2) / 3];
  int   tap_count[SAMPLES];

  // ROUNDING COVERAGE
  bit   count_rounding = 1'b0;
  int   tie_down[16];
  int   tie_up[16];
  int   sat_high[16];
  int   sat_low[16];

  function automatic int ring(int index);
    return ((index % RING) + RING) % RING;
  endfunction

  function automatic void build_taps();
    for (int j = 0; j < SAMPLES; j++) begin
      tap_count[j] = 0;
      for (int k = 0; k < TAPS; k++) begin
        int t = 2 * j + CENTER - k;
        if (((t % 3) + 3) % 3 == 0) begin
          tap_index[j][tap_count[j]] = k;
          tap_slot[j][tap_count[j]] = t / 3;
          tap_count[j]++;
        end
      end
    end
  endfunction

  function automatic int new_set(int coef[TAPS], int shift);
    int id = set_count;
    set_count = set_count + 1 >= MAX_SETS ? 1 : set_count + 1;
    for (int k = 0; k < TAPS; k++) set_h[id][k] = coef[k];
    set_s[id] = shift;
    return id;
  endfunction

  // SHAPER
  function automatic logic [DAC_BITS-1:0] shape(int frame, int set, bit stats, int shift_set = -1);
    logic [DAC_BITS-1:0] word = '0;
    int shift = set_s[shift_set < 0 ? set : shift_set];
    for (int p = 0; p < 2; p++)
      for (int a = 0; a < 2; a++)
        for (int j = 0; j < SAMPLES; j++) begin
          int y = 0;
          int v;
          for (int t = 0; t < tap_count[j]; t++) begin
            int s = tap_slot[j][t];
            int f = frame;
            if (s < 0) begin f = frame - 1; s += 64; end
            else if (s >= 64) begin f = frame + 1; s -= 64; end
            y += set_h[set][tap_index[j][t]] * int'(level[ring(f)][p][a][s]);
          end
          v = round_shift(y, shift);
          if (stats) begin
            if (shift > 0 && y - ((y >>> shift) <<< shift) == (1 << (shift - 1))) begin
              if (v == (y >>> shift)) tie_down[shift]++;
              else tie_up[shift]++;
            end
            if (v > 127) sat_high[shift]++;
            if (v < -128) sat_low[shift]++;
          end
          v = saturate(v);
          word[8 * (192 * p + 96 * a + j) +: 8] = 8'(v);
        end
    return word;
  endfunction

  // REGISTER READ VALUE
  // A read sees the registers as they were before a write at the same edge.
  function automatic logic [31:0] reg_value(reg_kind_t kind, int index);
    case (kind)
      REG_CTRL:  return {31'b0, enable} | (apply_state == APPLY_IDLE ? 32'd0 : 32'd2);
      REG_SHIFT: return 32'(shadow_shift);
      REG_SEED:  return {1'b0, seed[1], 1'b0, seed[0]};
      REG_COEF:  return 32'(shadow_coef[index]);
      REG_TRAIN: return train_word[index];
      default:   return 32'd0;
    endcase
  endfunction

  function automatic void reset_registers();
    enable = 1'b0;
    shadow_shift = 0;
    for (int k = 0; k < TAPS; k++) shadow_coef[k] = 0;
    for (int w = 0; w < 16; w++) train_word[w] = '0;
    seed[0] = 15'h7FFF;
    seed[1] = 15'h7FFF;
    apply_state = APPLY_IDLE;
    active_set = 0;
    alt_until = -1;
  endfunction

  function automatic void reset_core();
    for (int b = 0; b < 2; b++) begin
      fill[b] = 0;
      full[b] = 1'b0;
      busy[b] = 1'b0;
      full_order[b] = 0;
    end
    input_valid = 1'b0;
    write_bank = 0;
    waiting = 1'b0;
    beat_order.delete();
    read_bank = -1;
    ready_model = 1'b0;
    running = 1'b0;
    idle_frame = 1'b0;
    underruns = 0;
    quadrant[0] = 0;
    quadrant[1] = 0;
  endfunction

  function automatic int oldest_full();
    int pick = -1;
    for (int b = 0; b < 2; b++)
      if (full[b] && (pick < 0 || full_order[b] < full_order[pick])) pick = b;
    return pick;
  endfunction

  // the edge after e reads the last word of the bank the writer waits for
  function automatic bit release_next(int e);
    return read_bank == 1 - write_bank && e + 1 - train_edge == BANK_BEATS - 1;
  endfunction

  // FRAMER, PILOTS AND MAPPING
  function automatic void frame_cycle(int e, bit training);
    int slot = ring(e);
    int pos = running ? e - train_edge : -1;

    // swap flag
    if (apply_state == APPLY_PENDING) begin
      if (training) begin
        if (e - apply_edge < APPLY_LEAD)
          fail($sformatf("bench schedule: APPLY written %0d cycles before the training edge", e - apply_edge));
        active_set = apply_set;
        apply_state = APPLY_ISSUED;
        trace($sformatf("swap to set %0d", apply_set));
        apply_sure_until = e + 6;
        apply_done_at = e + APPLY_DONE;
      end else if (!running) begin
        alt_old_set = active_set;
        active_set = apply_set;
        alt_until = e + 8;
        apply_state = APPLY_ISSUED;
        apply_sure_until = -1;
        apply_done_at = e + APPLY_DONE + 8;
      end
    end
    frame_valid[slot] = running;
    frame_pos[slot] = pos;
    frame_set[slot] = e <= alt_until ? alt_old_set : active_set;
    frame_alt[slot] = e <= alt_until ? active_set : e <= reg_alt_until ? reg_alt_set : -1;

    for (int p = 0; p < 2; p++) begin
      logic [3:0] pilot[2];
      if (training) prbs[p] = seed[p];
      else if (running) begin
        logic o0, o1, o2, o3;
        o0 = prbs_step(prbs[p]);
        o1 = prbs_step(prbs[p]);
        o2 = prbs_step(prbs[p]);
        o3 = prbs_step(prbs[p]);
        pilot[0] = {o0, o1, 2'b11};
        pilot[1] = {o2, o3, 2'b11};
      end
      for (int s = 0; s < 64; s++) begin
        logic [3:0] symbol = '0;
        int kind = 0;                    // 0 zero, 1 fixed, 2 data
        int level_i = 0, level_q = 0;
        if (!running) kind = 0;
        else if (pos == 0) begin
          symbol = train_word[8 * p + s / 8][4 * (s % 8) +: 4];
          kind = 1;
        end else if (s == 0 || s == 32) begin
          symbol = pilot[s / 32];
          kind = 1;
        end else if (!idle_frame) begin
          int j = s < 32 ? s - 1 : s - 2;
          symbol = sram_q[248 * p + 4 * j +: 4];
          kind = 2;
        end
        if (kind == 1) point_levels(symbol, int'(symbol[3:2]), level_i, level_q);
        else if (kind == 2) begin
          quadrant[p] = (quadrant[p] + int'(symbol[3:2])) & 3;
          point_levels(symbol, quadrant[p], level_i, level_q);
        end
        level[slot][p][0][s] = byte'(level_i);
        level[slot][p][1][s] = byte'(level_q);
      end
    end
  endfunction

  function automatic void frame_zero(int e);
    int slot = ring(e);
    frame_valid[slot] = 1'b0;
    frame_pos[slot] = -1;
    frame_set[slot] = active_set;
    frame_alt[slot] = -1;
    for (int p = 0; p < 2; p++)
      for (int a = 0; a < 2; a++)
        for (int s = 0; s < 64; s++) level[slot][p][a][s] = 0;
  endfunction

  // RESET SAMPLING
  function automatic void model_resets(int e);
    if (!core_rst_n) begin
      if (!core_rst) begin
        core_rst = 1'b1;
        core_rst_from = e;
        trace("core reset");
        if (apply_state == APPLY_PENDING) begin
          // waiting APPLY completes
          active_set = apply_set;
          apply_state = APPLY_ISSUED;
          apply_sure_until = -1;
        end
        if (apply_state == APPLY_ISSUED) apply_done_at = NEVER;
        core_skip_from = e;
        core_skip_to = e + 16;
        release_skip_from = NEVER;
        if (valid_skip_to < e + 15) valid_skip_to = e + 15;
        if (follow_to < e + 15) follow_to = e + 15;
      end
      reset_core();
    end else if (core_rst) begin
      core_rst = 1'b0;
      core_rst_to = e;
      release_skip_from = e;
      release_skip_to = e + 17;
      if (apply_state == APPLY_ISSUED && apply_done_at == NEVER) apply_done_at = e + APPLY_DONE + 8;
    end

    if (e % 2 == 0) begin
      if (!reg_rst_n) begin
        if (!reg_rst) begin
          reg_rst = 1'b1;
          reg_rst_from = e;
          trace("register reset");
          // Cycles framed shortly before the reset may leave with the reset set and later ones
          // with the old set, so both are allowed until 16 cycles after the release.
          reg_alt_set = active_set;
          reg_alt_until = NEVER;
          for (int f = e - 10; f < e; f++)
            if (frame_alt[ring(f)] < 0) frame_alt[ring(f)] = 0;
        end
        reset_registers();
      end else if (reg_rst) begin
        reg_rst = 1'b0;
        reg_rst_to = e;
        reg_alt_until = e + 16;
      end
    end
    if (reg_rst && follow_to < e + 2) follow_to = e + 2;
  endfunction

  // CORE DATAPATH
  function automatic void model_core(int e);
    bit free_before[2];
    bit training = 1'b0;
    int released = -1;
    logic [BEAT_BITS-1:0] sram_read;
    bit ready_before;
    bit accept;

    if (core_rst) begin
      frame_zero(e);
      return;
    end

    for (int b = 0; b < 2; b++) free_before[b] = !full[b] && !busy[b];

    // line start, stop and training edges
    if (running && e - train_edge == SUPERFRAME && reg_rst_from > 0 && e >= reg_rst_from && (reg_rst || e <= reg_rst_to))
      fail("bench schedule: a training edge falls inside a register reset");
    if (running && e - train_edge == SUPERFRAME) begin
      if (!enable) begin
        running = 1'b0;
        trace("line stops");
      end else training = 1'b1;
    end else if (!running && enable && oldest_full() >= 0) begin
      running = 1'b1;
      training = 1'b1;
      start_count++;
      trace("line starts");
    end
    if (training) begin
      int b = oldest_full();
      train_edge = e;
      if (b >= 0) begin
        full[b] = 1'b0;
        busy[b] = 1'b1;
        read_bank = b;
        idle_frame = 1'b0;
        trace($sformatf("training edge, bank %0d", b));
      end else begin
        idle_frame = 1'b1;
        underruns = (underruns + 1) % 256;
        trace("training edge, idle superframe");
      end
    end

    // reader
    sram_read = sram_q;
    if (read_bank >= 0) begin
      int word = e - train_edge;
      sram_read = bank_mem[read_bank][word];
      if (beat_order.size() == 0 || beat_order.pop_front() !== sram_read)
        fail($sformatf("frame buffer model: word %0d of bank %0d is not the oldest beat accepted", word, read_bank));
      beats_read++;
      if (word == BANK_BEATS - 1) begin
        busy[read_bank] = 1'b0;
        fill[read_bank] = 0;
        released = read_bank;
        read_bank = -1;
      end
    end

    frame_cycle(e, training);
    sram_q = sram_read;

    // writer
    if (input_valid) begin
      bank_mem[input_bank][input_addr] = input_data;
      if (input_addr == BANK_BEATS - 1) begin
        full[input_bank] = 1'b1;
        full_order[input_bank] = ++order_count;
      end
    end
    input_valid = 1'b0;
    if (waiting && released == 1 - write_bank) begin
      write_bank = 1 - write_bank;
      fill[write_bank] = 0;
      waiting = 1'b0;
    end
    ready_before = e <= follow_to ? (s_axis_tready === 1'b1) : ready_model;
    if (e <= follow_to && e > valid_skip_to && s_axis_tready === 1'b1 && waiting)
      fail("s_axis_tready high while the writer waits for a bank");
    accept = s_axis_tvalid && ready_before;
    if (accept) begin
      input_valid = 1'b1;
      input_data = s_axis_tdata;
      beat_order.push_back(s_axis_tdata);
      input_bank = write_bank;
      input_addr = fill[write_bank];
      fill[write_bank]++;
      if (fill[write_bank] == BANK_BEATS) begin
        int other = 1 - write_bank;
        if (free_before[other] || released == other) begin
          if (!free_before[other]) release_moves++;
          write_bank = other;
          fill[other] = 0;
        end else waiting = 1'b1;
      end
    end
  endfunction

  // REGISTER PORT MONITOR

  typedef enum int {WANT_OKAY, WANT_SLVERR, WANT_EITHER} response_t;

  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    reg_kind_t   kind;
    int          index;
    response_t   response;
    bit          discard;
    int          accepted;
  } write_record_t;

  typedef struct {
    logic [11:0] addr;
    reg_kind_t   kind;
    bit          slverr;
    int          count;
    logic [31:0] value[6];
    int          accepted;
  } read_record_t;

  write_record_t write_queue[$];
  read_record_t  read_queue[$];

  bit          write_taken = 1'b0;
  bit          read_taken = 1'b0;
  bit          write_answered = 1'b0;
  bit          read_answered = 1'b0;
  logic [1:0]  write_resp = '0;
  logic [1:0]  read_resp = '0;
  logic [31:0] read_data = '0;
  bit          last_bvalid = 1'b0;
  bit          last_rvalid = 1'b0;
  logic [31:0] last_rdata = '0;
  bit          port_predicted = 1'b0;
  bit          want_awready = 1'b0;
  bit          want_arready = 1'b0;
  bit          want_bvalid = 1'b0;
  bit          want_rvalid = 1'b0;

  function automatic bit port_blocked(int e);
    return (core_rst && e >= core_rst_from + 4) || (reg_rst && e >= reg_rst_from + 4);
  endfunction

  function automatic bit core_port(int e);
    return e >= 0 && core_port_hist[e % 8];
  endfunction

  function automatic bit reg_port(int e);
    return e >= 0 && reg_port_hist[e % 8];
  endfunction

  // Requests wait for both raw ports, the core pipeline (port register and two
  // stages on clk) and the configuration pipeline (port register on reg_clk and
  // two stages on clk). This is the busy term in the cycle before register edge e.
  function automatic bit port_busy(int e);
    return !(core_port(e) && core_port(e - 1) && core_port(e - 2) && core_port(e - 3)
             && reg_port(e) && reg_port(e - 2) && reg_port(e - 4));
  endfunction

  function automatic response_t config_response(int e);
    if (apply_state == APPLY_PENDING) return WANT_SLVERR;
    if (apply_state == APPLY_ISSUED) return e <= apply_sure_until ? WANT_SLVERR : WANT_EITHER;
    return WANT_OKAY;
  endfunction

  function automatic void apply_write(write_record_t w);
    case (w.kind)
      REG_SHIFT: shadow_shift = int'(w.data[3:0]);
      REG_COEF:  shadow_coef[w.index] = coef_value(w.data);
      default: ;
    endcase
  endfunction

  // where the port's state comes from, for messages
  function automatic string release_note(int e);
    string text = "";
    if (reg_rst_from > 0 && e - reg_rst_from <= 8 && e >= reg_rst_from)
      text = $sformatf(", %0d edges after the register reset was sampled", e - reg_rst_from);
    else if (reg_rst_to > 0 && e - reg_rst_to <= 8 && e >= reg_rst_to)
      text = $sformatf(", %0d edges after the register reset's release was sampled", e - reg_rst_to);
    if (core_rst_to >= 0 && e - core_rst_to <= 8 && e >= core_rst_to)
      text = {text, $sformatf(", %0d edges after the core reset's release was sampled", e - core_rst_to)};
    return text;
  endfunction

  function automatic void axil_monitor(int e);
    bit aw, ar;
    bit response_reset;
    write_taken = 1'b0;
    read_taken = 1'b0;
    write_answered = 1'b0;
    read_answered = 1'b0;
    if (e % 2 != 0) return;
    if (e < axil_judge_from) begin
      last_bvalid = 1'b0;
      last_rvalid = 1'b0;
      port_predicted = 1'b0;
      return;
    end

    // readies and valids, register edge by register edge
    if (port_predicted) begin
      if (s_axil_awready !== want_awready || s_axil_wready !== want_awready)
        fail($sformatf("s_axil_awready and s_axil_wready expected %0d, seen %b and %b%s", want_awready,
                       s_axil_awready, s_axil_wready, release_note(e)));
      if (s_axil_arready !== want_arready)
        fail($sformatf("s_axil_arready expected %0d, seen %b%s", want_arready, s_axil_arready, release_note(e)));
      if (s_axil_bvalid !== want_bvalid)
        fail($sformatf("s_axil_bvalid expected %0d, seen %b%s", want_bvalid, s_axil_bvalid, release_note(e)));
      if (s_axil_rvalid !== want_rvalid)
        fail($sformatf("s_axil_rvalid expected %0d, seen %b%s", want_rvalid, s_axil_rvalid, release_note(e)));
    end
    response_reset = !reg_port(e - 2);
    want_awready = s_axil_awvalid && s_axil_wvalid && s_axil_awready === 1'b0 && s_axil_bvalid === 1'b0 && !port_busy(e);
    want_arready = s_axil_arvalid && s_axil_arready === 1'b0 && s_axil_rvalid === 1'b0 && !port_busy(e);
    want_bvalid = !response_reset && (s_axil_awready === 1'b1 || (s_axil_bvalid === 1'b1 && !s_axil_bready));
    want_rvalid = !response_reset && (s_axil_arready === 1'b1 || (s_axil_rvalid === 1'b1 && !s_axil_rready));
    port_predicted = 1'b1;

    // responses
    if (last_bvalid && s_axil_bvalid !== 1'b1) fail("s_axil_bvalid fell before s_axil_bready");
    if (last_rvalid && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== last_rdata))
      fail("s_axil_rvalid fell or s_axil_rdata changed before s_axil_rready");
    last_bvalid = s_axil_bvalid === 1'b1 && !s_axil_bready;
    last_rvalid = s_axil_rvalid === 1'b1 && !s_axil_rready;
    last_rdata = s_axil_rdata;
    if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
      write_answered = 1'b1;
      write_resp = s_axil_bresp;
      if (write_queue.size() == 0) fail("s_axil_bvalid with no write outstanding");
      else begin
        write_record_t w = write_queue.pop_front();
        bit okay = s_axil_bresp === RESP_OKAY;
        bit slverr = s_axil_bresp === RESP_SLVERR;
        if (!okay && !slverr) fail($sformatf("write to 0x%03h: s_axil_bresp %b", w.addr, s_axil_bresp));
        else if (w.response == WANT_OKAY && !okay)
          fail($sformatf("write to 0x%03h accepted at cycle %0d: s_axil_bresp expected OKAY, seen SLVERR", w.addr, w.accepted - 1));
        else if (w.response == WANT_SLVERR && !slverr)
          fail($sformatf("write to 0x%03h accepted at cycle %0d: s_axil_bresp expected SLVERR, seen OKAY", w.addr, w.accepted - 1));
        if (okay && !w.discard) apply_write(w);
      end
    end
    if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
      read_answered = 1'b1;
      read_resp = s_axil_rresp;
      read_data = s_axil_rdata;
      if (read_queue.size() == 0) fail("s_axil_rvalid with no read outstanding");
      else begin
        read_record_t r = read_queue.pop_front();
        bit match = 1'b0;
        string list = "";
        if (r.slverr) begin
          if (s_axil_rresp !== RESP_SLVERR || s_axil_rdata !== 32'd0)
            fail($sformatf("read of unmapped 0x%03h: expected SLVERR with data 0, seen resp %b data 0x%08h",
                           r.addr, s_axil_rresp, s_axil_rdata));
        end else begin
          for (int i = 0; i < r.count; i++) begin
            if (s_axil_rdata === r.value[i]) match = 1'b1;
            list = {list, $sformatf(" 0x%08h", r.value[i])};
          end
          if (s_axil_rresp !== RESP_OKAY)
            fail($sformatf("read of 0x%03h: s_axil_rresp expected OKAY, seen %b", r.addr, s_axil_rresp));
          if (!match)
            fail($sformatf("read of 0x%03h accepted at cycle %0d: s_axil_rdata expected%s, seen 0x%08h",
                           r.addr, r.accepted - 1, list, s_axil_rdata));
        end
      end
    end

    // A register reset clears a response the master has not taken.
    if (response_reset && s_axil_bvalid === 1'b1 && !s_axil_bready) begin
      if (write_queue.size() > 0) void'(write_queue.pop_front());
      trace("write response cleared by the register reset");
      last_bvalid = 1'b0;
    end
    if (response_reset && s_axil_rvalid === 1'b1 && !s_axil_rready) begin
      if (read_queue.size() > 0) void'(read_queue.pop_front());
      trace("read response cleared by the register reset");
      last_rvalid = 1'b0;
    end

    // requests
    if (s_axil_awvalid && s_axil_wvalid && s_axil_awready !== s_axil_wready)
      fail("s_axil_awready and s_axil_wready differ");
    aw = s_axil_awvalid && s_axil_wvalid && s_axil_awready === 1'b1 && s_axil_wready === 1'b1;
    ar = s_axil_arvalid && s_axil_arready === 1'b1;
    if ((aw || ar) && port_blocked(e)) fail("AXI4-Lite request accepted while a reset is active");
    if (ar) begin
      read_record_t r;
      int index;
      read_taken = 1'b1;
      r.addr = s_axil_araddr;
      r.kind = decode(s_axil_araddr, index);
      r.slverr = r.kind == REG_NONE;
      r.accepted = e;
      r.count = 1;
      r.value[0] = reg_value(r.kind, index);
      if (r.kind == REG_CTRL && apply_state == APPLY_ISSUED && e > apply_sure_until) begin
        r.value[0] = {31'b0, enable};
        r.value[1] = {30'b0, 1'b1, enable};
        r.count = 2;
      end
      // A read at the edge of a change, or before it, sees the old value, and one two
      // cycles after it the new value. Reads that meet the first edges of a core reset,
      // which the model applies at once and the line control three edges later, may see
      // any of the five cycles before.
      if (r.kind == REG_STATUS && !(e >= core_rst_from && e <= core_rst_from + 4)) begin
        r.value[0] = status_hist[(e - 1) % 64];
        r.value[1] = status_hist[(e - 2) % 64];
        r.count = r.value[1] === r.value[0] ? 1 : 2;
      end else if (r.kind == REG_STATUS) begin
        r.count = 0;
        for (int back = 1; back <= 5; back++) begin
          logic [31:0] v = status_hist[(e - back) % 64];
          bit seen = 1'b0;
          for (int i = 0; i < r.count; i++) if (r.value[i] === v) seen = 1'b1;
          if (!seen) r.value[r.count++] = v;
        end
      end
      read_queue.push_back(r);
    end
    if (aw) begin
      write_record_t w;
      write_taken = 1'b1;
      w.addr = s_axil_awaddr;
      w.data = s_axil_wdata;
      w.kind = decode(s_axil_awaddr, w.index);
      w.discard = reg_rst;
      w.accepted = e;
      w.response = WANT_OKAY;
      trace($sformatf("write 0x%03h = 0x%08h", w.addr, w.data));
      case (w.kind)
        REG_NONE: w.response = WANT_SLVERR;
        REG_SHIFT, REG_COEF: w.response = config_response(e);
        REG_CTRL: if (!w.discard) begin
          enable = w.data[0];
          if (w.data[1]) begin
            if (apply_state == APPLY_IDLE) begin
              apply_state = APPLY_PENDING;
              apply_edge = e;
              apply_set = new_set(shadow_coef, shadow_shift);
            end else if (apply_state == APPLY_ISSUED && e > apply_sure_until)
              fail("bench schedule: APPLY written while the previous one may be finishing");
          end
        end
        REG_TRAIN: if (!w.discard) train_word[w.index] = w.data;
        REG_SEED:  if (!w.discard) begin
          seed[0] = w.data[14:0];
          seed[1] = w.data[30:16];
        end
        default: ;
      endcase
      write_queue.push_back(w);
    end
  endfunction

  // writes lost to a register reset
  function automatic void discard_outstanding();
    foreach (write_queue[i]) write_queue[i].discard = 1'b1;
  endfunction

  // ENCODER

  typedef enum int {ENCODER_OFF, ENCODER_ALWAYS, ENCODER_RANDOM} encoder_mode_t;
  typedef enum int {SOURCE_RANDOM, SOURCE_FILE, SOURCE_LEVELS} encoder_source_t;

  encoder_mode_t   encoder_mode = ENCODER_OFF;
  encoder_source_t encoder_source = SOURCE_RANDOM;
  int          encoder_percent = 100;
  int          gap_edges[$];
  int          gaps_on_stall = 0;
  int          gaps_taken = 0;
  logic [BEAT_BITS-1:0] beat_now = '0;
  bit          beat_held = 1'b0;
  int          beats_made = 0;
  int          beats_accepted = 0;
  int          source_quadrant[2];
  bit          file_beats_out = 1'b0;

  function automatic logic [BEAT_BITS-1:0] random_beat();
    logic [BEAT_BITS-1:0] beat;
    for (int w = 0; w < (BEAT_BITS + 31) / 32; w++) beat[32 * w +: 32] = $urandom;
    return beat;
  endfunction

  function automatic int random_level();
    case ($urandom % 4)
      0: return -3;
      1: return -1;
      2: return 1;
      default: return 3;
    endcase
  endfunction

  // Beats for the rounding run. Uniform outer levels reach both saturation limits, and runs
  // of 3 and 1 that sum to 16 over the nonzero taps of the long branch give exact halves
  // at the largest shifts.
  function automatic logic [BEAT_BITS-1:0] level_beat(int index);
    logic [BEAT_BITS-1:0] beat = '0;
    int pattern = index % 6;
    int run = (TAPS + 2) / 3 - 1;
    int threes = (16 - run) / 2;
    for (int p = 0; p < 2; p++)
      for (int j = 0; j < DATA_SYMBOLS; j++) begin
        int level_i, level_q, after;
        case (pattern)
          0: begin level_i = 3; level_q = -3; end
          1: begin level_i = -3; level_q = 3; end
          2: begin level_i = j % run < threes ? 3 : 1; level_q = -level_i; end
          3: begin level_i = j % run < threes ? -3 : -1; level_q = -level_i; end
          default: begin level_i = random_level(); level_q = random_level(); end
        endcase
        beat[248 * p + 4 * j +: 4] = symbol_for(level_i, level_q, source_quadrant[p], after);
        source_quadrant[p] = after;
      end
    return beat;
  endfunction

  // VECTOR FILES

  localparam string CONFIG_FILE = "tests/cases/workload_config.hex";
  localparam string BEATS_FILE = "tests/cases/workload_beats.hex";
  localparam string SAMPLES_FILE = "tests/cases/workload_samples.hex";

  logic [31:0]          file_config[0:511];
  logic [BEAT_BITS-1:0] file_beats[0:2047];
  logic [DAC_BITS-1:0]  file_samples[0:2047];
  int  file_config_words = 0;
  int  file_beat_count = 0;
  int  file_sample_count = 0;
  bit  files_present = 1'b0;
  int  file_index = 0;
  int  file_mismatch = 0;
  int  model_file_mismatch = 0;
  bit  compare_file = 1'b0;

  function automatic int count_lines(string name);
    int fd = $fopen(name, "r");
    int lines = 0;
    string text;
    if (fd == 0) return -1;
    while (!$feof(fd)) begin
      text = "";
      void'($fgets(text, fd));
      if (text.len() > 1 && text.substr(0, 1) != "//") lines++;
    end
    $fclose(fd);
    return lines;
  endfunction

  function automatic void load_files();
    int config_lines = count_lines(CONFIG_FILE);
    file_beat_count = count_lines(BEATS_FILE);
    file_sample_count = count_lines(SAMPLES_FILE);
    files_present = config_lines > 0 && file_beat_count > 0 && file_sample_count > 0;
    if (!files_present) return;
    if (config_lines > 256 || file_beat_count > 2048 || file_sample_count > 2048) begin
      fail("vector files are larger than the bench expects");
      files_present = 1'b0;
      return;
    end
    $readmemh(CONFIG_FILE, file_config);
    $readmemh(BEATS_FILE, file_beats);
    $readmemh(SAMPLES_FILE, file_samples);
    file_config_words = 2 * config_lines;
  endfunction

  // FIGURES

  bit   measure = 1'b0;
  bit   window_open = 1'b0;
  int   window_cycles = 0;
  int   window_valid = 0;
  logic [DAC_BITS-1:0] seen_ring[64];
  int   latency_rise = -1;
  int   latency_frame = -NEVER;
  logic [DAC_BITS-1:0] latency_word = '0;
  bit   latency_word_set = 1'b0;
  int   latency = -1;
  bit   last_tready = 1'b0;
  bit   last_tvalid = 1'b0;

  // PORT CHECKS

  function automatic string describe_frame(int frame);
    int pos = frame_pos[ring(frame)];
    if (pos < 0) return $sformatf("frame %0d, line stopped", frame);
    return $sformatf("frame %0d, superframe cycle %0d", frame, pos);
  endfunction

  function automatic void check_ports(int e);
    bit judge_data = !(e >= core_skip_from && e <= core_skip_to) && !(e >= release_skip_from && e <= release_skip_to);

    if (e > 3 && ready_shut && s_axis_tready !== 1'b0) begin
      if (core_rst)
        fail($sformatf("s_axis_tready %b after edge %0d, core reset sampled at edge %0d",
                       s_axis_tready, e - 1, core_rst_from));
      else
        fail($sformatf("s_axis_tready %b after edge %0d, core reset's release sampled at edge %0d",
                       s_axis_tready, e - 1, core_rst_to));
    end
    if (e > valid_skip_to) begin
      if (dac_valid !== expect_valid)
        fail($sformatf("dac_valid expected %0d, seen %b (%s)", expect_valid, dac_valid, describe_frame(expect_frame)));
      if (e > follow_to && s_axis_tready !== ready_model)
        fail($sformatf("s_axis_tready expected %0d, seen %b", ready_model, s_axis_tready));
    end

    if (judge_data && dac_data !== expect_data && !(expect_has_alt && dac_data === expect_alt)) begin
      int differ = 0;
      int first = -1;
      string quadrature;
      string either = "";
      for (int x = 0; x < DAC_BITS / 8; x++)
        if (dac_data[8 * x +: 8] !== expect_data[8 * x +: 8]) begin
          differ++;
          if (first < 0) first = x;
        end
      quadrature = "I";
      if (first % 192 >= 96) quadrature = "Q";
      if (expect_has_alt) begin
        int slot = ring(expect_frame);
        either = ", either of two sets allowed";
        if (dac_data === shape(expect_frame, frame_set[slot], 1'b0, frame_alt[slot]))
          either = $sformatf(", seen matches the coefficients of set %0d with the shift of set %0d", frame_set[slot], frame_alt[slot]);
        else if (dac_data === shape(expect_frame, frame_alt[slot], 1'b0, frame_set[slot]))
          either = $sformatf(", seen matches the coefficients of set %0d with the shift of set %0d", frame_alt[slot], frame_set[slot]);
      end
      fail($sformatf("dac_data sample %0d (pol %0d, %s, m %0d) expected %0d, seen %0d, %0d samples differ (%s%s)",
                     first, first / 192, quadrature, first % 96,
                     $signed(expect_data[8 * first +: 8]), $signed(dac_data[8 * first +: 8]), differ,
                     describe_frame(expect_frame), either));
    end

    // reference vectors
    if (compare_file && dac_valid === 1'b1 && file_index < file_sample_count) begin
      if (dac_data !== file_samples[file_index]) begin
        file_mismatch++;
        if (file_mismatch <= 5)
          fail($sformatf("dac_data differs from workload_samples.hex line %0d", file_index + 1));
      end
      if (expect_data !== file_samples[file_index]) model_file_mismatch++;
      file_index++;
    end

    // samples per cycle window and latency
    if (e > 0) seen_ring[(e - 1) % 64] = dac_data;
    if (measure) begin
      if (dac_valid === 1'b1) window_open = 1'b1;
      if (window_open) begin
        window_cycles++;
        if (dac_valid === 1'b1) window_valid++;
      end
      if (latency_rise < 0 && start_count > 0 && running && s_axis_tready === 1'b1 && !last_tready && last_tvalid
          && s_axis_tvalid && waiting && read_bank >= 0 && e - train_edge == BANK_BEATS - 1) begin
        latency_rise = e;
        latency_frame = train_edge + BANK_BEATS;
      end
      if (latency_rise >= 0 && latency < 0 && latency_word_set && e - 1 == latency_rise + 40) begin
        for (int c = latency_rise; c <= latency_rise + 40 && latency < 0; c++)
          if (seen_ring[c % 64] === latency_word) latency = c - latency_rise;
        if (latency < 0) fail("latency: the samples of superframe cycle 255 never reached dac_data");
      end
    end
    if (core_rst_to >= 0 && e > core_rst_to && e <= core_rst_to + 9 && s_axis_tready === 1'b1 && !last_tready)
      note($sformatf("s_axis_tready rose %0d cycles after the core reset was released", e - 1 - core_rst_to));
    last_tready = s_axis_tready === 1'b1;
    last_tvalid = s_axis_tvalid;
  endfunction

  // NEXT CYCLE
  function automatic void expect_next(int e);
    int frame = e - 9;
    int slot = ring(frame);
    expect_frame = frame;
    expect_valid = frame_valid[slot];
    expect_data = shape(frame, frame_set[slot], count_rounding && frame_valid[slot]);
    expect_has_alt = frame_alt[slot] >= 0 && frame_alt[slot] != frame_set[slot];
    if (expect_has_alt) expect_alt = shape(frame, frame_alt[slot], 1'b0);
    if (frame == latency_frame && !latency_word_set) begin
      latency_word = expect_data;
      latency_word_set = 1'b1;
    end
  endfunction

  // EDGE PROCESS

  always @(posedge clk) begin
    int e;
    e = now;
    core_port_hist[e % 8] = core_rst_n;
    reg_port_hist[e % 8] = reg_rst_n;
    check_ports(e);
    model_resets(e);
    if (reg_rst && e == reg_rst_from) discard_outstanding();
    model_core(e);
    enable_before = enable;
    axil_monitor(e);
    expect_next(e);

    // tready for the next cycle
    // A waiting writer is ready one cycle early, so that the beat taken at the release edge
    // goes to word 0 of the released bank.
    // It stays low from the edge that samples a core reset to the third edge after
    // the one that samples the release, when the buffer's own reset has cleared.
    ready_shut = core_rst || e < core_rst_to + 3;
    ready_model = !ready_shut && enable_before && (!waiting || release_next(e));

    // settled APPLY
    if (apply_state == APPLY_ISSUED && e >= apply_done_at) apply_state = APPLY_IDLE;
    status_hist[e % 64] = {16'b0, 8'(underruns), 7'b0, running};

    encoder_edge(e);
    reg_phase <= e[0];
    now = e + 1;
    if (now > max_edges) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_edges));
      finish_run();
    end
    -> model_done;
  end

  task automatic encoder_edge(int e);
    bit accepted = s_axis_tvalid && s_axis_tready === 1'b1;
    bit want;
    if (accepted) begin
      beats_accepted++;
      beat_held = 1'b0;
    end
    want = encoder_mode == ENCODER_ALWAYS || (encoder_mode == ENCODER_RANDOM && int'($urandom % 100) < encoder_percent);
    foreach (gap_edges[i])
      if (gap_edges[i] == e + 1) begin
        want = 1'b0;
        gaps_taken++;
        if (!ready_model) gaps_on_stall++;
      end
    if (want) begin
      if (!beat_held) begin
        case (encoder_source)
          SOURCE_FILE:
            if (beats_made < file_beat_count) beat_now = file_beats[beats_made];
            else begin
              beat_now = random_beat();
              file_beats_out = 1'b1;
            end
          SOURCE_LEVELS: beat_now = level_beat(beats_made);
          default: beat_now = random_beat();
        endcase
        beats_made++;
        beat_held = 1'b1;
      end
      s_axis_tdata <= beat_now;
      s_axis_tvalid <= 1'b1;
    end else begin
      s_axis_tdata <= random_beat();
      s_axis_tvalid <= 1'b0;
    end
  endtask

  // STIMULUS HELPERS

  // Stimulus waits for the model's edge and then a quarter period, so that what it
  // drives never races the DUT's flops, in RTL or in a netlist without delays.
  task automatic step();
    @(model_done);
    #(period_ns / 4.0);
  endtask

  task automatic cycles(int count);
    repeat (count) step();
  endtask

  // return when `now` equals edge, so that what is driven next is sampled at that edge
  task automatic reach(int target);
    if (now > target) fail($sformatf("bench schedule: cycle %0d already passed", target - 1));
    while (now < target) step();
  endtask

  // return just after a rising edge of the register clock
  task automatic reg_align();
    while (now % 2 == 0) step();
  endtask

  int last_write_accepted = 0;
  int last_read_accepted = 0;
  int write_delay = -1;             // from offering an idle port a write to the edge that accepts it

  // offered right after a register clock edge unless `any_cycle` is set
  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp,
                            input logic [3:0] strobe = 4'hF, input bit any_cycle = 1'b0);
    int waited = 0;
    int offered;
    if (!any_cycle) reg_align();
    offered = now;
    s_axil_awaddr = addr;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    do begin
      step();
      waited++;
    end while (!write_taken && waited < 2 * AXIL_TIMEOUT);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    last_write_accepted = now - 1;
    // Only a write offered after both reset pipelines have cleared gives the idle delay.
    if (write_delay < 0 && !any_cycle && !core_rst && !reg_rst && offered >= core_rst_to + 2 && offered >= reg_rst_to + 3)
      write_delay = last_write_accepted - offered;
    if (!write_taken) begin
      fail($sformatf("write to 0x%03h never accepted", addr));
      resp = 2'bxx;
      return;
    end
    waited = 0;
    do begin
      step();
      waited++;
    end while (!write_answered && waited < 2 * AXIL_TIMEOUT);
    if (!write_answered) fail($sformatf("write to 0x%03h got no response", addr));
    resp = write_resp;
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                           input bit any_cycle = 1'b0);
    int waited = 0;
    if (!any_cycle) reg_align();
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    do begin
      step();
      waited++;
    end while (!read_taken && waited < 2 * AXIL_TIMEOUT);
    s_axil_arvalid = 1'b0;
    last_read_accepted = now - 1;
    if (!read_taken) begin
      fail($sformatf("read of 0x%03h never accepted", addr));
      data = 'x;
      resp = 2'bxx;
      return;
    end
    waited = 0;
    while (!read_answered && waited < 2 * AXIL_TIMEOUT) begin
      step();
      waited++;
    end
    if (!read_answered) fail($sformatf("read of 0x%03h got no response", addr));
    data = read_data;
    resp = read_resp;
  endtask

  task automatic write(logic [11:0] addr, logic [31:0] data);
    logic [1:0] resp;
    axil_write(addr, data, resp);
  endtask

  task automatic read(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axil_read(addr, data, resp);
  endtask

  task automatic read_all();
    logic [31:0] data;
    read(ADDR_CTRL, data);
    read(ADDR_SHIFT, data);
    read(ADDR_STATUS, data);
    read(ADDR_SEED, data);
    for (int k = 0; k < TAPS; k++) read(ADDR_COEF + 12'(4 * k), data);
    for (int w = 0; w < 16; w++) read(ADDR_TRAIN + 12'(4 * w), data);
  endtask

  task automatic wait_apply_clear();
    logic [31:0] data;
    int polls = 0;
    do begin
      read(ADDR_CTRL, data);
      polls++;
    end while (data[1] && polls < 100);
    if (data[1]) fail("APPLY never returned to 0");
  endtask

  task automatic write_set(int coef[TAPS], int shift);
    for (int k = 0; k < TAPS; k++)
      if (coef[k] != shadow_coef[k]) write(ADDR_COEF + 12'(4 * k), 32'(coef[k]));
    if (shift != shadow_shift) write(ADDR_SHIFT, 32'(shift));
  endtask

  task automatic apply_set_now();
    write(ADDR_CTRL, {30'b0, 1'b1, enable});
  endtask

  function automatic void random_coefs(ref int coef[TAPS], input int range);
    for (int k = 0; k < TAPS; k++) coef[k] = int'($urandom % (2 * range)) - range;
  endfunction

  task automatic random_tables();
    write(ADDR_SEED, {1'b0, 15'($urandom % 32767 + 1), 1'b0, 15'($urandom % 32767 + 1)});
    for (int w = 0; w < 16; w++) write(ADDR_TRAIN + 12'(4 * w), $urandom);
  endtask

  // program a random set and tables while the line is stopped, then enable
  task automatic configure(int range, int shift);
    int coef[TAPS];
    random_coefs(coef, range);
    write_set(coef, shift);
    random_tables();
    apply_set_now();
    wait_apply_clear();
  endtask

  task automatic hard_reset(int length);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    cycles(length);
    reg_align();
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    cycles(1);
  endtask

  // hold the reset for `length` core edges from the next one
  task automatic core_reset(int length);
    core_rst_n = 1'b0;
    cycles(length);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset(int length);
    reg_rst_n = 1'b0;
    cycles(length);
    reg_rst_n = 1'b1;
  endtask

  // each reset `length` cycles long, starting `core_at` and `reg_at` cycles from now (-1 for none)
  task automatic reset_pair(int core_at, int reg_at, int length = 16);
    int span = (core_at > reg_at ? core_at : reg_at) + length;
    for (int c = 0; c < span; c++) begin
      core_rst_n = !(core_at >= 0 && c >= core_at && c < core_at + length);
      reg_rst_n = !(reg_at >= 0 && c >= reg_at && c < reg_at + length);
      step();
    end
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  // requests that return once accepted, leaving the response to the caller's bready and rready
  task automatic offer_write(logic [11:0] addr, logic [31:0] data, input bit any_cycle = 1'b0);
    int waited = 0;
    if (!any_cycle) reg_align();
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do begin
      step();
      waited++;
    end while (!write_taken && waited < 2 * AXIL_TIMEOUT);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    last_write_accepted = now - 1;
    if (!write_taken) fail($sformatf("write to 0x%03h never accepted", addr));
  endtask

  task automatic offer_read(logic [11:0] addr);
    int waited = 0;
    reg_align();
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    do begin
      step();
      waited++;
    end while (!read_taken && waited < 2 * AXIL_TIMEOUT);
    s_axil_arvalid = 1'b0;
    last_read_accepted = now - 1;
    if (!read_taken) fail($sformatf("read of 0x%03h never accepted", addr));
  endtask

  // STATUS read accepted at edge `target`, a register clock edge
  task automatic status_at(int target, output logic [31:0] data);
    logic [1:0] resp;
    reach(target - 3);
    axil_read(ADDR_STATUS, data, resp, 1'b1);
    if (last_read_accepted != target)
      fail($sformatf("bench schedule: STATUS read accepted at edge %0d, not at edge %0d", last_read_accepted, target));
  endtask

  function automatic int next_train();
    return running ? train_edge + SUPERFRAME : -1;
  endfunction

  task automatic wait_running();
    int waited = 0;
    while (!running && waited < 3000) begin
      step();
      waited++;
    end
    if (!running) fail("the line did not start");
  endtask

  // until `offset` cycles after the next training edge
  task automatic after_train(int offset);
    int target;
    wait_running();
    target = next_train() + offset;
    if (offset < 0 && now > target) target += SUPERFRAME;
    reach(target);
  endtask

  // until `offset` cycles after the training edge that started the line
  task automatic after_start(int offset);
    wait_running();
    reach(train_edge + offset);
  endtask

  task automatic startup(int range = 200, int shift = 7);
    hard_reset(20);
    configure(range, shift);
    write(ADDR_CTRL, 32'd1);
    encoder_mode = ENCODER_ALWAYS;
    wait_running();
  endtask

  task automatic finish_run();
    if (verbose) note($sformatf("test %s ends", test_name));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // TESTS

  task automatic test_workload();
    int target;
    logic [1:0] resp;
    load_files();
    max_edges = 3000;
    hard_reset(20);
    if (files_present) begin
      note($sformatf("vector files found: %0d beats, %0d samples", file_beat_count, file_sample_count));
      for (int i = 0; i + 1 < file_config_words; i += 2) begin
        if (file_config[i] === 32'hFFFF_FFFF && file_config[i + 1] === 32'hFFFF_FFFF) break;
        axil_write(file_config[i][11:0], file_config[i + 1], resp);
      end
      wait_apply_clear();
      write(ADDR_CTRL, 32'd1);
      encoder_source = SOURCE_FILE;
      compare_file = 1'b1;
      target = file_sample_count;
    end else begin
      note("vector files not found, the run checks against the bench model alone");
      configure(300, 8);
      write(ADDR_CTRL, 32'd1);
      encoder_source = SOURCE_RANDOM;
      target = 700;
    end
    measure = 1'b1;
    encoder_mode = ENCODER_ALWAYS;
    while ((window_valid < target || latency < 0) && now < max_edges - 50) step();
    cycles(2);

    if (files_present) begin
      if (file_index < file_sample_count)
        fail($sformatf("only %0d of %0d reference sample words were compared", file_index, file_sample_count));
      if (model_file_mismatch > 0)
        fail($sformatf("the bench model differs from workload_samples.hex on %0d words", model_file_mismatch));
      note($sformatf("%0d valid cycles compared with workload_samples.hex, %0d differ", file_index, file_mismatch));
      if (file_beats_out) note("workload_beats.hex ran out, later beats are random");
    end
    if (latency < 0) fail("latency: no stall of the encoder was measured");
    else $display("FIGURE latency_cycles %0d", latency);
    if (window_cycles == 0) fail("samples per cycle: no valid cycle");
    else if (window_valid == window_cycles) $display("FIGURE samples_per_cycle 96");
    else $display("FIGURE samples_per_cycle %0.3f", 96.0 * window_valid / window_cycles);
  endtask

  // encoder idle cycles at the tolerance and one beyond it
  // Bank window k runs from edge t0 - 2 + 256 k to t0 + 254 + 256 k, both release edges.
  task automatic test_gaps();
    int t0;
    int held;
    logic [31:0] data;
    max_edges = 5500;
    startup();
    after_train(4);
    t0 = next_train() + SUPERFRAME;              // steady state, one stall per superframe

    // one gap in each of windows 0 to 2, at the first edge, inside and before the stall
    gap_edges.push_back(t0 - 2);
    gap_edges.push_back(t0 + 354);
    gap_edges.push_back(t0 + 764);

    // two in window 4
    // The last beat is taken at the edge that frees the other bank, so the bank is full just
    // in time for the training edge.
    gap_edges.push_back(t0 + 4 * SUPERFRAME - 2);
    gap_edges.push_back(t0 + 4 * SUPERFRAME + 126);

    // three in window 7
    gap_edges.push_back(t0 + 7 * SUPERFRAME + 10);
    gap_edges.push_back(t0 + 7 * SUPERFRAME + 110);
    gap_edges.push_back(t0 + 7 * SUPERFRAME + 210);

    // no underrun up to window 6
    reach(t0 + 4 * SUPERFRAME - 40);
    read(ADDR_STATUS, data);
    if (underruns != 0) fail("one gap per window: the model saw an underrun");
    reach(t0 + 7 * SUPERFRAME - 40);
    read(ADDR_STATUS, data);
    if (underruns != 0) fail($sformatf("two gaps in a window: the model counted %0d underruns, not 0", underruns));
    if (data[15:8] !== 8'd0) fail($sformatf("two gaps in a window: STATUS underruns %0d, not 0", data[15:8]));

    // one idle superframe at t0 + 8 * 256
    reach(t0 + 8 * SUPERFRAME + 60);
    read(ADDR_STATUS, data);
    if (underruns != 1) fail($sformatf("three gaps in a window: the model counted %0d underruns, not 1", underruns));
    if (data[15:8] !== 8'd1) fail($sformatf("three gaps in a window: STATUS underruns %0d, not 1", data[15:8]));
    held = beats_accepted;

    // nothing dropped
    reach(t0 + 11 * SUPERFRAME + 40);
    read(ADDR_STATUS, data);
    if (data[15:8] !== 8'd1) fail($sformatf("after the idle superframe: STATUS underruns %0d, not 1", data[15:8]));
    if (gaps_on_stall != 0) fail("bench schedule: a gap fell on a stall cycle");
    if (gaps_taken != 8) fail($sformatf("bench schedule: %0d gaps taken", gaps_taken));
    if (release_moves != 1) fail($sformatf("bench schedule: the writer moved %0d times at a release edge, not once", release_moves));
    if (beats_read + beat_order.size() != beats_accepted)
      fail($sformatf("%0d beats accepted, %0d framed and %0d buffered", beats_accepted, beats_read, beat_order.size()));
    if (beats_read < held)
      fail($sformatf("%0d beats accepted by the idle superframe, only %0d framed", held, beats_read));
  endtask

  // core reset alone in mid-traffic
  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0] resp;
    max_edges = 4500;
    startup();

    // an underrun first, so that STATUS has something to clear
    after_train(0);
    encoder_mode = ENCODER_OFF;
    cycles(120);
    encoder_mode = ENCODER_ALWAYS;
    after_train(60);
    if (underruns == 0) fail("bench schedule: no underrun before the core reset");
    read(ADDR_STATUS, data);

    // response held across the reset
    after_train(100);
    s_axil_rready = 1'b0;
    reg_align();
    s_axil_araddr = ADDR_COEF + 12'd12;
    s_axil_arvalid = 1'b1;
    while (!read_taken) step();
    s_axil_arvalid = 1'b0;
    core_rst_n = 1'b0;
    cycles(4);
    s_axil_awaddr = ADDR_TRAIN;
    s_axil_wdata = 32'h1234_5678;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    cycles(4);
    s_axil_rready = 1'b1;
    cycles(8);

    // read in the first cycle after
    core_rst_n = 1'b1;
    s_axil_araddr = ADDR_CTRL;
    s_axil_arvalid = 1'b1;
    fork
      begin
        while (!write_taken) step();
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
      begin
        while (!read_taken) step();
        s_axil_arvalid = 1'b0;
      end
    join
    cycles(8);
    read_all();

    // restart with the kept set
    wait_running();
    after_train(200);

    // reset on the stall cycle
    after_train(252);
    core_reset(16);
    axil_read(ADDR_STATUS, data, resp, 1'b1);
    read_all();
    wait_running();
    after_train(60);
  endtask

  // register reset alone in mid-traffic
  task automatic test_reg_reset();
    logic [31:0] data;
    logic [1:0] resp;
    int coef[TAPS];
    int target;
    max_edges = 9000;
    startup();

    // enabled again at once
    after_train(60);
    reg_reset(16);
    axil_write(ADDR_CTRL, 32'd1, resp, 4'hF, 1'b1);
    read_all();
    random_coefs(coef, 300);
    write_set(coef, 8);
    random_tables();
    apply_set_now();
    after_train(40);

    // left disabled until restart
    cycles(21);
    target = next_train();
    reg_reset(16);
    axil_read(ADDR_CTRL, data, resp, 1'b1);
    reach(target + 20);
    if (running) fail("the line still runs after a register reset");
    read_all();
    configure(300, 7);
    cycles(200);
    write(ADDR_CTRL, 32'd1);
    wait_running();
    after_train(30);

    // reset with an APPLY waiting
    random_coefs(coef, 300);
    write_set(coef, 9);
    apply_set_now();
    cycles(40);
    reg_reset(16);
    write(ADDR_CTRL, 32'd1);
    read_all();
    after_train(40);

    // reset during the APPLY transfer
    random_coefs(coef, 300);
    write_set(coef, 6);
    apply_set_now();
    for (int d = 1; d <= 9; d += 2) begin
      after_train(d);
      reg_reset(16);
      write(ADDR_CTRL, 32'd1);
      read(ADDR_CTRL, data);
      random_coefs(coef, 300);
      write_set(coef, 6 + d % 4);
      apply_set_now();
    end

    // reset during a coefficient bus write
    for (int d = 0; d <= 6; d += 2) begin
      after_train(30);
      write(ADDR_COEF + 12'(4 * (d + 3)), 32'(100 + d));
      cycles(d);
      reg_reset(16);
      write(ADDR_CTRL, 32'd1);
      write(ADDR_COEF + 12'(4 * 12), 32'd200);
      write(ADDR_SHIFT, 32'd3);
      apply_set_now();
      read(ADDR_COEF + 12'(4 * (d + 3)), data);
    end
    after_train(60);
  endtask

  // both resets at minimum length, from a random state and in mid-traffic
  task automatic test_resets();
    logic [31:0] data;
    logic [1:0] resp;
    max_edges = 4000;

    // from time zero
    encoder_mode = ENCODER_RANDOM;
    encoder_percent = 50;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    cycles(16);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    axil_read(ADDR_CTRL, data, resp, 1'b1);
    read_all();
    encoder_mode = ENCODER_ALWAYS;
    cycles(300);
    if (running) fail("the line started without ENABLE");
    configure(250, 7);
    write(ADDR_CTRL, 32'd1);
    wait_running();
    after_train(77);

    // in mid-traffic, other phase
    if (now % 2 == 0) cycles(1);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    cycles(16);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    axil_read(ADDR_STATUS, data, resp, 1'b1);
    read_all();
    configure(250, 8);
    write(ADDR_CTRL, 32'd1);
    wait_running();
    after_train(100);
  endtask

  // core resets landing on each cycle of a register-to-core transfer
  task automatic test_transfer();
    int coef[TAPS];
    logic [31:0] data;
    max_edges = 11000;
    startup(250, 7);

    // coefficient bus write
    for (int d = 0; d <= 5; d++) begin
      after_start(40);
      write(ADDR_COEF + 12'(4 * (d + 4)), 32'(-150 - 20 * d));
      cycles(d);
      core_reset(16);
      read(ADDR_COEF + 12'(4 * (d + 4)), data);
      apply_set_now();
      wait_apply_clear();
      wait_running();
    end

    // APPLY transfer
    for (int d = 0; d <= 8; d++) begin
      after_start(40);
      random_coefs(coef, 250);
      write_set(coef, 6 + d % 3);
      apply_set_now();
      after_train(0);
      cycles(d);
      core_reset(16);
      wait_apply_clear();
      wait_running();
    end
    after_train(30);
  endtask

  // coefficient swaps around the superframe boundary
  task automatic test_apply();
    int coef[TAPS];
    int base[TAPS];
    logic [31:0] data;
    max_edges = 6000;
    hard_reset(20);
    random_coefs(base, 250);
    write_set(base, 5);
    random_tables();
    apply_set_now();
    wait_apply_clear();
    write(ADDR_CTRL, 32'd1);
    encoder_mode = ENCODER_ALWAYS;
    wait_running();

    // shift alone
    after_train(30);
    write(ADDR_SHIFT, 32'd6);
    apply_set_now();
    read(ADDR_CTRL, data);
    after_train(20);
    wait_apply_clear();

    // doubled coefficients, one more shift
    // Both sets give the same samples, so any mixed cycle stands out.
    for (int k = 0; k < TAPS; k++) coef[k] = 2 * base[k];
    write_set(coef, 7);
    apply_set_now();
    after_train(20);
    wait_apply_clear();

    // second APPLY while pending
    random_coefs(coef, 300);
    write_set(coef, 8);
    apply_set_now();
    apply_set_now();
    after_train(APPLY_DONE + 4);
    read(ADDR_CTRL, data);

    // core reset before the swap
    random_coefs(coef, 300);
    write_set(coef, 7);
    apply_set_now();
    cycles(30);
    core_reset(16);
    wait_apply_clear();
    wait_running();
    after_train(30);

    // core reset after the swap
    random_coefs(coef, 300);
    write_set(coef, 6);
    apply_set_now();
    after_train(3);
    core_reset(16);
    wait_apply_clear();
    wait_running();

    // APPLY while the line is stopped
    after_train(50);
    write(ADDR_CTRL, 32'd0);
    after_train(10);
    random_coefs(coef, 300);
    write_set(coef, 8);
    apply_set_now();
    wait_apply_clear();
    write(ADDR_CTRL, 32'd1);
    wait_running();
    after_train(40);
  endtask

  // first and last valid cycles around enable, disable and underrun
  task automatic test_enable();
    logic [31:0] data;
    int waited;
    int target;
    max_edges = 5000;
    startup();

    // disable in mid-superframe
    after_train(100);
    write(ADDR_CTRL, 32'd0);
    after_train(30);
    if (running) fail("the line did not stop");
    read(ADDR_STATUS, data);
    cycles(50);
    write(ADDR_CTRL, 32'd1);
    wait_running();

    // cleared and set again
    after_train(50);
    write(ADDR_CTRL, 32'd0);
    cycles(30);
    write(ADDR_CTRL, 32'd1);
    after_train(10);
    if (!running) fail("the line stopped although ENABLE was set again");

    // underrun, then disable with a full bank
    encoder_mode = ENCODER_OFF;
    waited = 0;
    target = underruns;
    while (underruns == target && waited < 800) begin
      step();
      waited++;
    end
    if (!idle_frame) fail("bench schedule: no idle superframe");
    after_train(40);
    encoder_mode = ENCODER_ALWAYS;
    read(ADDR_STATUS, data);
    waited = 0;
    while (!(idle_frame && oldest_full() >= 0 && next_train() - now > 12) && waited < 1000) begin
      step();
      waited++;
    end
    if (!idle_frame) fail("bench schedule: no idle superframe with a full bank");
    target = next_train();
    write(ADDR_CTRL, 32'd0);
    reach(target + 40);
    if (running) fail("the line did not stop after the idle superframe");
    read(ADDR_STATUS, data);
    if (oldest_full() < 0) fail("bench schedule: no full bank while stopped");
    write(ADDR_CTRL, 32'd1);
    wait_running();

    // last valid cycles
    after_train(200);
    write(ADDR_CTRL, 32'd0);
    cycles(100);
  endtask

  // requests that meet on the register port
  task automatic test_axil();
    logic [31:0] data;
    logic [1:0] resp;
    int coef[TAPS];
    int target;
    logic [11:0] unmapped[7] = '{12'h010, 12'h03C, 12'h0A4, 12'h0FC, 12'h140, 12'h800, 12'hFFC};
    logic [11:0] meet[5] = '{ADDR_SHIFT, ADDR_COEF + 12'd28, ADDR_TRAIN + 12'h02C, ADDR_SEED, ADDR_CTRL};
    max_edges = 4500;
    hard_reset(20);
    configure(250, 7);
    write(ADDR_CTRL, 32'd1);
    encoder_mode = ENCODER_ALWAYS;

    // training edges on register clock edges
    // A TRAIN write can only meet a training edge that is also a register clock edge, so one
    // gap during the first fill moves the line start by a cycle when needed.
    while (beats_accepted == 0) step();
    if ((now - 1 + SUPERFRAME) % 2 != 0) gap_edges.push_back(now + 20);
    wait_running();
    if (train_edge % 2 != 0) fail("bench schedule: training edges off the register clock");

    // read and write to one address at the same edge
    foreach (meet[i]) begin
      logic [31:0] value = i == 4 ? 32'd1 : $urandom;
      reg_align();
      s_axil_awaddr = meet[i];
      s_axil_wdata = value;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      s_axil_araddr = meet[i];
      s_axil_arvalid = 1'b1;
      step();
      while (!write_taken && !read_taken) step();
      if (!(write_taken && read_taken)) fail($sformatf("read and write to 0x%03h were not accepted together", meet[i]));
      fork
        begin
          while (!write_taken) step();
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
        end
        begin
          while (!read_taken) step();
          s_axil_arvalid = 1'b0;
        end
      join
      cycles(8);
      read(meet[i], data);
    end

    // writes refused while APPLY reads 1
    after_train(30);
    random_coefs(coef, 250);
    write_set(coef, 6);
    apply_set_now();
    axil_write(ADDR_SHIFT, 32'd9, resp);
    axil_write(ADDR_COEF + 12'd40, 32'h155, resp);
    apply_set_now();
    read(ADDR_SHIFT, data);
    read(ADDR_COEF + 12'd40, data);
    after_train(4);
    axil_write(ADDR_COEF, 32'h3, resp);
    after_train(APPLY_DONE + 4);
    read(ADDR_CTRL, data);

    // TRAIN at and before the training edge
    target = next_train();
    reach(target - write_delay);
    axil_write(ADDR_TRAIN + 12'h004, 32'hA5C3_96F0, resp);
    if (last_write_accepted != target) fail($sformatf("bench schedule: TRAIN write accepted at cycle %0d, not at the training edge", last_write_accepted - 1));
    target = next_train();
    reach(target - 2 - write_delay);
    axil_write(ADDR_TRAIN + 12'h024, 32'h0F1E_2D3C, resp);
    if (last_write_accepted != target - 2) fail("bench schedule: TRAIN write not accepted just before the training edge");
    after_train(100);
    write(ADDR_SEED, 32'h1234_0000);
    after_train(20);

    // unmapped, reserved and strobes
    foreach (unmapped[i]) begin
      axil_read(unmapped[i], data, resp);
      axil_write(unmapped[i], 32'hFFFF_FFFF, resp);
    end
    axil_write(ADDR_SEED, 32'hFFFF_FFFF, resp);
    axil_write(ADDR_SHIFT, 32'hFFFF_FFF3, resp);
    axil_write(ADDR_COEF + 12'd4, 32'hABCD_E1F5, resp);
    axil_write(ADDR_TRAIN + 12'h03C, 32'hDEAD_BEEF, resp, 4'h0);
    axil_write(ADDR_CTRL, 32'hFFFF_FFFD, resp);
    read_all();

    // one outstanding write
    s_axil_bready = 1'b0;
    reg_align();
    s_axil_awaddr = ADDR_TRAIN;
    s_axil_wdata = 32'h0101_0101;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    while (!write_taken) step();
    s_axil_wdata = 32'h0202_0202;
    cycles(12);
    if (write_queue.size() != 1) fail("a second write was accepted while s_axil_bvalid was high");
    s_axil_bready = 1'b1;
    while (!write_taken) step();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    cycles(12);
    read(ADDR_TRAIN, data);
    after_train(20);
  endtask

  // rounding ties and saturation at every shift
  task automatic test_rounding();
    int coef[TAPS];
    max_edges = 7500;
    hard_reset(20);
    for (int w = 0; w < 16; w++) write(ADDR_TRAIN + 12'(4 * w), $urandom);
    write(ADDR_SEED, 32'h0);
    write(ADDR_CTRL, 32'd1);
    encoder_source = SOURCE_LEVELS;
    encoder_mode = ENCODER_ALWAYS;
    count_rounding = 1'b1;
    wait_running();
    for (int shift = 0; shift < 16; shift++) begin
      // the 9-tap branch makes the ties, the 8-tap branch of 511 the saturation
      for (int k = 0; k < TAPS; k++) begin
        int branch = k % 3;
        if (branch == 0) begin
          if (shift == 0) coef[k] = 1;
          else if (shift <= 9) coef[k] = 1 << (shift - 1);
          else if (shift == 10) coef[k] = -512;
          else coef[k] = k == TAPS - 1 ? 0 : -512;
        end else if (branch == 2) coef[k] = shift <= 6 ? 511 : int'($urandom % 200) - 100;
        else coef[k] = int'($urandom % 100) - 50;
      end
      after_train(20);
      wait_apply_clear();
      write_set(coef, shift);
      apply_set_now();
    end
    after_train(20);
    after_train(20);
    for (int shift = 0; shift < 16; shift++) begin
      $display("rounding shift %2d: ties to even %0d down %0d up, saturation %0d high %0d low",
               shift, tie_down[shift], tie_up[shift], sat_high[shift], sat_low[shift]);
      if (shift >= 1 && shift <= 14 && (tie_down[shift] == 0 || tie_up[shift] == 0))
        fail($sformatf("rounding coverage: shift %0d lacks a tie", shift));
      if (shift <= 6 && (sat_high[shift] == 0 || sat_low[shift] == 0))
        fail($sformatf("rounding coverage: shift %0d lacks a saturation", shift));
    end
  endtask

  // power-up with the resets apart, then the first start, an idle superframe and the stop
  task automatic test_power_up();
    logic [31:0] data;
    int target;
    max_edges = 3500;

    // Core reset from time zero, register reset from 24 cycles after it starts. The
    // register file powers up at random, so its port and tready are judged only once
    // the register reset has acted.
    reg_rst_n = 1'b1;
    axil_judge_from = NEVER;
    valid_skip_to = NEVER;
    follow_to = NEVER;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    cycles(16);
    core_rst_n = 1'b1;
    reach(24);
    reg_rst_n = 1'b0;
    step();
    if (!reg_rst || reg_rst_from != 24) fail("bench schedule: the register reset was not sampled at edge 24");
    axil_judge_from = reg_rst_from + 2;
    valid_skip_to = reg_rst_from + 3;
    follow_to = reg_rst_from + 3;
    cycles(15);
    if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
      fail($sformatf("s_axil_bvalid %b and s_axil_rvalid %b at the end of the register reset, not 0",
                     s_axil_bvalid, s_axil_rvalid));
    reg_rst_n = 1'b1;

    // A write offered at the release, with bready low until it is taken. The
    // configuration pipeline clears two core edges after the port register, so the
    // port is ready after the second register edge and accepts at the third.
    target = now + 6;
    offer_write(ADDR_TRAIN + 12'h004, 32'h5A5A_0F0F, 1'b1);
    if (last_write_accepted != target)
      fail($sformatf("write offered at the register reset's release accepted at edge %0d, not %0d",
                     last_write_accepted, target));
    cycles(10);
    s_axil_bready = 1'b1;
    cycles(4);
    offer_read(ADDR_TRAIN + 12'h004);
    cycles(10);
    s_axil_rready = 1'b1;
    cycles(4);
    if (write_queue.size() != 0 || read_queue.size() != 0) fail("a response after power-up was never given");

    // first start, on a register clock edge
    // The first beat's bank is full after 255 beats and one write edge, and the start is
    // the edge after that. One gap moves it to an even edge when needed.
    configure(250, 7);
    write(ADDR_CTRL, 32'd1);
    encoder_mode = ENCODER_ALWAYS;
    while (beats_accepted == 0) step();
    target = now - 1 + BANK_BEATS + 1;
    if (target % 2 != 0) begin
      gap_edges.push_back(now + 20);
      target++;
    end
    status_at(target, data);
    if (!running || train_edge != target) fail($sformatf("bench schedule: the line did not start at edge %0d", target));
    if (data[0] !== 1'b0)
      fail($sformatf("STATUS read at the edge that starts the line: RUNNING %b, not the 0 held before it", data[0]));
    read(ADDR_STATUS, data);

    // idle superframe
    after_train(0);
    encoder_mode = ENCODER_OFF;
    cycles(1);
    target = next_train();
    status_at(target, data);
    if (!idle_frame || train_edge != target) fail("bench schedule: no idle superframe");
    read(ADDR_STATUS, data);
    encoder_mode = ENCODER_ALWAYS;

    // stop
    after_train(20);
    write(ADDR_CTRL, 32'd0);
    target = next_train();
    status_at(target, data);
    if (running) fail("the line did not stop");
    if (data[0] !== 1'b1)
      fail($sformatf("STATUS read at the edge that stops the line: RUNNING %b, not the 1 held before it", data[0]));
    read(ADDR_STATUS, data);
  endtask

  // resets against s_axis_tready, the request port and pending responses
  task automatic test_reset_timing();
    logic [1:0] resp;
    int target;
    int core_at[6] = '{-1, 0, 0, 6, 0, 0};
    int reg_at[6] = '{0, 0, 6, 0, 24, -1};
    max_edges = 9000;
    startup();

    // Core reset in mid-traffic, released on either phase of the register clock, with a
    // write offered at the release. The port is ready after the first register edge from
    // the third core edge after the release is sampled, and accepts at the next.
    for (int phase = 0; phase < 2; phase++) begin
      after_train(40);
      if (now % 2 != phase) cycles(1);
      core_reset(16);
      target = now + 3 + (now + 3) % 2 + 2;
      axil_write(ADDR_TRAIN + 12'h008, $urandom, resp, 4'hF, 1'b1);
      if (last_write_accepted != target)
        fail($sformatf("write offered at the core reset's release accepted at edge %0d, not %0d",
                       last_write_accepted, target));
      wait_running();
    end

    // short releases between two core resets
    for (int gap = 1; gap <= 3; gap++) begin
      after_train(60);
      core_reset(16);
      cycles(gap);
      core_reset(16);
      wait_running();
    end

    // pending responses against each order of the resets
    // Orders: register alone, together, core first by 6, register first by 6, core
    // first by 24 (apart), core alone.
    for (int order = 0; order < 6; order++) begin
      after_train(30);
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
      offer_write(ADDR_TRAIN + 12'(4 * order), $urandom);
      offer_read(ADDR_SEED);
      cycles(4);
      if (s_axil_bvalid !== 1'b1 || s_axil_rvalid !== 1'b1) fail("bench schedule: no response pending before the resets");
      reset_pair(core_at[order], reg_at[order]);
      cycles(6);
      s_axil_bready = 1'b1;
      s_axil_rready = 1'b1;
      cycles(4);
      if (write_queue.size() != 0 || read_queue.size() != 0)
        fail($sformatf("resets in order %0d: %0d write and %0d read responses left", order, write_queue.size(), read_queue.size()));
      if (reg_at[order] >= 0) write(ADDR_CTRL, 32'd1);
      wait_running();
    end
    after_train(40);
  endtask

  // MAIN

  initial begin
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    build_taps();
    for (int s = 0; s < MAX_SETS; s++) begin
      set_s[s] = 0;
      for (int k = 0; k < TAPS; k++) set_h[s][k] = 0;
    end
    for (int i = 0; i < RING; i++) frame_zero(i);
    for (int i = 0; i < 64; i++) status_hist[i] = '0;
    for (int i = 0; i < 16; i++) begin
      tie_down[i] = 0;
      tie_up[i] = 0;
      sat_high[i] = 0;
      sat_low[i] = 0;
    end
    source_quadrant[0] = 0;
    source_quadrant[1] = 0;
    prbs[0] = '1;
    prbs[1] = '1;
    reset_registers();
    reset_core();

    case (test_name)
      "workload":     test_workload();
      "gaps":         test_gaps();
      "core_reset":   test_core_reset();
      "reg_reset":    test_reg_reset();
      "resets":       test_resets();
      "transfer":     test_transfer();
      "apply":        test_apply();
      "enable":       test_enable();
      "axil":         test_axil();
      "rounding":     test_rounding();
      "power_up":     test_power_up();
      "reset_timing": test_reset_timing();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(20);
    finish_run();
  end

endmodule
