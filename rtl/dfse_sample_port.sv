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
  logic reset_seen_q;
  logic [599:0] word_q;
  logic [GROUPS-1:0] valid_q;

  // Local copy of the release stage, one cycle of wire from the centre
  always_ff @(posedge clk) begin
    reset_q <= reset_request;
  end

  // Samples and the valid flag go straight from the pins into the registers, since they arrive late
  // in the cycle and must also meet hold at FF: smp_valid meets no gate before its registers. The
  // reset stage is registered beside them, so a word that arrives in reset is dropped after the
  // registers, as smp_valid & ~reset_q would drop it before them. Invalid and dropped words are
  // zeroed after the register, by twenty copies of the valid flag, each masking five samples.
  always_ff @(posedge clk) begin
    word_q <= smp_data;
    valid_q <= {GROUPS{smp_valid}};
    reset_seen_q <= reset_q;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_mask
    logic keep;

    assign keep = valid_q[g] & ~reset_seen_q;
    assign word[g*GROUP_BITS +: GROUP_BITS] = word_q[g*GROUP_BITS +: GROUP_BITS] & {GROUP_BITS{keep}};
  end

  assign valid = valid_q[0] & ~reset_seen_q;

endmodule
