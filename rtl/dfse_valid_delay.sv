// Valid delay line from the sample port register to the decision port register

module dfse_valid_delay #(
  parameter int LENGTH = 53
) (
  input  logic clk,
  input  logic reset,
  input  logic valid_in,
  output logic valid_out
);

  logic [LENGTH-1:0] line_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_q <= '0;
    end else begin
      line_q <= {line_q[LENGTH-2:0], valid_in};
    end
  end

  assign valid_out = line_q[LENGTH-1];

  initial begin
    assert (LENGTH >= 2);
  end

endmodule
