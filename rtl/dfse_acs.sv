// Add-compare-select of one engine, the one-cycle trellis loop
//
// Each new state s adds the registered branch metrics to the path metrics of its four predecessors,
// keeps the least sum (the lower state on a tie, with sums compared modulo 512) and selects, with the
// same decision, the error fields, the post-cursor sum and the short history of the chosen
// predecessor's survivor. The four branch metrics of the next step are formed from the chosen error
// only, which takes a quarter of the metric logic that all sixteen errors would need. In the start
// cycle the path metrics restart at zero and the error comes from the diagonal, while the decision
// still closes the previous window, whose final metrics are kept for the result select.

module dfse_acs (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        first,
  input  logic        last,
  input  logic [12:0] candidate [4][4],
  input  logic [10:0] isi_candidate [4],
  output logic [1:0]  decision [4],
  output logic [1:0]  history [4],
  output logic [10:0] isi_sum [4],
  output logic [6:0]  final_metric [4]
);

  logic [8:0] path_metric [4];
  logic [5:0] branch_metric [4][4];

  logic [8:0] total [4][4];
  logic [3:0] chosen [4];
  logic [8:0] least [4];
  logic [1:0] choice [4];
  logic [1:0] next_history [4];
  logic [10:0] next_isi [4];
  logic [5:0] next_branch [4][4];
  logic [12:0] next_error [4];

  // Saturated metric |E - 32 a| / 4 of the error E in quarter LSBs plus 48
  // 32 a leaves the low five bits l of E alone, so with D = E[11:5] - a:
  //   D from 0 to 7:                  metric = {D[2:0], l[4:2]}
  //   D from -8 to -1, l not zero:    metric = {(-D - 1)[2:0], (32 - l)[4:2]}
  //   D from -7 to -1, l zero:        metric = {(-D)[2:0], 3'b000}
  //   otherwise:                      metric = 63.
  // Inside the range that the error's fields give, a five-bit D is exact. Errors wrap at 12 bits: the
  // exact e - 16 L(a) stays within 2,096 quarter LSBs of zero, so a wrapped value keeps a magnitude of
  // 2,000 or more and still saturates.
  function automatic logic [5:0] saturated_metric(input logic [12:0] fields, input logic [1:0] symbol);
    logic in_window;
    logic [4:0] high;
    logic low_zero;
    logic [2:0] low_positive;
    logic [2:0] low_negated;
    logic [4:0] count;
    logic [4:0] count_negated;
    logic below_eight;
    {in_window, high, low_zero, low_positive, low_negated} = fields;
    count = high - {3'd0, symbol};
    count_negated = ~count + {4'd0, low_zero};
    below_eight = count[4] ? count_negated[4:3] == 2'b00 : count[3] == 1'b0;
    saturated_metric = !in_window || !below_eight ? 6'd63
                     : count[4] ? {count_negated[2:0], low_negated} : {count[2:0], low_positive};
  endfunction

  for (genvar s = 0; s < 4; s++) begin : g_state
    logic less [4][4];

    // Sums into state s, and which is less than which
    for (genvar p = 0; p < 4; p++) begin : g_sum
      assign total[s][p] = path_metric[p] + {3'b000, branch_metric[p][s]};
    end

    for (genvar i = 0; i < 4; i++) begin : g_row
      for (genvar j = 0; j < 4; j++) begin : g_column
        logic [8:0] difference;

        assign difference = total[s][i] - total[s][j];
        assign less[i][j] = difference[8];
      end
    end

    // Least sum, the lower state on a tie
    assign chosen[s][0] = !less[1][0] && !less[2][0] && !less[3][0];
    assign chosen[s][1] = less[1][0] && !less[2][1] && !less[3][1];
    assign chosen[s][2] = less[2][0] && less[2][1] && !less[3][2];
    assign chosen[s][3] = less[3][0] && less[3][1] && less[3][2];
    assign choice[s] = {chosen[s][2] | chosen[s][3], chosen[s][1] | chosen[s][3]};

    // Selects by the one-hot decision, so that the loop ends in an AND-OR. The error of the start
    // cycle comes from the diagonal.
    logic [3:0] metric_chosen;

    for (genvar p = 0; p < 4; p++) begin : g_metric_select
      if (p == s) begin : g_diagonal
        assign metric_chosen[p] = chosen[s][p] | first;
      end else begin : g_other
        assign metric_chosen[p] = chosen[s][p] & ~first;
      end
    end

    always_comb begin
      least[s] = '0;
      next_history[s] = '0;
      next_isi[s] = '0;
      next_error[s] = '0;
      for (int p = 0; p < 4; p++) begin
        least[s] = least[s] | ({9{chosen[s][p]}} & total[s][p]);
        next_history[s] = next_history[s] | ({2{chosen[s][p]}} & decision[p]);
        next_isi[s] = next_isi[s] | ({11{chosen[s][p]}} & isi_candidate[p]);
        next_error[s] = next_error[s] | ({13{metric_chosen[p]}} & candidate[s][p]);
      end
    end

    // Branch metrics of the chosen error
    for (genvar a = 0; a < 4; a++) begin : g_kept
      assign next_branch[s][a] = saturated_metric(next_error[s], 2'(a));
    end
  end

  // Loop registers
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      path_metric[s] <= first ? '0 : least[s];
      decision[s] <= choice[s];
      history[s] <= next_history[s];
      isi_sum[s] <= next_isi[s];
      branch_metric[s] <= next_branch[s];
    end
  end

  // Final metrics of the window, which spread by at most 63 and so are ordered by their low seven bits
  logic final_clk;

  dfse_clock_gate u_final_gate (
    .CLK(clk),
    .ENA(last),
    .SE(scan_en),
    .GCLK(final_clk)
  );

  always_ff @(posedge final_clk) begin
    for (int s = 0; s < 4; s++)
      final_metric[s] <= least[s][6:0];
  end

endmodule
