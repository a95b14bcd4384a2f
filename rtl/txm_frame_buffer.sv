// Frame buffer: input register, two banks of SRAM, writer, reader and line control.
module txm_frame_buffer
  import txm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        core_rst_n,   // the core reset port, ahead of rst_n's pipeline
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
  (* keep *) logic        beat_valid;
  (* keep *) logic        beat_bank;
  (* keep *) logic [7:0]  beat_address;
  logic                   beat_bank_next;
  logic [7:0]             beat_address_next;
  logic                   accept;
  (* keep *) logic        write_bank;
  logic [7:0]             fill;         // beats taken into the writer's bank

  assign accept = s_axis_tvalid & s_axis_tready;

  // A beat taken while the writer waits arrives at the edge that reads the
  // last word of the other bank, and goes to that bank at address 0.
  logic early;

  assign beat_bank_next = early ? !write_bank : write_bank;
  assign beat_address_next = early ? 8'd0 : fill;

  always_ff @(posedge clk) begin
    beat <= s_axis_tdata;
    beat_bank <= beat_bank_next;
    beat_address <= beat_address_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= accept;
  end

  // WRITER
  (* keep *) logic [1:0] full;
  (* keep *) logic       read_bank;
  logic                  read_last;
  logic                  other_free;
  logic                  release_next; // the next edge but one frees the other bank
  logic                  waiting;
  logic                  fill_done;
  logic                  move;
  logic                  write_bank_next;

  assign waiting = (fill == FULL_FILL);
  assign other_free = !full[!write_bank] | (read_last & (read_bank != write_bank));
  assign fill_done = waiting | ((fill == LAST_BEAT) & accept);
  assign move = fill_done & other_free;
  assign early = waiting & accept;
  assign write_bank_next = move ? !write_bank : write_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      fill <= '0;
      s_axis_tready <= 1'b0;
    end else begin
      write_bank <= write_bank_next;
      if (move)
        fill <= early ? 8'd1 : 8'd0;
      else if (accept)
        fill <= fill + 8'd1;
      // Ready rises one cycle ahead of the release, so that a bank gets 257
      // accepting edges for its 255 beats. The port's core reset closes it
      // right after the edge that samples the reset, while rst_n is still in
      // its pipeline, so that no beat is taken that the reset would lose.
      s_axis_tready <= core_rst_n & enable & !(fill_done & !other_free & !release_next);
    end
  end

  // LINE CONTROL
  // The end of a superframe and the reads of words 1 to 254 are flagged one edge
  // ahead, to keep the training decision short on its way to the SRAM pins. The
  // registers that have SRAM copies below are kept too, so that synthesis does
  // not fold them into a copy.
  (* keep *) logic       line_running;
  (* keep *) logic [7:0] count;        // number of the cycle to be framed next
  (* keep *) logic       cycle_end;    // count is 0, the next edge may be a training edge
  (* keep *) logic       reading;      // the next edge reads word count
  logic                  has_data;
  logic                  any_full;
  logic                  train;
  logic                  take;
  logic                  take_bank;
  logic                  underrun;     // an idle superframe started at the last edge
  logic                  reading_next;
  logic                  read_bank_next;
  logic [7:0]            count_next;
  logic                  cycle_end_next;
  logic [1:0]            full_next;

  assign any_full = |full;
  assign train = enable & (line_running ? cycle_end : any_full);
  assign take = train & any_full;
  assign take_bank = full[!write_bank] ? !write_bank : write_bank;

  assign read_last = reading & (count == LAST_BEAT);
  assign release_next = reading & (count == LAST_BEAT - 8'd1) & (read_bank != write_bank);
  assign reading_next = take | (reading & (count != LAST_BEAT));
  assign read_bank_next = take ? take_bank : read_bank;
  assign count_next = train ? 8'd1 : count + 8'd1;
  assign cycle_end_next = !train & (count == LAST_CYCLE);

  // Full is set by the write of the last beat and cleared by the read of the last word.
  for (genvar bank = 0; bank < 2; bank++) begin : gen_full
    assign full_next[bank] = (beat_valid & (beat_bank == 1'(bank)) & (beat_address == LAST_BEAT))
                             | (full[bank] & !(read_last & (read_bank == 1'(bank))));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_running <= 1'b0;
      has_data <= 1'b0;
      reading <= 1'b0;
      read_bank <= 1'b0;
      full <= '0;
      underrun <= 1'b0;
      underruns <= '0;
    end else begin
      line_running <= frame_run;
      if (train)
        has_data <= any_full;
      reading <= reading_next;
      read_bank <= read_bank_next;
      full <= full_next;
      underrun <= train & !any_full;
      if (underrun)
        underruns <= underruns + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    count <= count_next;
    cycle_end <= cycle_end_next;
  end

  assign frame_run = train | (line_running & !cycle_end);
  assign running = line_running;
  assign frame_train = train;
  assign frame_data = has_data;

  // SRAM CONTROL
  // Each polarization's pair of SRAMs has its own copy of the registers behind
  // its pins, loaded with the next state of the line control above and kept
  // through synthesis, because the two pairs sit far apart. Index 0 serves
  // u_sram_a_x and u_sram_b_x, index 1 u_sram_a_y and u_sram_b_y.
  logic [1:0][1:0]      bank_write;
  logic [1:0][1:0]      bank_read;
  logic [1:0][1:0][7:0] bank_address;
  logic [1:0]           word_bank;

  for (genvar pol = 0; pol < 2; pol++) begin : gen_pol
    (* keep *) logic       copy_beat_valid;
    (* keep *) logic       copy_beat_bank;
    (* keep *) logic [7:0] copy_beat_address;
    (* keep *) logic       copy_write_bank;
    (* keep *) logic [1:0] copy_full;
    (* keep *) logic       copy_running;
    (* keep *) logic       copy_reading;
    (* keep *) logic       copy_read_bank;
    (* keep *) logic [7:0] copy_count;
    (* keep *) logic       copy_cycle_end;

    always_ff @(posedge clk) begin
      copy_beat_bank <= beat_bank_next;
      copy_beat_address <= beat_address_next;
      copy_count <= count_next;
      copy_cycle_end <= cycle_end_next;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        copy_beat_valid <= 1'b0;
        copy_write_bank <= 1'b0;
        copy_full <= '0;
        copy_running <= 1'b0;
        copy_reading <= 1'b0;
        copy_read_bank <= 1'b0;
      end else begin
        copy_beat_valid <= accept;
        copy_write_bank <= write_bank_next;
        copy_full <= full_next;
        copy_running <= frame_run;
        copy_reading <= reading_next;
        copy_read_bank <= read_bank_next;
      end
    end

    // Bank selection, as in the line control
    logic       pol_any_full;
    logic       pol_train;
    logic       pol_take;
    logic       pol_take_bank;
    logic       pol_read;
    logic       pol_read_bank;
    logic [7:0] pol_read_address;

    assign pol_any_full = |copy_full;
    assign pol_train = enable & (copy_running ? copy_cycle_end : pol_any_full);
    assign pol_take = pol_train & pol_any_full;
    assign pol_take_bank = copy_full[!copy_write_bank] ? !copy_write_bank : copy_write_bank;
    assign pol_read = pol_take | copy_reading;
    assign pol_read_bank = pol_take ? pol_take_bank : copy_read_bank;
    assign pol_read_address = pol_train ? 8'd0 : copy_count;

    for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
      assign bank_write[pol][bank] = copy_beat_valid & (copy_beat_bank == 1'(bank));
      assign bank_read[pol][bank] = pol_read & (pol_read_bank == 1'(bank));
      assign bank_address[pol][bank] = bank_write[pol][bank] ? copy_beat_address : pol_read_address;
    end

    assign word_bank[pol] = copy_read_bank;
  end

  // BANKS
  logic [1:0][WORD_BITS-1:0] bank_x;
  logic [1:0][WORD_BITS-1:0] bank_y;

  txm_sram u_sram_a_x (
    .clk        (clk),
    .read       (bank_read[0][0]),
    .write      (bank_write[0][0]),
    .address    (bank_address[0][0]),
    .write_data (beat[WORD_BITS-1:0]),
    .read_data  (bank_x[0])
  );

  txm_sram u_sram_a_y (
    .clk        (clk),
    .read       (bank_read[1][0]),
    .write      (bank_write[1][0]),
    .address    (bank_address[1][0]),
    .write_data (beat[2*WORD_BITS-1:WORD_BITS]),
    .read_data  (bank_y[0])
  );

  txm_sram u_sram_b_x (
    .clk        (clk),
    .read       (bank_read[0][1]),
    .write      (bank_write[0][1]),
    .address    (bank_address[0][1]),
    .write_data (beat[WORD_BITS-1:0]),
    .read_data  (bank_x[1])
  );

  txm_sram u_sram_b_y (
    .clk        (clk),
    .read       (bank_read[1][1]),
    .write      (bank_write[1][1]),
    .address    (bank_address[1][1]),
    .write_data (beat[2*WORD_BITS-1:WORD_BITS]),
    .read_data  (bank_y[1])
  );

  assign word_x = bank_x[word_bank[0]];
  assign word_y = bank_y[word_bank[1]];

endmodule
