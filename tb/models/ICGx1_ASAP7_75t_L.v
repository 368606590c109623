// ----------------------------------------------------------------
// ICGx1_ASAP7_75t_L.v : simulation model of the clock gate cell
// ----------------------------------------------------------------

module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  // Transparent while CLK is low, so an enable that changes at the
  // rising edge reaches the gate only in the next cycle.
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
