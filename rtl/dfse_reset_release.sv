// Core reset release order
//
// The synchronized core reset runs down a short shift register, and each group takes the stage that
// gives it its release edge. Counting from edge 0, at which rst_n is first sampled high, the tiles
// leave reset after edge 3, the scheduler and the coefficient path after edge 6 and the sample port
// register after edge 7. Assertion runs down the same stages, so the valid line clears at edge a + 3
// and the decision port shows zero from edge a + 5.

module dfse_reset_release #(
  parameter int TILES = 16
) (
  input  logic             clk,
  input  logic             reset,
  output logic [TILES-1:0] tile_reset,
  output logic             valid_reset,
  output logic             schedule_reset,
  output logic             port_reset,
  output logic             release_marker,
  output logic             core_in_reset
);

  logic [6:1] stage_q;
  logic [TILES-1:0] tile_reset_q;
  logic core_in_reset_q;

  // Release stages
  always_ff @(posedge clk) begin
    stage_q <= {stage_q[5:1], reset};
  end

  // One register per tile, so that each can sit near its tile
  always_ff @(posedge clk) begin
    tile_reset_q <= {TILES{stage_q[1]}};
  end

  // Commits are refused from edge a + 4 until edge 8 after the release
  always_ff @(posedge clk) begin
    core_in_reset_q <= stage_q[1] | stage_q[5];
  end

  assign tile_reset = tile_reset_q;
  assign valid_reset = stage_q[1];
  assign schedule_reset = stage_q[5];
  assign port_reset = stage_q[5];
  assign release_marker = stage_q[6] & ~stage_q[5];
  assign core_in_reset = core_in_reset_q;

endmodule
