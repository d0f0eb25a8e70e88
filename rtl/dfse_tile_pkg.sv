// Window sizes, engine placement and the coefficient set of the tile

package dfse_tile_pkg;

  // Window overlap, 12 or 18
  // Both values are supported. 12 was taken because its tile came nearest the planned size at the
  // first synthesis.
  localparam int OVERLAP = 12;

  localparam int ENGINES = 10;
  localparam int WORD_SAMPLES = 100;
  localparam int SAMPLE_BITS = 6;

  // Window lengths
  function automatic int window_length(input int overlap);
    return overlap * 8 / 3;
  endfunction

  function automatic int kept_length(input int overlap);
    return overlap * 5 / 3;
  endfunction

  function automatic int warm_up_length(input int overlap);
    return overlap / 2 + 1;
  endfunction

  // Round of the tile: P words between strobes, Q output words
  function automatic int round_length(input int overlap);
    return overlap * 8 / 3;
  endfunction

  function automatic int output_words(input int overlap);
    return overlap / 6;
  endfunction

  // First sample of an engine's window, counted in symbols from the start of the tile's first word
  function automatic int first_symbol(input int overlap, input int engine);
    return WORD_SAMPLES + kept_length(overlap) * engine - warm_up_length(overlap);
  endfunction

  // Kept symbol of an engine, counted the same way
  function automatic int kept_symbol(input int overlap, input int engine, input int index);
    return WORD_SAMPLES + kept_length(overlap) * engine + index;
  endfunction

  // Coefficient set as a bank holds it, with the triples that the branch metrics select from
  typedef struct packed {
    logic [9:0] h5_triple;
    logic [7:0] h5;
    logic [9:0] h4_triple;
    logic [7:0] h4;
    logic [9:0] h3_triple;
    logic [7:0] h3;
    logic [7:0] h2;
    logic [7:0] alpha;
  } coef_set_t;

endpackage
