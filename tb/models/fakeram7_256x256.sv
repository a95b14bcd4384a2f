// Behavioural model of the ASAP7 kit SRAM fakeram7_256x256.
module fakeram7_256x256 (
  output reg  [255:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [255:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [255:0] memory [0:255];

  // Start the output at zero so that a bank never read shows no X downstream.
  initial rd_out = 256'b0;

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= memory[addr_in];
    end
  end

endmodule
