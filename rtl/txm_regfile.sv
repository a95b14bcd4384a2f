// Register file and its AXI4-Lite slave, on the register clock.
module txm_regfile
  import txm_pkg::*;
(
  input  logic                        reg_clk,
  input  logic                        rst_n,
  input  logic                        reset_busy,
  input  logic                        scan_en,

  input  logic [11:0]                 s_axil_awaddr,
  input  logic                        s_axil_awvalid,
  output logic                        s_axil_awready,
  input  logic [31:0]                 s_axil_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                  s_axil_wstrb,       // whole words only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        s_axil_wvalid,
  output logic                        s_axil_wready,
  output logic [1:0]                  s_axil_bresp,
  output logic                        s_axil_bvalid,
  input  logic                        s_axil_bready,
  input  logic [11:0]                 s_axil_araddr,
  input  logic                        s_axil_arvalid,
  output logic                        s_axil_arready,
  output logic [31:0]                 s_axil_rdata,
  output logic [1:0]                  s_axil_rresp,
  output logic                        s_axil_rvalid,
  input  logic                        s_axil_rready,

  output logic                        enable,
  output logic                        apply_pending,
  input  logic                        apply_done,
  output logic [14:0]                 seed_x,
  output logic [14:0]                 seed_y,
  output logic [4*SLOTS-1:0]          training_x,
  output logic [4*SLOTS-1:0]          training_y,
  output logic                        coef_write,
  output logic [COEF_ADDR_BITS-1:0]   coef_write_address,
  output logic [COEF_BITS-1:0]        coef_write_data,

  input  logic                        running,
  input  logic [7:0]                  underruns
);

  // MAP
  localparam logic [9:0] CTRL_WORD = 10'h000;
  localparam logic [9:0] SHIFT_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] SEED_WORD = 10'h003;
  localparam logic [9:0] COEF_WORD = 10'h010;
  localparam logic [9:0] TRAIN_WORD = 10'h040;
  localparam int TRAIN_WORDS = 2 * 4 * SLOTS / 32;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [14:0] SEED_RESET = 15'h7FFF;

  // HANDSHAKE
  // The ready pulse rises one edge after it sees both valids, and the transfer is
  // taken at the following edge.
  logic write_ready;
  logic read_ready;
  logic write_start;
  logic read_start;

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign s_axil_arready = read_ready;
  assign write_start = s_axil_awvalid & s_axil_wvalid & !write_ready & !s_axil_bvalid & !reset_busy;
  assign read_start = s_axil_arvalid & !read_ready & !s_axil_rvalid & !reset_busy;

  always_ff @(posedge reg_clk) begin
    write_ready <= write_start;
    read_ready <= read_start;
  end

  // REQUEST REGISTERS
  // The address and data are taken at the edge that raises the ready. The master
  // holds them until the accepting edge, so the decode below sees exactly the
  // values at that edge without a path from the ports.
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [11:0] read_address;

  always_ff @(posedge reg_clk) begin
    if (write_start) begin
      write_address <= s_axil_awaddr;
      write_data <= s_axil_wdata;
    end
    if (read_start)
      read_address <= s_axil_araddr;
  end

  // WRITE DECODE
  logic [9:0] write_word;
  logic [4:0] write_tap;
  logic       write_aligned;
  logic       write_ctrl;
  logic       write_shift;
  logic       write_status;
  logic       write_seed;
  logic       write_coef;
  logic       write_train;
  logic       write_locked;
  logic       write_known;
  logic       write_ok;

  assign write_word = write_address[11:2];
  assign write_tap = 5'(write_word - COEF_WORD);
  assign write_aligned = write_address[1:0] == 2'b00;
  assign write_ctrl = write_aligned & (write_word == CTRL_WORD);
  assign write_shift = write_aligned & (write_word == SHIFT_WORD);
  assign write_status = write_aligned & (write_word == STATUS_WORD);
  assign write_seed = write_aligned & (write_word == SEED_WORD);
  assign write_coef = write_aligned & (write_word >= COEF_WORD) & (write_word < COEF_WORD + 10'(TAPS));
  assign write_train = write_aligned & (write_word >= TRAIN_WORD) & (write_word < TRAIN_WORD + 10'(TRAIN_WORDS));
  assign write_locked = apply_pending & (write_shift | write_coef);
  assign write_known = write_ctrl | write_shift | write_status | write_seed | write_coef | write_train;
  assign write_ok = write_ready & write_known & !write_locked;

  // CONTROL AND SEEDS
  logic [SHIFT_BITS-1:0] shift;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      apply_pending <= 1'b0;
      shift <= '0;
      seed_x <= SEED_RESET;
      seed_y <= SEED_RESET;
    end else begin
      if (write_ok & write_ctrl)
        enable <= write_data[0];
      if (apply_pending)
        apply_pending <= !apply_done;
      else
        apply_pending <= write_ok & write_ctrl & write_data[1];
      if (write_ok & write_shift)
        shift <= write_data[SHIFT_BITS-1:0];
      if (write_ok & write_seed) begin
        seed_x <= write_data[14:0];
        seed_y <= write_data[30:16];
      end
    end
  end

  // COEFFICIENT BANK
  // Each word has its own clock gate, opened by its write or by the reset.
  logic [TAPS-1:0][COEF_BITS-1:0] coef;

  for (genvar tap = 0; tap < TAPS; tap++) begin : gen_coef
    logic                 gated_clk;
    logic [COEF_BITS-1:0] value;

    txm_clock_gate u_gate (
      .clk         (reg_clk),
      .enable      (!rst_n | (write_ok & write_coef & (write_tap == 5'(tap)))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= rst_n ? write_data[COEF_BITS-1:0] : '0;
    end

    assign coef[tap] = value;
  end

  // TRAINING TABLES
  logic [TRAIN_WORDS-1:0][31:0] training;

  for (genvar word = 0; word < TRAIN_WORDS; word++) begin : gen_train
    logic        gated_clk;
    logic [31:0] value;

    txm_clock_gate u_gate (
      .clk         (reg_clk),
      .enable      (!rst_n | (write_ok & write_train & (write_word[3:0] == 4'(word)))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= rst_n ? write_data : '0;
    end

    assign training[word] = value;
  end

  assign training_x = training[TRAIN_WORDS/2-1:0];
  assign training_y = training[TRAIN_WORDS-1:TRAIN_WORDS/2];

  // BROADCAST REQUEST
  // The tiles take the shift from coef_data[3:0], so the data needs no select.
  always_ff @(posedge reg_clk) begin
    if (!rst_n)
      coef_write <= 1'b0;
    else
      coef_write <= write_ok & (write_shift | write_coef);
  end

  always_ff @(posedge reg_clk) begin
    coef_write_address <= write_shift ? COEF_ADDR_BITS'(SHIFT_ADDR) : COEF_ADDR_BITS'(write_tap);
    coef_write_data <= write_data[COEF_BITS-1:0];
  end

  // WRITE RESPONSE
  // The register reset clears a pending response, as AXI asks of a slave in
  // reset. A core reset alone keeps it, so that it is still given.
  always_ff @(posedge reg_clk) begin
    if (!rst_n)
      s_axil_bvalid <= 1'b0;
    else if (write_ready)
      s_axil_bvalid <= 1'b1;
    else if (s_axil_bready)
      s_axil_bvalid <= 1'b0;
  end

  always_ff @(posedge reg_clk) begin
    if (write_ready)
      s_axil_bresp <= (write_known & !write_locked) ? OKAY : SLVERR;
  end

  // READ
  logic [9:0]  read_word;
  logic [4:0]  read_tap;
  logic        read_aligned;
  logic [31:0] read_value;
  logic        read_known;
  logic [COEF_BITS-1:0] read_coef;

  assign read_word = read_address[11:2];
  assign read_tap = 5'(read_word - COEF_WORD);
  assign read_aligned = read_address[1:0] == 2'b00;
  assign read_coef = coef[read_tap];

  always_comb begin
    read_value = '0;
    read_known = read_aligned;
    if (read_word == CTRL_WORD)
      read_value = {30'b0, apply_pending, enable};
    else if (read_word == SHIFT_WORD)
      read_value = {{(32-SHIFT_BITS){1'b0}}, shift};
    else if (read_word == STATUS_WORD)
      read_value = {16'b0, underruns, 7'b0, running};
    else if (read_word == SEED_WORD)
      read_value = {1'b0, seed_y, 1'b0, seed_x};
    else if ((read_word >= COEF_WORD) & (read_word < COEF_WORD + 10'(TAPS)))
      read_value = {{(32-COEF_BITS){read_coef[COEF_BITS-1]}}, read_coef};
    else if ((read_word >= TRAIN_WORD) & (read_word < TRAIN_WORD + 10'(TRAIN_WORDS)))
      read_value = training[read_word[3:0]];
    else
      read_known = 1'b0;
    if (!read_known)
      read_value = '0;
  end

  always_ff @(posedge reg_clk) begin
    if (!rst_n)
      s_axil_rvalid <= 1'b0;
    else if (read_ready)
      s_axil_rvalid <= 1'b1;
    else if (s_axil_rready)
      s_axil_rvalid <= 1'b0;
  end

  always_ff @(posedge reg_clk) begin
    if (read_ready) begin
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_known ? OKAY : SLVERR;
    end
  end

endmodule
