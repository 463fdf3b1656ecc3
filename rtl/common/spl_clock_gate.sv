// Clock gate

module spl_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx2_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

  // Check each edge against the enable latched in the low phase before it. Sampling on the falling
  // edge sees the gated clock's high phase, and the first attempt checks the second edge only.
  closed_gate_passes_no_edge: assert property (@(negedge clk) !(enable | test_enable) |=> !gated_clk);
  open_gate_passes_every_edge: assert property (@(negedge clk) (enable | test_enable) |=> gated_clk);

endmodule
