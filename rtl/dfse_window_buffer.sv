// Window buffer of one engine
//
// The first three samples of a window go from the tile's input register straight into the branch
// metrics, so the buffer holds samples 3 to W-1. The part of the window that lies in the engine's
// first word is written in the start cycle and the rest, if any, in the next cycle, each part through
// its own clock gate. Entry c holds sample c + 2, which the branch metrics read in step cycle c.

module dfse_window_buffer
  import dfse_tile_pkg::*;
#(
  parameter int OVERLAP = dfse_tile_pkg::OVERLAP,
  parameter int POSITION = 0
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_first,
  input  logic         write_second,
  input  logic [599:0] sample_word,
  input  logic [5:0]   read_index,
  output logic [5:0]   sample
);

  localparam int W = window_length(OVERLAP);
  localparam int REST = WORD_SAMPLES - POSITION;
  localparam int FIRST_PART = REST < W ? REST : W;

  logic [5:0] entry [1:W-3];

  // First word
  logic first_clk;

  dfse_clock_gate u_first_gate (
    .CLK(clk),
    .ENA(write_first),
    .SE(scan_en),
    .GCLK(first_clk)
  );

  for (genvar e = 1; e < FIRST_PART - 2; e++) begin : g_first
    logic [5:0] stored;

    always_ff @(posedge first_clk)
      stored <= sample_word[SAMPLE_BITS*(POSITION+e+2) +: SAMPLE_BITS];

    assign entry[e] = stored;
  end

  // Second word
  if (FIRST_PART < W) begin : g_second_word
    logic second_clk;

    dfse_clock_gate u_second_gate (
      .CLK(clk),
      .ENA(write_second),
      .SE(scan_en),
      .GCLK(second_clk)
    );

    for (genvar e = FIRST_PART - 2; e <= W - 3; e++) begin : g_second
      logic [5:0] stored;

      always_ff @(posedge second_clk)
        stored <= sample_word[SAMPLE_BITS*(e+2-FIRST_PART) +: SAMPLE_BITS];

      assign entry[e] = stored;
    end
  end

  // Read
  // The step counter runs from 0 to W + 2, past the buffer's last entry, in cycles whose sample
  // nothing uses. The read is bounded, so those cycles read zero and no index leaves the buffer.
  assign sample = read_index >= 6'd1 && read_index <= 6'(W - 3) ? entry[read_index] : '0;

endmodule
