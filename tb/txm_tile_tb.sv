module txm_tile_tb;
  import txm_pkg::*;

  localparam int MAX_LINES = 4096;
  localparam int LINE_BITS = 360;
  localparam int REPORT_LIMIT = 20;
  localparam int EDGE_BITS = SYM_BITS * EDGE;

  // VECTOR LINE
  // Written by model/gen_cases.py, with every field on whole hex digits.
  typedef struct packed {
    logic        rst_n;
    logic        cfg_rst_n;
    logic        last_tile;
    logic        sym_swap;
    logic [31:0] sym_data;
    logic [7:0]  sym_fixed;
    logic [7:0]  sym_zero;
    logic [3:0]  qoff_in;
    logic [3:0]  coef_we;
    logic [7:0]  coef_addr;
    logic [11:0] coef_data;
    logic [19:0] north_in;
    logic [19:0] south_in;
    logic        spare;
    logic        check_samples;
    logic        check_edges;
    logic        check_qsum;
    logic [3:0]  qsum_out;
    logic [19:0] north_out;
    logic [19:0] south_out;
    logic [95:0] samp_i;
    logic [95:0] samp_q;
  } line_t;

  // DUT
  logic                          clk = 1'b0;
  logic                          rst_n;
  logic                          cfg_rst_n;
  logic [LANES*4-1:0]            sym_data;
  logic [LANES-1:0]              sym_fixed;
  logic [LANES-1:0]              sym_zero;
  logic                          sym_swap;
  logic [1:0]                    qsum_out;
  logic [1:0]                    qoff_in;
  logic [COEF_ADDR_BITS-1:0]     coef_addr;
  logic [COEF_BITS-1:0]          coef_data;
  logic                          coef_we;
  logic                          last_tile;
  logic [EDGE_BITS-1:0]          north_in;
  logic [EDGE_BITS-1:0]          north_out;
  logic [EDGE_BITS-1:0]          south_in;
  logic [EDGE_BITS-1:0]          south_out;
  logic [TILE_SAMPLES*SAMPLE_BITS-1:0] samp_i;
  logic [TILE_SAMPLES*SAMPLE_BITS-1:0] samp_q;
  logic                          scan_out;

  txm_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .sym_data  (sym_data),
    .sym_fixed (sym_fixed),
    .sym_zero  (sym_zero),
    .sym_swap  (sym_swap),
    .qsum_out  (qsum_out),
    .qoff_in   (qoff_in),
    .coef_addr (coef_addr),
    .coef_data (coef_data),
    .coef_we   (coef_we),
    .last_tile (last_tile),
    .north_in  (north_in),
    .north_out (north_out),
    .south_in  (south_in),
    .south_out (south_out),
    .samp_i    (samp_i),
    .samp_q    (samp_q),
    .scan_in   (1'b0),
    .scan_en   (1'b0),
    .scan_out  (scan_out)
  );

  // CLOCK
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns * 0.5 * 1ns) clk = ~clk;
  end

  // WATCHDOG
  initial begin
    repeat (MAX_LINES + 100) @(posedge clk);
    $display("BENCH FAIL watchdog after %0d cycles", MAX_LINES + 100);
    $finish;
  end

  // CHECKS
  int errors = 0;
  int checked = 0;

  function automatic void report(int cycle, string port, logic [95:0] expected, logic [95:0] seen);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("mismatch cycle %0d %s expected %h seen %h", cycle, port, expected, seen);
  endfunction

  function automatic void check(line_t expected, int cycle);
    if (expected.check_qsum && qsum_out != expected.qsum_out[1:0])
      report(cycle, "qsum_out", 96'(expected.qsum_out[1:0]), 96'(qsum_out));
    if (expected.check_edges) begin
      if (north_out != expected.north_out) report(cycle, "north_out", 96'(expected.north_out), 96'(north_out));
      if (south_out != expected.south_out) report(cycle, "south_out", 96'(expected.south_out), 96'(south_out));
    end
    if (expected.check_samples) begin
      if (samp_i != expected.samp_i) report(cycle, "samp_i", expected.samp_i, samp_i);
      if (samp_q != expected.samp_q) report(cycle, "samp_q", expected.samp_q, samp_q);
    end
    if (expected.check_qsum || expected.check_edges || expected.check_samples) checked++;
  endfunction

  task automatic drive(line_t line);
    rst_n     = line.rst_n;
    cfg_rst_n = line.cfg_rst_n;
    last_tile = line.last_tile;
    sym_swap  = line.sym_swap;
    sym_data  = line.sym_data;
    sym_fixed = line.sym_fixed;
    sym_zero  = line.sym_zero;
    qoff_in   = line.qoff_in[1:0];
    coef_we   = line.coef_we[0];
    coef_addr = line.coef_addr[COEF_ADDR_BITS-1:0];
    coef_data = line.coef_data[COEF_BITS-1:0];
    north_in  = line.north_in;
    south_in  = line.south_in;
  endtask

  // MAIN
  logic [LINE_BITS-1:0] vectors [MAX_LINES];
  string case_name = "tile_middle";
  string path;
  int lines;
  int file;

  initial begin
    void'($value$plusargs("case=%s", case_name));
    path = {"tests/cases/", case_name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    $fclose(file);
    $readmemh(path, vectors);
    lines = int'(vectors[0][31:0]);
    if (lines < 1 || lines >= MAX_LINES) begin
      $display("BENCH FAIL %s gives %0d lines", path, lines);
      $finish;
    end

    // Line n holds the inputs for cycle n and the outputs expected in it. Both are
    // handled a tenth of a period after the edge, so that a register clocked on the
    // wrong edge takes the next cycle's inputs and shows.
    for (int cycle = 0; cycle < lines; cycle++) begin
      if (cycle != 0) @(posedge clk);
      #(period_ns * 0.1 * 1ns);
      check(line_t'(vectors[cycle + 1]), cycle);
      drive(line_t'(vectors[cycle + 1]));
    end

    $display("%s: %0d cycles, %0d judged, %0d mismatches", case_name, lines, checked, errors);
    if (errors != 0 || checked == 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  end

endmodule
