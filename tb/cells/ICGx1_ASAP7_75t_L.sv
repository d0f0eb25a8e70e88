// Behavioral model of the kit's clock gate cell, for the project's own simulations

module ICGx1_ASAP7_75t_L (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  logic enabled;

  // The enable passes while the clock is low and holds while it is high
  always_latch begin
    if (!CLK)
      enabled = ENA | SE;
  end

  assign GCLK = CLK & enabled;

endmodule
