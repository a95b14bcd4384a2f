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
  output logic                        sym_swap,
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
  logic data_fixed;
  logic data_zero_q;

  always_ff @(posedge clk) begin
    sym_data <= slot_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_fixed <= 1'b0;
      data_zero_q <= 1'b1;
      sym_valid <= 1'b0;
    end else begin
      data_fixed <= frame_train;
      data_zero_q <= data_zero;
      sym_valid <= frame_run;
    end
  end

  // Pilot slots are fixed whenever the line runs, and zero wins while it is stopped.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_flags
    if (slot == 0 || slot == HALF) begin : gen_pilot
      assign sym_fixed[slot] = 1'b1;
      assign sym_zero[slot] = !sym_valid;
    end else begin : gen_data
      assign sym_fixed[slot] = data_fixed;
      assign sym_zero[slot] = data_zero_q;
    end
  end

  // SWAP ISSUE
  // The swap goes out with a training cycle, or with any cycle while the line is
  // stopped. These flags are configuration state, so a core reset never drops a swap.
  logic issued;
  logic issue;

  assign issue = apply_pending & !issued & (frame_train | !frame_run);

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      issued <= 1'b0;
      sym_swap <= 1'b0;
    end else begin
      issued <= apply_pending & (issued | issue);
      sym_swap <= issue;
    end
  end

endmodule
