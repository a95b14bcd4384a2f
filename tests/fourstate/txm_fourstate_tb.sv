// Four-state check that no control output of txm is unknown after each reset.
`timescale 1ns/1ps
module txm_fourstate_tb;

  logic          clk = 1'b0;
  logic          reg_phase = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          reg_rst_n = 1'b0;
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
  logic          s_axil_bready = 1'b1;
  logic [11:0]   s_axil_araddr = '0;
  logic          s_axil_arvalid = 1'b0;
  logic          s_axil_arready;
  logic [31:0]   s_axil_rdata;
  logic [1:0]    s_axil_rresp;
  logic          s_axil_rvalid;
  logic          s_axil_rready = 1'b1;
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

  task automatic pulse(input bit core, input bit config_domain);
    @(negedge clk);
    if (core) core_rst_n = 1'b0;
    if (config_domain) reg_rst_n = 1'b0;
    repeat (16) @(negedge clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  // SEQUENCE
  // Every flop and SRAM word starts unknown. Both resets are held from time
  // zero, then each is pulsed alone at its minimum length. Outputs are
  // checked from the first cycle after each reset ends.
  initial begin
    repeat (20) @(negedge clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    check_known("both resets", 200);

    pulse(1'b1, 1'b0);
    check_known("core reset alone", 100);

    pulse(1'b0, 1'b1);
    check_known("register reset alone", 100);

    if (errors == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL %0d unknown samples", errors);
    $finish;
  end

endmodule
