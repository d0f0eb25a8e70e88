// Decision collection: an OR of the tile outputs, the west half registered at mid-spine

module dfse_collect #(
  parameter int TILES = 16
) (
  input  logic                     clk,
  input  logic [TILES-1:0][199:0] tile_decisions,
  output logic [199:0]            decisions
);

  localparam int HALF = TILES / 2;

  logic [199:0] west_any;
  logic [199:0] east_any;
  logic [199:0] west_q;

  // Every tile drives zero outside its own words
  always_comb begin
    west_any = '0;
    for (int t = 0; t < HALF; t++) begin
      west_any = west_any | tile_decisions[t];
    end
  end

  always_comb begin
    east_any = '0;
    for (int t = HALF; t < TILES; t++) begin
      east_any = east_any | tile_decisions[t];
    end
  end

  // Mid-spine register
  always_ff @(posedge clk) begin
    west_q <= west_any;
  end

  assign decisions = west_q | east_any;

endmodule
