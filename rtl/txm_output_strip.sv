// Output register strip on the east edge and the dac_valid delay line.
module txm_output_strip
  import txm_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic [4*TILES*TILE_SAMPLES*SAMPLE_BITS-1:0]   samples,
  input  logic                                        frame_valid,
  output logic [4*TILES*TILE_SAMPLES*SAMPLE_BITS-1:0]   dac_data,
  output logic                                        dac_valid
);

  // Edges 2 to 9 of the tile pipeline, so that dac_valid lands with the samples at edge 10.
  localparam int TILE_EDGES = 8;

  logic [TILE_EDGES-1:0] valid_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
      dac_valid <= 1'b0;
    end else begin
      valid_line <= {valid_line[TILE_EDGES-2:0], frame_valid};
      dac_valid <= valid_line[TILE_EDGES-1];
    end
  end

  // The samples need no reset of their own, because the tiles clear their sample
  // registers with the datapath reset and dac_data follows one edge later.
  always_ff @(posedge clk) begin
    dac_data <= samples;
  end

endmodule
