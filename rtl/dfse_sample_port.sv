// Sample port register at the west end of the spine

module dfse_sample_port (
  input  logic         clk,
  input  logic         reset_request,
  input  logic [599:0] smp_data,
  input  logic         smp_valid,
  output logic [599:0] word,
  output logic         valid
);

  localparam int GROUPS = 20;
  localparam int GROUP_BITS = 600 / GROUPS;

  logic reset_q;
  logic accept;
  logic [599:0] word_q;
  logic [GROUPS-1:0] valid_q;

  // Local copy of the release stage, one cycle of wire from the centre
  always_ff @(posedge clk) begin
    reset_q <= reset_request;
  end

  // Samples go straight from the pins into the register, since they arrive late in the cycle and
  // must also meet hold at FF. Invalid words and words that arrive in reset are zeroed after the
  // register instead, by twenty copies of the valid flag, each masking five samples.
  assign accept = smp_valid & ~reset_q;

  always_ff @(posedge clk) begin
    word_q <= smp_data;
    valid_q <= {GROUPS{accept}};
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_mask
    assign word[g*GROUP_BITS +: GROUP_BITS] = word_q[g*GROUP_BITS +: GROUP_BITS] & {GROUP_BITS{valid_q[g]}};
  end

  assign valid = valid_q[0];

endmodule
