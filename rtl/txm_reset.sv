// Reset pipelines of the core and configuration resets.
module txm_reset
  import txm_pkg::*;
(
  input  logic                 clk,
  input  logic                 reg_clk,
  input  logic                 core_rst_n,
  input  logic                 reg_rst_n,

  output logic [2*TILES-1:0]   tile_reset_n,       // tile rst_n, X tiles then Y tiles
  output logic [1:0]           framer_reset_n,     // framer and PRBS, X then Y
  output logic [1:0]           quadrant_reset_n,   // quadrant accumulators, X then Y
  output logic                 buffer_reset_n,
  output logic                 output_reset_n,

  output logic                 reg_reset_n,        // register file
  output logic [2*TILES-1:0]   tile_cfg_reset_n,   // tile cfg_rst_n, X tiles then Y tiles
  output logic [1:0]           framer_cfg_reset_n, // swap flags, X then Y
  output logic                 bus_cfg_reset_n,    // coefficient bus

  output logic                 reset_busy
);

  // CORE RESET
  // The last stage is copied once per load group and kept through synthesis,
  // so that no single flop drives the reset of the whole block. Each copy is a
  // register of its own, because synthesis folds the bits of one register that
  // share an input.
  logic            core_sampled_n;   // port register of core_rst_n
  logic            core_pipe_n;
  (* keep *) logic core_buffer_n;
  (* keep *) logic core_output_n;
  (* keep *) logic core_port_n;      // request gating

  always_ff @(posedge clk) begin
    core_sampled_n <= core_rst_n;
    core_pipe_n <= core_sampled_n;
    core_buffer_n <= core_pipe_n;
    core_output_n <= core_pipe_n;
    core_port_n <= core_pipe_n;
  end

  assign buffer_reset_n = core_buffer_n;
  assign output_reset_n = core_output_n;

  // CONFIGURATION RESET
  logic            cfg_pipe_n;
  (* keep *) logic cfg_bus_n;
  (* keep *) logic cfg_port_n;       // request gating

  always_ff @(posedge reg_clk) begin
    reg_reset_n <= reg_rst_n;
  end

  always_ff @(posedge clk) begin
    cfg_pipe_n <= reg_reset_n;
    cfg_bus_n <= cfg_pipe_n;
    cfg_port_n <= cfg_pipe_n;
  end

  assign bus_cfg_reset_n = cfg_bus_n;

  // TILE COPIES
  for (genvar tile = 0; tile < 2 * TILES; tile++) begin : gen_tile
    (* keep *) logic core_n;
    (* keep *) logic cfg_n;

    always_ff @(posedge clk) begin
      core_n <= core_pipe_n;
      cfg_n <= cfg_pipe_n;
    end

    assign tile_reset_n[tile] = core_n;
    assign tile_cfg_reset_n[tile] = cfg_n;
  end

  // POLARIZATION COPIES
  for (genvar pol = 0; pol < 2; pol++) begin : gen_pol
    (* keep *) logic framer_n;
    (* keep *) logic quadrant_n;
    (* keep *) logic framer_cfg_n;

    always_ff @(posedge clk) begin
      framer_n <= core_pipe_n;
      quadrant_n <= core_pipe_n;
      framer_cfg_n <= cfg_pipe_n;
    end

    assign framer_reset_n[pol] = framer_n;
    assign quadrant_reset_n[pol] = quadrant_n;
    assign framer_cfg_reset_n[pol] = framer_cfg_n;
  end

  // AXI4-Lite requests wait until every stage of both pipelines has been released.
  // The raw ports are included so that the port closes right after the edge that
  // samples a reset. Every copy of a last stage holds the same value, so one
  // copy of each stands for all of them.
  assign reset_busy = !(core_rst_n & core_sampled_n & core_pipe_n & core_port_n
                        & reg_rst_n & reg_reset_n & cfg_pipe_n & cfg_port_n);

endmodule
