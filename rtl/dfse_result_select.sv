// Result select of one engine: the survivor of the least final metric, with the last exchange

module dfse_result_select
  import dfse_tile_pkg::*;
#(
  parameter int OVERLAP = dfse_tile_pkg::OVERLAP
) (
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              load,
  input  logic [6:0]                        final_metric [4],
  input  logic [1:0]                        decision [4],
  input  logic [2*kept_length(OVERLAP)-1:0] path [4],
  output logic [2*kept_length(OVERLAP)-1:0] result
);

  logic less [4][4];
  logic [1:0] best;
  logic [1:0] predecessor;

  // Final metrics compared modulo 128, the lower state on a tie
  for (genvar i = 0; i < 4; i++) begin : g_row
    for (genvar j = 0; j < 4; j++) begin : g_column
      logic [6:0] difference;

      assign difference = final_metric[i] - final_metric[j];
      assign less[i][j] = difference[6];
    end
  end

  always_comb begin
    if (less[3][0] && less[3][1] && less[3][2])
      best = 2'd3;
    else if (less[2][0] && less[2][1])
      best = 2'd2;
    else if (less[1][0])
      best = 2'd1;
    else
      best = 2'd0;
  end

  // The last step's decision of the best state points at the survivor that holds its path
  assign predecessor = decision[best];

  logic result_clk;

  dfse_clock_gate u_result_gate (
    .CLK(clk),
    .ENA(load),
    .SE(scan_en),
    .GCLK(result_clk)
  );

  always_ff @(posedge result_clk)
    result <= path[predecessor];

endmodule
