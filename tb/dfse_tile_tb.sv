// Self-checking testbench of one dfse_tile, driven by the reference model's tile vectors
//
// Runs, one +case=NAME each: tile_workload, tile_commit, tile_patterns, tile_resets.

`timescale 1ns/1ps

module dfse_tile_tb;

  localparam int MAX_EDGES = 32768;
  localparam int MAX_REPORTS = 10;

  // DUT ports
  logic clk;
  logic rst;
  logic [599:0] smp_data;
  logic smp_start;
  logic [39:0] coef_data;
  logic coef_load;
  logic [199:0] dec_data;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  dfse_tile dut (
    .clk(clk),
    .rst(rst),
    .smp_data(smp_data),
    .smp_start(smp_start),
    .coef_data(coef_data),
    .coef_load(coef_load),
    .dec_data(dec_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Vectors
  logic [31:0] meta [0:7];
  logic [642:0] cycles [0:MAX_EDGES-1];
  logic [200:0] expected [0:MAX_EDGES-1];

  string case_name;
  real period_ns;
  int edges;
  int overlap;
  int tile_latency;
  int tile_index;

  // Results
  int errors;
  int compared_words;
  int compared_nonzero_words;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR %s", message);
    else if (errors == MAX_REPORTS + 1)
      $display("ERROR (further errors are counted only)");
  endfunction

  task automatic run_clock();
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  endtask

  task automatic apply_line(int t);
    rst = cycles[t][642];
    smp_start = cycles[t][641];
    coef_load = cycles[t][640];
    coef_data = cycles[t][639:600];
    smp_data = cycles[t][599:0];
  endtask

  // Output checks for the word sampled at edge t
  task automatic check_output(int t);
    logic [199:0] sampled;

    sampled = dec_data;

    // model's words
    if (expected[t][200] === 1'b1) begin
      compared_words++;
      if (expected[t][199:0] != '0)
        compared_nonzero_words++;
      if (sampled !== expected[t][199:0])
        fail($sformatf("edge %0d dec_data expected %h got %h", t, expected[t][199:0], sampled));
    end

    // zero output in reset
    // rst is registered at the pin, so the output register clears at the second edge of rst.
    if (t >= 2 && cycles[t-2][642] && cycles[t-1][642] && sampled !== '0)
      fail($sformatf("edge %0d dec_data not zero in reset: %h", t, sampled));
  endtask

  task automatic load_case();
    string folder;

    foreach (meta[i])
      meta[i] = '0;
    folder = {"tests/cases/", case_name, "/"};
    $readmemh({folder, "meta.hex"}, meta);
    edges = meta[0];
    overlap = meta[1];
    tile_latency = meta[2];
    tile_index = meta[3];
    if (edges <= 0 || edges > MAX_EDGES) begin
      fail($sformatf("case %s: edge count %0d not in 1..%0d", case_name, edges, MAX_EDGES));
      return;
    end
    if (overlap != 12 && overlap != 18)
      fail($sformatf("case %s: overlap %0d is neither 12 nor 18", case_name, overlap));
    else if (tile_latency != overlap * 8 / 3 + 4)
      fail($sformatf("case %s: tile latency %0d does not match overlap %0d", case_name, tile_latency, overlap));
    $readmemh({folder, "cycles.hex"}, cycles, 0, edges - 1);
    $readmemh({folder, "expect.hex"}, expected, 0, edges - 1);
  endtask

  task automatic finish_run();
    if (compared_nonzero_words == 0)
      fail("no decision word other than zero was compared");
    $display("tile %0d: compared %0d words (%0d not zero)", tile_index, compared_words, compared_nonzero_words);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Run
  initial begin
    clk = 1'b0;
    rst = 1'b1;
    smp_data = '0;
    smp_start = 1'b0;
    coef_data = '0;
    coef_load = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    compared_words = 0;
    compared_nonzero_words = 0;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941176;
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("ERROR no +case=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    $display("case %s, clk period %.6f ns", case_name, period_ns);

    load_case();
    if (errors > 0) begin
      $display("BENCH FAIL (case not loaded)");
      $finish;
    end

    fork
      run_clock();
    join_none

    fork
      begin
        #((edges + 256) * period_ns);
        fail($sformatf("watchdog: run still going after %0d clk periods", edges + 256));
        finish_run();
      end
    join_none

    // Line t is driven a quarter period after edge t - 1, the output is read a quarter period
    // before edge t.
    apply_line(0);
    #(period_ns / 4.0);
    check_output(0);
    for (int t = 0; t < edges - 1; t++) begin
      @(posedge clk);
      #(period_ns / 4.0);
      apply_line(t + 1);
      #(period_ns / 2.0);
      check_output(t + 1);
    end

    finish_run();
  end

endmodule
