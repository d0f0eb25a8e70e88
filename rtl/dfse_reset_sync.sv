// Two-flop reset synchronizer

module dfse_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic capture_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    capture_q <= reset_n;
    sync_q <= capture_q;
  end

  assign reset = ~sync_q;

endmodule
