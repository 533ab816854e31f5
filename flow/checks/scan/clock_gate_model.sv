// Latch-based model of the kit's clock gate.
module scan_clock_gate (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
