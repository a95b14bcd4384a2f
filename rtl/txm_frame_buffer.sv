// Frame buffer: input register, two banks of SRAM, writer, reader and line control.
module txm_frame_buffer
  import txm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        enable,

  input  logic [8*DATA_SYMBOLS-1:0]   s_axis_tdata,
  input  logic                        s_axis_tvalid,
  output logic                        s_axis_tready,

  output logic [4*DATA_SYMBOLS-1:0]   word_x,
  output logic [4*DATA_SYMBOLS-1:0]   word_y,
  output logic                        frame_run,    // next framed cycle belongs to a running line
  output logic                        frame_train,  // next framed cycle is a training cycle
  output logic                        frame_data,   // current superframe carries buffered beats

  output logic                        running,
  output logic [7:0]                  underruns
);

  localparam int WORD_BITS = 4 * DATA_SYMBOLS;
  localparam logic [7:0] FULL_FILL = 8'(BANK_BEATS);
  localparam logic [7:0] LAST_BEAT = 8'(BANK_BEATS - 1);
  localparam logic [7:0] LAST_CYCLE = 8'(SUPERFRAME - 1);

  // INPUT REGISTER
  logic [2*WORD_BITS-1:0] beat;
  logic                   beat_valid;
  logic                   beat_bank;
  logic [7:0]             beat_address;
  logic                   accept;
  logic                   write_bank;
  logic [7:0]             fill;         // beats taken into the writer's bank

  assign accept = s_axis_tvalid & s_axis_tready;

  // A beat taken while the writer waits arrives at the edge that reads the
  // last word of the other bank, and goes to that bank at address 0.
  logic early;

  always_ff @(posedge clk) begin
    beat <= s_axis_tdata;
    beat_bank <= early ? !write_bank : write_bank;
    beat_address <= early ? 8'd0 : fill;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= accept;
  end

  // WRITER
  logic [1:0] full;
  logic       read_last;
  logic       read_bank;
  logic       other_free;
  logic       release_next; // the next edge but one frees the other bank
  logic       waiting;
  logic       fill_done;
  logic       move;

  assign waiting = (fill == FULL_FILL);
  assign other_free = !full[!write_bank] | (read_last & (read_bank != write_bank));
  assign fill_done = waiting | ((fill == LAST_BEAT) & accept);
  assign move = fill_done & other_free;
  assign early = waiting & accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      fill <= '0;
      s_axis_tready <= 1'b0;
    end else begin
      if (move) begin
        write_bank <= !write_bank;
        fill <= early ? 8'd1 : 8'd0;
      end else if (accept) begin
        fill <= fill + 8'd1;
      end
      // Ready rises one cycle ahead of the release, so that a bank gets 257
      // accepting edges for its 255 beats.
      s_axis_tready <= enable & !(fill_done & !other_free & !release_next);
    end
  end

  // LINE CONTROL
  // The end of a superframe and the reads of words 1 to 254 are flagged one edge
  // ahead, to keep the training decision short on its way to the SRAM pins.
  logic       has_data;
  logic [7:0] count;        // number of the cycle to be framed next
  logic       cycle_end;    // count is 0, the next edge may be a training edge
  logic       reading;      // the next edge reads word count
  logic       any_full;
  logic       train;
  logic       take;
  logic       take_bank;
  logic       read;
  logic       read_bank_next;
  logic [7:0] read_address;
  logic       underrun;     // an idle superframe started at the last edge

  assign any_full = |full;
  assign train = enable & (running ? cycle_end : any_full);
  assign take = train & any_full;
  assign take_bank = full[!write_bank] ? !write_bank : write_bank;

  assign read_last = reading & (count == LAST_BEAT);
  assign release_next = reading & (count == LAST_BEAT - 8'd1) & (read_bank != write_bank);
  assign read = take | reading;
  assign read_bank_next = take ? take_bank : read_bank;
  assign read_address = train ? 8'd0 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      has_data <= 1'b0;
      reading <= 1'b0;
      read_bank <= 1'b0;
      underrun <= 1'b0;
      underruns <= '0;
    end else begin
      running <= frame_run;
      if (train) begin
        has_data <= any_full;
      end
      reading <= take | (reading & (count != LAST_BEAT));
      read_bank <= read_bank_next;
      underrun <= train & !any_full;
      if (underrun) begin
        underruns <= underruns + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    count <= train ? 8'd1 : count + 8'd1;
    cycle_end <= !train & (count == LAST_CYCLE);
  end

  // Full is set by the write of the last beat and cleared by the read of the last word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (beat_valid & (beat_bank == 1'(bank)) & (beat_address == LAST_BEAT))
          full[bank] <= 1'b1;
        else if (read_last & (read_bank == 1'(bank)))
          full[bank] <= 1'b0;
      end
    end
  end

  assign frame_run = train | (running & !cycle_end);
  assign frame_train = train;
  assign frame_data = has_data;

  // BANKS
  logic [1:0]             bank_write;
  logic [1:0]             bank_read;
  logic [1:0][7:0]        bank_address;
  logic [1:0][WORD_BITS-1:0] bank_x;
  logic [1:0][WORD_BITS-1:0] bank_y;

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank_control
    assign bank_write[bank] = beat_valid & (beat_bank == 1'(bank));
    assign bank_read[bank] = read & (read_bank_next == 1'(bank));
    assign bank_address[bank] = bank_write[bank] ? beat_address : read_address;
  end

  txm_sram u_sram_a_x (
    .clk        (clk),
    .read       (bank_read[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (beat[WORD_BITS-1:0]),
    .read_data  (bank_x[0])
  );

  txm_sram u_sram_a_y (
    .clk        (clk),
    .read       (bank_read[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (beat[2*WORD_BITS-1:WORD_BITS]),
    .read_data  (bank_y[0])
  );

  txm_sram u_sram_b_x (
    .clk        (clk),
    .read       (bank_read[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (beat[WORD_BITS-1:0]),
    .read_data  (bank_x[1])
  );

  txm_sram u_sram_b_y (
    .clk        (clk),
    .read       (bank_read[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (beat[2*WORD_BITS-1:WORD_BITS]),
    .read_data  (bank_y[1])
  );

  assign word_x = bank_x[read_bank];
  assign word_y = bank_y[read_bank];

endmodule
