// Four-state check that no control output of txm is unknown after each reset.
`timescale 1ns/1ps
module txm_fourstate_tb;

  logic          clk = 1'b0;
  logic          reg_phase = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          reg_rst_n = 1'b1;
  logic [495:0]  s_axis_tdata = '0;
  logic          s_axis_tvalid = 1'b0;
  logic          s_axis_tready;
  logic [3071:0] dac_data;
  logic          dac_valid;
  logic [11:0]   s_axil_awaddr = '0;
  logic          s_axil_awvalid = 1'b0;
  logic          s_axil_awready;
  logic [31:0]   s_axil_wdata = '0;
  logic [3:0]    s_axil_wstrb = '0;
  logic          s_axil_wvalid = 1'b0;
  logic          s_axil_wready;
  logic [1:0]    s_axil_bresp;
  logic          s_axil_bvalid;
  logic          s_axil_bready = 1'b0;
  logic [11:0]   s_axil_araddr = '0;
  logic          s_axil_arvalid = 1'b0;
  logic          s_axil_arready;
  logic [31:0]   s_axil_rdata;
  logic [1:0]    s_axil_rresp;
  logic          s_axil_rvalid;
  logic          s_axil_rready = 1'b0;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;

  integer errors = 0;

  txm dut (.*);

  // CLOCKS
  always #0.5 clk = ~clk;

  always @(posedge clk) reg_phase <= ~reg_phase;

  // CONTROL OUTPUTS
  // Response codes and read data are payload, qualified by their valid, and
  // are left out.
  task automatic check_known(input string after, input integer count);
    logic [7:0] control;
    repeat (count) begin
      @(negedge clk);
      control = {s_axis_tready, dac_valid, s_axil_awready, s_axil_wready, s_axil_bvalid,
                 s_axil_arready, s_axil_rvalid, scan_out[0]};
      if ($isunknown(control) || $isunknown(scan_out)) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("FOURSTATE unknown control output after %s at %0t: tready %b valid %b awready %b wready %b bvalid %b arready %b rvalid %b scan_out %b",
                   after, $time, s_axis_tready, dac_valid, s_axil_awready, s_axil_wready, s_axil_bvalid,
                   s_axil_arready, s_axil_rvalid, scan_out);
      end
    end
  endtask

  // Until the register reset has acted, only the core-domain outputs must be known.
  task automatic check_core_known(input string after, input integer count);
    logic [8:0] core_outputs;
    repeat (count) begin
      @(negedge clk);
      core_outputs = {dac_valid, scan_out};
      if ($isunknown(core_outputs)) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("FOURSTATE unknown core output after %s at %0t: valid %b scan_out %b", after, $time, dac_valid, scan_out);
      end
    end
  endtask

  task automatic pulse(input bit core, input bit config_domain);
    @(negedge clk);
    if (core) core_rst_n = 1'b0;
    if (config_domain) reg_rst_n = 1'b0;
    repeat (16) @(negedge clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  // SEQUENCE
  // Every flop and SRAM word starts unknown. The core reset is held from time
  // zero and the register reset follows apart from it, 24 cycles after the
  // core reset starts. The master holds bready and rready low, so only the
  // register reset can clear a response flag. Then both resets are pulsed
  // together and each alone, at the minimum length. Outputs are checked from
  // the first cycle after each reset ends.
  initial begin
    repeat (16) @(negedge clk);
    core_rst_n = 1'b1;
    check_core_known("core reset from power-up", 8);
    reg_rst_n = 1'b0;
    repeat (16) @(negedge clk);
    reg_rst_n = 1'b1;
    if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0) begin
      errors = errors + 1;
      $display("FOURSTATE response flags at the end of the register reset: bvalid %b rvalid %b, not 0",
               s_axil_bvalid, s_axil_rvalid);
    end
    check_known("resets apart", 200);
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;

    pulse(1'b1, 1'b1);
    check_known("both resets", 100);

    pulse(1'b1, 1'b0);
    check_known("core reset alone", 100);

    pulse(1'b0, 1'b1);
    check_known("register reset alone", 100);

    if (errors == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL %0d unknown samples", errors);
    $finish;
  end

endmodule
