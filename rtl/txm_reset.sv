// Reset pipelines of the core and configuration resets.
module txm_reset (
  input  logic clk,
  input  logic reg_clk,
  input  logic core_rst_n,
  input  logic reg_rst_n,
  output logic core_reset_n,    // top core logic and tile rst_n
  output logic reg_reset_n,     // register file
  output logic cfg_reset_n,     // tile cfg_rst_n, coefficient bus and swap flags
  output logic core_sampled_n,  // port register of core_rst_n
  output logic reset_busy
);

  // CORE RESET
  logic core_pipe_n;

  always_ff @(posedge clk) begin
    core_sampled_n <= core_rst_n;
    core_pipe_n <= core_sampled_n;
    core_reset_n <= core_pipe_n;
  end

  // CONFIGURATION RESET
  logic cfg_pipe_n;

  always_ff @(posedge reg_clk) begin
    reg_reset_n <= reg_rst_n;
  end

  always_ff @(posedge clk) begin
    cfg_pipe_n <= reg_reset_n;
    cfg_reset_n <= cfg_pipe_n;
  end

  // AXI4-Lite requests wait until every stage of both pipelines has been released.
  // The raw ports are included so that the port closes right after the edge that
  // samples a reset.
  assign reset_busy = !(core_rst_n & core_sampled_n & core_pipe_n & core_reset_n
                        & reg_rst_n & reg_reset_n & cfg_pipe_n & cfg_reset_n);

endmodule
