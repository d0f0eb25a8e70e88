// Branch errors of the next trellis step, formed one step ahead of the add-compare-select
//
// For each new state s and candidate predecessor p we form the error in quarter LSBs, modulo 4096, as
// e(s,p) + 48 = A(s) - B(p), with A(s) = 4y - alpha L(s) + C + 48 registered a cycle ahead and
// B(p) = h2 L(p) + 2 R(p), where R(p) is the post-cursor sum of the survivor that ends in p, over
// symbol numbers x since h L(x) = 2 h x - 3 h, and C collects the 3 h terms. Each error leaves as the
// few fields that its four saturated metrics share, and the add-compare-select forms the metrics of
// the four errors that its decision keeps.

module dfse_branch_metrics
  import dfse_tile_pkg::*;
#(
  parameter int OVERLAP = dfse_tile_pkg::OVERLAP,
  parameter int POSITION = 0
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [5:0]   cycle,
  input  logic         first,
  input  logic [7:0]   start_alpha,
  input  logic [7:0]   alpha,
  input  coef_set_t    coefficients,
  input  logic [599:0] sample_word,
  input  logic [5:0]   buffered_sample,
  input  logic [10:0]  isi_sum [4],
  input  logic [1:0]   decision [4],
  input  logic [1:0]   history [4],
  output logic [12:0]  error_candidate [4][4],
  output logic [10:0]  isi_candidate [4]
);

  localparam int W = window_length(OVERLAP);

  // h x for a symbol number x, from h and 3 h
  function automatic logic [10:0] multiple(input logic [7:0] tap, input logic [9:0] triple,
                                           input logic [1:0] symbol);
    logic [10:0] single;
    single = {{3{tap[7]}}, tap};
    case (symbol)
      2'd0: multiple = '0;
      2'd1: multiple = single;
      2'd2: multiple = {single[9:0], 1'b0};
      default: multiple = {triple[9], triple};
    endcase
  endfunction

  // Post-cursors that reach into the window for the step formed next
  logic post_cursor_3;
  logic post_cursor_4;
  logic post_cursor_5;

  assign post_cursor_3 = cycle >= 6'd2 && cycle <= 6'(W - 1);
  assign post_cursor_4 = cycle >= 6'd3 && cycle <= 6'(W - 1);
  assign post_cursor_5 = cycle >= 6'd4 && cycle <= 6'(W - 1);

  // Constant part of the post-cursors, built up over the first steps
  logic constant_clk;
  logic [11:0] constant_sum;
  logic [11:0] constant_base;
  logic [9:0] constant_addend;

  dfse_clock_gate u_constant_gate (
    .CLK(clk),
    .ENA(cycle >= 6'd1 && cycle <= 6'd3),
    .SE(scan_en),
    .GCLK(constant_clk)
  );

  always_comb begin
    case (cycle)
      6'd1: constant_addend = coefficients.h3_triple;
      6'd2: constant_addend = coefficients.h4_triple;
      default: constant_addend = coefficients.h5_triple;
    endcase
  end

  assign constant_base = cycle == 6'd1 ? '0 : constant_sum;

  always_ff @(posedge constant_clk)
    constant_sum <= constant_base + {{2{constant_addend[9]}}, constant_addend};

  // Sample of the step after next, read from the buffer a cycle ahead of its use
  logic [5:0] ahead_sample;

  always_ff @(posedge clk)
    ahead_sample <= first ? sample_word[SAMPLE_BITS*(POSITION+2) +: SAMPLE_BITS] : buffered_sample;

  // State terms of the next step
  logic [5:0] next_sample;
  logic [7:0] step_alpha;
  logic [11:0] alpha_one;
  logic [11:0] alpha_two;
  logic [11:0] base;
  logic [11:0] state_term [4];

  assign next_sample = first ? sample_word[SAMPLE_BITS*(POSITION+1) +: SAMPLE_BITS] : ahead_sample;
  assign step_alpha = first ? start_alpha : alpha;
  assign alpha_one = {{4{step_alpha[7]}}, step_alpha};
  assign alpha_two = {{3{step_alpha[7]}}, step_alpha, 1'b0};
  assign base = {{4{next_sample[5]}}, next_sample, 2'b00} + (post_cursor_3 ? constant_sum : '0) + 12'd48;

  always_ff @(posedge clk) begin
    state_term[0] <= base + alpha_one + alpha_two;
    state_term[1] <= base + alpha_one;
    state_term[2] <= base - alpha_one;
    state_term[3] <= base - alpha_one - alpha_two;
  end

  // h2 and 3 h2, cleared for the second step and loaded for the rest of the window
  logic tap_clk;
  logic [9:0] h2_single;
  logic [9:0] h2_triple;

  dfse_clock_gate u_tap_gate (
    .CLK(clk),
    .ENA(first || cycle == 6'd1),
    .SE(scan_en),
    .GCLK(tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    h2_single <= first ? '0 : {{2{coefficients.h2[7]}}, coefficients.h2};
    h2_triple <= first ? '0 : {{2{coefficients.h2[7]}}, coefficients.h2} + {coefficients.h2[7], coefficients.h2, 1'b0};
  end

  // Errors of the start cycle
  // The first sample arrives too late for A, so in the start cycle the diagonal errors (p = s) are
  // formed from the input register and the set that a window starting now uses. The other errors of
  // that cycle are not selected.
  logic [11:0] first_sample;
  logic [11:0] start_one;
  logic [11:0] start_two;
  logic [11:0] first_error [4];

  assign first_sample = {{4{sample_word[SAMPLE_BITS*POSITION+5]}}, sample_word[SAMPLE_BITS*POSITION +: SAMPLE_BITS], 2'b00};
  assign start_one = {{4{start_alpha[7]}}, start_alpha};
  assign start_two = {{3{start_alpha[7]}}, start_alpha, 1'b0};
  assign first_error[0] = first_sample + start_one + start_two + 12'd48;
  assign first_error[1] = first_sample + start_one + 12'd48;
  assign first_error[2] = first_sample - start_one + 12'd48;
  assign first_error[3] = first_sample - start_one - start_two + 12'd48;

  // Predecessor terms
  logic [11:0] predecessor_term [4];

  assign predecessor_term[0] = {isi_sum[0], 1'b0} - {{2{h2_triple[9]}}, h2_triple};
  assign predecessor_term[1] = {isi_sum[1], 1'b0} - {{2{h2_single[9]}}, h2_single};
  assign predecessor_term[2] = {isi_sum[2], 1'b0} + {{2{h2_single[9]}}, h2_single};
  assign predecessor_term[3] = {isi_sum[3], 1'b0} + {{2{h2_triple[9]}}, h2_triple};

  // Errors and their metric fields
  // A metric below 63 needs E[11:5] between -8 and 10 (E the error plus 48), which one range test
  // decides for the four metrics of the error. The other fields are E[9:5], the zero test of E[4:0]
  // and the low metric bits of E and of -E.
  for (genvar s = 0; s < 4; s++) begin : g_state
    for (genvar p = 0; p < 4; p++) begin : g_predecessor
      logic [11:0] step_error;
      logic [11:0] error;

      assign step_error = state_term[s] - predecessor_term[p];

      if (p == s) begin : g_diagonal
        assign error = first ? first_error[s] : step_error;
      end else begin : g_other
        assign error = step_error;
      end

      logic [4:0] low_negated;
      logic [6:0] window_offset;

      assign low_negated = 5'd0 - error[4:0];
      assign window_offset = error[11:5] + 7'd8;
      assign error_candidate[s][p] = {window_offset < 7'd19, error[9:5], error[4:0] == 5'd0, error[4:2],
                                      low_negated[4:2]};
    end
  end

  // Post-cursor sums of the survivors after this step, one per predecessor
  for (genvar q = 0; q < 4; q++) begin : g_isi
    logic [10:0] from_state;
    logic [10:0] from_decision;
    logic [10:0] from_history;

    assign from_state = post_cursor_3 ? multiple(coefficients.h3, coefficients.h3_triple, 2'(q)) : '0;
    assign from_decision = post_cursor_4 ? multiple(coefficients.h4, coefficients.h4_triple, decision[q]) : '0;
    assign from_history = post_cursor_5 ? multiple(coefficients.h5, coefficients.h5_triple, history[q]) : '0;
    assign isi_candidate[q] = from_state + from_decision + from_history;
  end

endmodule
