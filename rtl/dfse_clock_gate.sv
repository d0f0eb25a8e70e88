// Clock gate: the kit's integrated gate, with its pins, open while ENA or SE is high

module dfse_clock_gate (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  ICGx1_ASAP7_75t_L u_cell (
    .ENA(ENA),
    .SE(SE),
    .CLK(CLK),
    .GCLK(GCLK)
  );

endmodule
