// Hardened tile of jadeite-dfse: ten window engines behind the tile's own pin registers
//
// The tile follows its strobe. The strobe's word and the Q + 1 words after it pass the input
// register, engine j starts in the cycle in which its first word is there, and the output register
// takes output word r (r = 1 to Q, counted from the strobe's word) W + 2 cycles after input word r.
// Coefficient sets go into the idle one of two banks, and a window uses the set of the last marker
// at or before its first word.

module dfse_tile
  import dfse_tile_pkg::*;
#(
  parameter int OVERLAP = dfse_tile_pkg::OVERLAP
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [599:0] smp_data,
  input  logic         smp_start,
  input  logic [39:0]  coef_data,
  input  logic         coef_load,
  output logic [199:0] dec_data,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int K = kept_length(OVERLAP);
  localparam int P = round_length(OVERLAP);
  localparam int Q = output_words(OVERLAP);

  // Pin registers
  logic reset;
  logic strobe;
  logic marker;
  logic [39:0] coef_word;

  always_ff @(posedge clk) begin
    reset <= rst;
    strobe <= smp_start;
    marker <= coef_load;
    coef_word <= coef_data;
  end

  // Round schedule
  // started[r] is high r cycles after the strobe's word reached the input register. phase counts
  // the cycles of the round from the strobe and wraps at P, where the next strobe is due. A round's
  // output words come out in the next round, so armed tells whether the last round had a strobe.
  logic [Q-1:0] started;
  logic [Q-1:1] started_late;
  logic [5:0] phase;
  logic running;
  logic round_started;
  logic armed;

  assign started = {started_late, strobe & ~reset};

  always_ff @(posedge clk) begin
    if (reset) begin
      started_late <= '0;
      phase <= '0;
      running <= 1'b0;
      round_started <= 1'b0;
      armed <= 1'b0;
    end else begin
      started_late <= started[Q-2:0];
      if (started[0])
        phase <= 6'd1;
      else if (phase == 6'(P - 1))
        phase <= '0;
      else
        phase <= phase + 6'd1;
      if (started[0])
        running <= 1'b1;
      if (started[0])
        round_started <= 1'b1;
      else if (phase == 6'(P - 1))
        round_started <= 1'b0;
      if (!started[0] && phase == 6'(P - 1))
        armed <= round_started;
    end
  end

  // Input register
  // It takes the words at and after a strobe and the word at which the next strobe is due. In reset
  // and until the first strobe after it, it takes every word, since that strobe cannot be foreseen.
  logic sample_enable;
  logic sample_clk;
  logic [599:0] sample_word;

  assign sample_enable = reset || !running || started[0] || (phase >= 6'd1 && phase <= 6'(Q)) || phase == 6'(P - 1);

  dfse_clock_gate u_sample_gate (
    .CLK(clk),
    .ENA(sample_enable),
    .SE(scan_en),
    .GCLK(sample_clk)
  );

  // The sample pins pass an AND with the register's enable, so that the wires and hold buffers
  // behind them switch only in the cycles whose word the register takes.
  logic [599:0] sample_taken;

  assign sample_taken = smp_data & {600{sample_enable}};

  always_ff @(posedge sample_clk)
    sample_word <= sample_taken;

  // Coefficient banks
  // A marker writes its set into the bank that is not the newest. The set a window starting now
  // uses is the marker's own when one is in the register, else the newest bank's. Engines start
  // only out of reset, so the start set need not wait for the reset.
  logic load;
  logic newest;
  coef_set_t incoming;
  coef_set_t bank [2];

  assign load = marker & ~reset;

  always_ff @(posedge clk) begin
    if (reset)
      newest <= 1'b0;
    else if (load)
      newest <= !newest;
  end

  assign incoming.alpha = coef_word[7:0];
  assign incoming.h2 = coef_word[15:8];
  assign incoming.h3 = coef_word[23:16];
  assign incoming.h4 = coef_word[31:24];
  assign incoming.h5 = coef_word[39:32];
  assign incoming.h3_triple = {{2{coef_word[23]}}, coef_word[23:16]} + {coef_word[23], coef_word[23:16], 1'b0};
  assign incoming.h4_triple = {{2{coef_word[31]}}, coef_word[31:24]} + {coef_word[31], coef_word[31:24], 1'b0};
  assign incoming.h5_triple = {{2{coef_word[39]}}, coef_word[39:32]} + {coef_word[39], coef_word[39:32], 1'b0};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_clk;

    dfse_clock_gate u_bank_gate (
      .CLK(clk),
      .ENA(load && newest != 1'(b)),
      .SE(scan_en),
      .GCLK(bank_clk)
    );

    coef_set_t stored;

    always_ff @(posedge bank_clk)
      stored <= incoming;

    assign bank[b] = stored;
  end

  logic start_bank;
  logic [7:0] start_alpha;

  assign start_bank = marker ? !newest : newest;
  assign start_alpha = marker ? coef_word[7:0] : bank[newest].alpha;

  // Engines
  // Each engine has a start register of its own, since the start drives the selects of its whole
  // start cycle. An engine that starts with the strobe's word takes the strobe pin itself, and its
  // step counter keeps it idle in reset.
  logic [2*K-1:0] result [ENGINES];

  for (genvar j = 0; j < ENGINES; j++) begin : g_engine
    localparam int FIRST_WORD = first_symbol(OVERLAP, j) / WORD_SAMPLES;

    logic start;

    if (FIRST_WORD == 0) begin : g_strobe_word
      always_ff @(posedge clk)
        start <= smp_start;
    end else begin : g_later_word
      always_ff @(posedge clk) begin
        if (reset)
          start <= 1'b0;
        else
          start <= started[FIRST_WORD-1];
      end
    end

    dfse_engine #(
      .OVERLAP(OVERLAP),
      .INDEX(j)
    ) u_engine (
      .clk(clk),
      .rst(reset),
      .scan_en(scan_en),
      .start(start),
      .sample_word(sample_word),
      .bank(bank),
      .start_bank(start_bank),
      .start_alpha(start_alpha),
      .result(result[j])
    );
  end

  // Output assembly
  // Output word r is due in round cycle r + 2 of the round after its windows started.
  logic [Q:1] word_select;
  logic [199:0] word_bits [1:Q];
  logic [199:0] next_output;

  always_ff @(posedge clk) begin
    if (reset)
      word_select <= '0;
    else begin
      for (int r = 1; r <= Q; r++)
        word_select[r] <= armed && !started[0] && phase == 6'(r + 1);
    end
  end

  always_comb begin
    for (int r = 1; r <= Q; r++)
      word_bits[r] = '0;
    for (int j = 0; j < ENGINES; j++) begin
      for (int i = 0; i < K; i++)
        word_bits[kept_symbol(OVERLAP, j, i) / WORD_SAMPLES][2*(kept_symbol(OVERLAP, j, i) % WORD_SAMPLES) +: 2] = result[j][2*i +: 2];
    end
  end

  always_comb begin
    next_output = '0;
    for (int r = 1; r <= Q; r++)
      next_output = next_output | ({200{word_select[r] & ~reset}} & word_bits[r]);
  end

  // Output register, clocked for the output words, the zero word after them and in reset
  logic output_busy;
  logic output_clk;

  always_ff @(posedge clk) begin
    if (reset)
      output_busy <= 1'b0;
    else
      output_busy <= |word_select;
  end

  dfse_clock_gate u_output_gate (
    .CLK(clk),
    .ENA(|word_select || output_busy || reset),
    .SE(scan_en),
    .GCLK(output_clk)
  );

  always_ff @(posedge output_clk)
    dec_data <= next_output;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
