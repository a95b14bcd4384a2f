// Coefficient broadcast bus to the tiles and the APPLY completion flag.
module txm_coef_bus
  import txm_pkg::*;
(
  input  logic                        clk,
  input  logic                        cfg_rst_n,

  input  logic                        coef_write,
  input  logic [COEF_ADDR_BITS-1:0]   coef_write_address,
  input  logic [COEF_BITS-1:0]        coef_write_data,
  output logic [COEF_ADDR_BITS-1:0]   coef_addr,
  output logic [COEF_BITS-1:0]        coef_data,
  output logic                        coef_we,

  input  logic                        apply_pending,
  input  logic                        sym_swap,
  output logic                        apply_done
);

  // BROADCAST BUS
  // coef_write is held for one register clock cycle, which is two core cycles,
  // and becomes a single strobe here.
  always_ff @(posedge clk) begin
    coef_addr <= coef_write_address;
    coef_data <= coef_write_data;
  end

  always_ff @(posedge clk) begin
    if (!cfg_rst_n)
      coef_we <= 1'b0;
    else
      coef_we <= coef_write & !coef_we;
  end

  // SWAP TRACKING
  // The flag follows sym_swap from edge 2 to edge 7, and apply_done is set at edge 8,
  // when every tile has switched its active shift. The done flag holds until the
  // register file drops APPLY, because it samples only every second core edge.
  localparam int SWAP_EDGES = 6;

  logic [SWAP_EDGES-1:0] swap_line;

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      swap_line <= '0;
      apply_done <= 1'b0;
    end else begin
      swap_line <= {swap_line[SWAP_EDGES-2:0], sym_swap};
      apply_done <= apply_pending & (apply_done | swap_line[SWAP_EDGES-1]);
    end
  end

endmodule
