// Add-compare-select of one engine, the one-cycle trellis loop
//
// Each new state s adds the registered branch metrics to the path metrics of its four predecessors,
// keeps the least sum (the lower state on a tie, with sums compared modulo 512) and selects, with the
// same decision, its next branch metrics, the post-cursor sum and the short history of the chosen
// predecessor's survivor. In the start cycle the path metrics restart at zero and the branch metrics
// come from the diagonal, while the decision still closes the previous window, whose final metrics
// are kept for the result select.

module dfse_acs (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        first,
  input  logic        last,
  input  logic [5:0]  candidate [4][4][4],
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

    // Selects by the one-hot decision, so that the loop ends in an AND-OR. The branch metrics of the
    // start cycle come from the diagonal.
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
      for (int a = 0; a < 4; a++)
        next_branch[s][a] = '0;
      for (int p = 0; p < 4; p++) begin
        least[s] = least[s] | ({9{chosen[s][p]}} & total[s][p]);
        next_history[s] = next_history[s] | ({2{chosen[s][p]}} & decision[p]);
        next_isi[s] = next_isi[s] | ({11{chosen[s][p]}} & isi_candidate[p]);
        for (int a = 0; a < 4; a++)
          next_branch[s][a] = next_branch[s][a] | ({6{metric_chosen[p]}} & candidate[s][p][a]);
      end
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
