// One window engine: window buffer, branch metrics, add-compare-select, survivors and result select
//
// A window starts in the cycle in which the word that holds its first sample is in the tile's input
// register. That cycle forms the branch metrics of step 0, step k runs in cycle k + 1 and the result
// register takes the window in cycle W + 1, so the last two cycles of a window overlap the first two
// of the next. The step counter counts the cycles since the start and rests at W + 2 between windows.

module dfse_engine
  import dfse_tile_pkg::*;
#(
  parameter int OVERLAP = dfse_tile_pkg::OVERLAP,
  parameter int INDEX = 0
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic                              start,
  input  logic [599:0]                      sample_word,
  input  coef_set_t                         bank [2],
  input  logic                              start_bank,
  input  logic [7:0]                        start_alpha,
  output logic [2*kept_length(OVERLAP)-1:0] result
);

  localparam int W = window_length(OVERLAP);
  localparam int POSITION = first_symbol(OVERLAP, INDEX) % WORD_SAMPLES;
  localparam logic [5:0] IDLE = 6'(W + 2);

  // Step counter
  logic [5:0] cycle;
  logic result_load;

  always_ff @(posedge clk) begin
    if (rst)
      cycle <= IDLE;
    else if (start)
      cycle <= 6'd1;
    else if (cycle != IDLE)
      cycle <= cycle + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      result_load <= 1'b0;
    else
      result_load <= cycle == 6'(W);
  end

  // Coefficients of the window
  // The bank is chosen in the start cycle. alpha, which the state terms need in every cycle, is
  // kept apart from the bank's select.
  logic start_clk;
  logic bank_select;
  logic [7:0] alpha;
  coef_set_t coefficients;

  dfse_clock_gate u_start_gate (
    .CLK(clk),
    .ENA(start),
    .SE(scan_en),
    .GCLK(start_clk)
  );

  always_ff @(posedge start_clk) begin
    bank_select <= start_bank;
    alpha <= start_alpha;
  end

  assign coefficients = bank[bank_select];

  // Window buffer
  logic [5:0] buffered_sample;

  dfse_window_buffer #(
    .OVERLAP(OVERLAP),
    .POSITION(POSITION)
  ) u_buffer (
    .clk(clk),
    .scan_en(scan_en),
    .write_first(start),
    .write_second(cycle == 6'd1),
    .sample_word(sample_word),
    .read_index(cycle),
    .sample(buffered_sample)
  );

  // Trellis
  logic [12:0] error_candidate [4][4];
  logic [10:0] isi_candidate [4];
  logic [10:0] isi_sum [4];
  logic [1:0] decision [4];
  logic [1:0] history [4];
  logic [6:0] final_metric [4];

  dfse_branch_metrics #(
    .OVERLAP(OVERLAP),
    .POSITION(POSITION)
  ) u_branch_metrics (
    .clk(clk),
    .scan_en(scan_en),
    .cycle(cycle),
    .first(start),
    .start_alpha(start_alpha),
    .alpha(alpha),
    .coefficients(coefficients),
    .sample_word(sample_word),
    .buffered_sample(buffered_sample),
    .isi_sum(isi_sum),
    .decision(decision),
    .history(history),
    .error_candidate(error_candidate),
    .isi_candidate(isi_candidate)
  );

  dfse_acs u_acs (
    .clk(clk),
    .scan_en(scan_en),
    .first(start),
    .last(cycle == 6'(W)),
    .candidate(error_candidate),
    .isi_candidate(isi_candidate),
    .decision(decision),
    .history(history),
    .isi_sum(isi_sum),
    .final_metric(final_metric)
  );

  // Survivors and result
  logic [2*kept_length(OVERLAP)-1:0] path [4];

  dfse_survivor #(
    .OVERLAP(OVERLAP)
  ) u_survivor (
    .clk(clk),
    .scan_en(scan_en),
    .cycle(cycle),
    .decision(decision),
    .path(path)
  );

  dfse_result_select #(
    .OVERLAP(OVERLAP)
  ) u_result_select (
    .clk(clk),
    .scan_en(scan_en),
    .load(result_load),
    .final_metric(final_metric),
    .decision(decision),
    .path(path),
    .result(result)
  );

endmodule
