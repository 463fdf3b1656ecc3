// Quad scan shift testbench

`timescale 1ns / 1ps

module quad_shift_tb;

  logic       clock = 1'b0;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  // Run every clock at 10 ns
  always #5 clock = ~clock;

  // Leave resets and functional inputs unknown, since shift must not depend on them
  ecrins_spl dut (
    .core_clk   (clock),
    .tx_clk     (clock),
    .rx_clk0    (clock),
    .rx_clk1    (clock),
    .rx_clk2    (clock),
    .rx_clk3    (clock),
    .core_rst_n (1'bx),
    .tx_rst_n   (1'bx),
    .rx_rst_n0  (1'bx),
    .rx_rst_n1  (1'bx),
    .rx_rst_n2  (1'bx),
    .rx_rst_n3  (1'bx),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shift_check #(.CHAINS(9)) check (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
