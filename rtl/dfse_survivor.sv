// Survivor memory of one engine, a register exchange one step behind the trellis
//
// Each state keeps the K kept symbols of its survivor, Gray coded, at fixed positions. With the
// decisions registered a cycle after the add-compare-select, every state copies its chosen
// predecessor's symbols, and the position of the step being exchanged takes the state's own symbol.
// A position is clocked from the step that first writes it to the window's last exchange, through a
// clock gate of its own.

module dfse_survivor
  import dfse_tile_pkg::*;
#(
  parameter int OVERLAP = dfse_tile_pkg::OVERLAP
) (
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic [5:0]                        cycle,
  input  logic [1:0]                        decision [4],
  output logic [2*kept_length(OVERLAP)-1:0] path [4]
);

  localparam int W = window_length(OVERLAP);
  localparam int K = kept_length(OVERLAP);
  localparam int WARM_UP = warm_up_length(OVERLAP);
  localparam logic [1:0] GRAY [4] = '{2'b00, 2'b01, 2'b11, 2'b10};

  logic [1:0] symbol [4][K];

  for (genvar i = 0; i < K; i++) begin : g_position
    // Step WARM_UP + i is exchanged in cycle WARM_UP + i + 2
    localparam logic [5:0] FIRST_CYCLE = 6'(WARM_UP + i + 2);

    logic position_clk;
    logic opening;

    dfse_clock_gate u_gate (
      .CLK(clk),
      .ENA(cycle >= FIRST_CYCLE && cycle <= 6'(W)),
      .SE(scan_en),
      .GCLK(position_clk)
    );

    assign opening = cycle == FIRST_CYCLE;

    logic [1:0] stored [4];

    for (genvar s = 0; s < 4; s++) begin : g_state
      always_ff @(posedge position_clk)
        stored[s] <= opening ? GRAY[s] : stored[decision[s]];

      assign symbol[s][i] = stored[s];
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < K; i++)
        path[s][2*i +: 2] = symbol[s][i];
    end
  end

endmodule
