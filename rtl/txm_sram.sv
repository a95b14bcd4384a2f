// Frame buffer SRAM wrapper, one polarization of one bank.
module txm_sram
  import txm_pkg::*;
(
  input  logic                      clk,
  input  logic                      read,
  input  logic                      write,
  input  logic [7:0]                address,
  input  logic [4*DATA_SYMBOLS-1:0] write_data,
  output logic [4*DATA_SYMBOLS-1:0] read_data
);

  localparam int WORD_BITS = 4 * DATA_SYMBOLS;
  localparam int RAM_BITS = 256;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [RAM_BITS-1:0] ram_read;  // upper bits are written as zero
  /* verilator lint_on UNUSEDSIGNAL */

  fakeram7_256x256 u_ram (
    .rd_out  (ram_read),
    .addr_in (address),
    .we_in   (write),
    .wd_in   ({{(RAM_BITS-WORD_BITS){1'b0}}, write_data}),
    .clk     (clk),
    .ce_in   (read | write)
  );

  assign read_data = ram_read[WORD_BITS-1:0];

endmodule
