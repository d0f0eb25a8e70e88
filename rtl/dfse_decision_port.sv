// Decision port register at the east end of the spine

module dfse_decision_port (
  input  logic         clk,
  input  logic [199:0] decisions,
  input  logic         valid,
  output logic [199:0] dec_data,
  output logic         dec_valid
);

  logic [199:0] data_q;
  logic valid_q;

  // Words without valid leave as zero
  always_ff @(posedge clk) begin
    data_q <= decisions & {200{valid}};
    valid_q <= valid;
  end

  assign dec_data = data_q;
  assign dec_valid = valid_q;

endmodule
