// Window scheduler
//
// A modulo-ROUND counter holds the number of the word that the sample port register captures at the
// next edge. Each tile's strobe is registered from it, high while the tile's first word is at the
// tile's pins: west tiles see the word straight from the port register, east tiles one cycle later
// through the mid-spine register. The same counter opens the mid-spine clock gate for the east
// half's words.

module dfse_scheduler #(
  parameter int ROUND = 48,
  parameter int TILE_WORDS = 3,
  parameter int TILES = 16
) (
  input  logic             clk,
  input  logic             reset,
  output logic [TILES-1:0] start,
  output logic             east_enable
);

  localparam int HALF = TILES / 2;
  localparam logic [5:0] LAST_WORD = 6'(ROUND - 1);
  localparam logic [5:0] EAST_FIRST_WORD = 6'(TILE_WORDS * HALF - 1);

  logic [5:0] next_word_q;
  logic [TILES-1:0] start_q;
  logic east_enable_q;

  // Word counter, at the last word of a round while in reset
  always_ff @(posedge clk) begin
    if (reset) begin
      next_word_q <= LAST_WORD;
    end else if (next_word_q == LAST_WORD) begin
      next_word_q <= '0;
    end else begin
      next_word_q <= next_word_q + 6'd1;
    end
  end

  // Tile strobes
  for (genvar t = 0; t < TILES; t++) begin : g_start
    localparam int FIRST_WORD = (TILE_WORDS * t + ROUND - 1) % ROUND;
    localparam int DELAY = (t < HALF) ? 0 : 1;
    localparam logic [5:0] MATCH = 6'((FIRST_WORD + DELAY) % ROUND);

    always_ff @(posedge clk) begin
      if (reset) begin
        start_q[t] <= 1'b0;
      end else begin
        start_q[t] <= next_word_q == MATCH;
      end
    end
  end

  // Mid-spine clock enable, one cycle ahead of the capture
  always_ff @(posedge clk) begin
    if (reset) begin
      east_enable_q <= 1'b0;
    end else begin
      east_enable_q <= (next_word_q >= EAST_FIRST_WORD) | (next_word_q == 6'd0);
    end
  end

  assign start = start_q;
  assign east_enable = east_enable_q;

  initial begin
    assert (ROUND <= 64);
    assert (TILE_WORDS * TILES == ROUND);
  end

endmodule
