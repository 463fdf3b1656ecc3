// Clock gate cell model for simulation

`timescale 1ns / 1ps

module ICGx2_ASAP7_75t_L (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latched;

  // Latch the enable while the clock is low, so the gated clock never glitches
  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
