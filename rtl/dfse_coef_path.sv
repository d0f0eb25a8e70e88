// Coefficient path from the committed copy to the tiles
//
// The committed set and its load marker run in step with the sample word: the west registers line
// up with the sample port register and the east registers with the mid-spine register. A marker
// goes out with word -1 at every release from reset, and with the word that the port captures two
// edges after an accepted commit.

module dfse_coef_path (
  input  logic        clk,
  input  logic        reset,
  input  logic        commit,
  input  logic        release_marker,
  input  logic [39:0] committed,
  output logic [39:0] west_data,
  output logic        west_load,
  output logic [39:0] east_data,
  output logic        east_load
);

  logic commit_seen_q;
  logic [39:0] west_data_q;
  logic west_load_q;
  logic [39:0] east_data_q;
  logic east_load_q;

  // The commit flag comes from axi_clk and is seen at two clk edges, so only its first counts
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_seen_q <= 1'b0;
    end else begin
      commit_seen_q <= commit & ~commit_seen_q;
    end
  end

  // West half, in step with the sample port register
  always_ff @(posedge clk) begin
    if (reset) begin
      west_load_q <= 1'b0;
    end else begin
      west_load_q <= commit_seen_q | release_marker;
    end
  end

  always_ff @(posedge clk) begin
    west_data_q <= committed;
  end

  // East half, in step with the mid-spine register
  always_ff @(posedge clk) begin
    if (reset) begin
      east_load_q <= 1'b0;
    end else begin
      east_load_q <= west_load_q;
    end
  end

  always_ff @(posedge clk) begin
    east_data_q <= west_data_q;
  end

  assign west_data = west_data_q;
  assign west_load = west_load_q;
  assign east_data = east_data_q;
  assign east_load = east_load_q;

endmodule
