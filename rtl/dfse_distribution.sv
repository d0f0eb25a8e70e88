// Mid-spine sample register for the east half

module dfse_distribution (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [599:0] west_word,
  output logic [599:0] east_word
);

  logic gated_clk;
  logic [599:0] word_q;

  // Runs only for the words that east tiles read
  dfse_clock_gate u_gate (
    .CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    word_q <= west_word;
  end

  assign east_word = word_q;

endmodule
