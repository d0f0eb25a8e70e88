// Sample port register at the west end of the spine

module dfse_sample_port (
  input  logic         clk,
  input  logic         reset_request,
  input  logic [599:0] smp_data,
  input  logic         smp_valid,
  output logic [599:0] word,
  output logic         valid
);

  logic reset_q;
  logic accept;
  logic [599:0] word_q;
  logic valid_q;

  // Local copy of the release stage, one cycle of wire from the centre
  always_ff @(posedge clk) begin
    reset_q <= reset_request;
  end

  // Invalid words and words that arrive in reset enter as zero samples
  assign accept = smp_valid & ~reset_q;

  always_ff @(posedge clk) begin
    word_q <= smp_data & {600{accept}};
    valid_q <= accept;
  end

  assign word = word_q;
  assign valid = valid_q;

endmodule
