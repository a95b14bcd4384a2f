// Framer of one polarization: slot assembly, pilots, training cycle and swap issue.
module txm_framer
  import txm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        cfg_rst_n,

  input  logic                        frame_run,
  input  logic                        frame_train,
  input  logic                        frame_data,
  input  logic [4*DATA_SYMBOLS-1:0]   word,
  input  logic [4*SLOTS-1:0]          training,
  input  logic [14:0]                 seed,
  input  logic                        apply_pending,

  output logic [4*SLOTS-1:0]          sym_data,
  output logic [SLOTS-1:0]            sym_fixed,
  output logic [SLOTS-1:0]            sym_zero,
  output logic [TILES-1:0]            sym_swap,       // one copy per tile
  output logic                        sym_valid
);

  localparam int HALF = SLOTS / 2;   // slot of the second pilot

  // PILOTS
  logic [3:0] pilot_bits;

  txm_prbs u_prbs (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (frame_train),
    .seed  (seed),
    .bits  (pilot_bits)
  );

  // SLOT ASSEMBLY
  logic [4*SLOTS-1:0] slot_data;
  logic               data_zero;

  assign data_zero = !frame_run | (!frame_train & !frame_data);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    if (slot == 0) begin : gen_pilot_first
      assign slot_data[3:0] = frame_train ? training[3:0] : {pilot_bits[0], pilot_bits[1], 2'b11};
    end else if (slot == HALF) begin : gen_pilot_second
      assign slot_data[4*slot+:4] = frame_train ? training[4*slot+:4] : {pilot_bits[2], pilot_bits[3], 2'b11};
    end else begin : gen_data
      localparam int SYMBOL = slot < HALF ? slot - 1 : slot - 2;
      assign slot_data[4*slot+:4] = frame_train ? training[4*slot+:4] : word[4*SYMBOL+:4];
    end
  end

  // FRAMER REGISTER
  always_ff @(posedge clk) begin
    sym_data <= slot_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sym_valid <= 1'b0;
    else
      sym_valid <= frame_run;
  end

  // FLAG REGISTERS
  // Every tile takes its flags from registers of its own, kept through synthesis,
  // because a merged flop would drive the tiles of both columns.
  logic issue;

  for (genvar tile = 0; tile < TILES; tile++) begin : gen_tile
    (* keep *) logic fixed;   // data lanes
    (* keep *) logic zero;    // data lanes
    (* keep *) logic swap;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fixed <= 1'b0;
        zero <= 1'b1;
      end else begin
        fixed <= frame_train;
        zero <= data_zero;
      end
    end

    always_ff @(posedge clk) begin
      if (!cfg_rst_n)
        swap <= 1'b0;
      else
        swap <= issue;
    end

    assign sym_swap[tile] = swap;

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
      localparam int SLOT = LANES * tile + lane;

      if (SLOT != 0 && SLOT != HALF) begin : gen_data
        assign sym_fixed[SLOT] = fixed;
        assign sym_zero[SLOT] = zero;
      end
    end
  end

  // Pilot slots are fixed whenever the line runs, and zero wins while it is stopped.
  (* keep *) logic pilot_zero_first;
  (* keep *) logic pilot_zero_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pilot_zero_first <= 1'b1;
      pilot_zero_second <= 1'b1;
    end else begin
      pilot_zero_first <= !frame_run;
      pilot_zero_second <= !frame_run;
    end
  end

  assign sym_fixed[0] = 1'b1;
  assign sym_fixed[HALF] = 1'b1;
  assign sym_zero[0] = pilot_zero_first;
  assign sym_zero[HALF] = pilot_zero_second;

  // SWAP ISSUE
  // The swap goes out with a training cycle, or with any cycle while the line is
  // stopped. These flags are configuration state, so a core reset never drops a swap.
  logic issued;

  assign issue = apply_pending & !issued & (frame_train | !frame_run);

  always_ff @(posedge clk) begin
    if (!cfg_rst_n)
      issued <= 1'b0;
    else
      issued <= apply_pending & (issued | issue);
  end

endmodule
