// Lane scan shift testbench

`timescale 1ns / 1ps

module lane_shift_tb;

  logic       clock = 1'b0;
  logic [5:0] scan_in;
  logic [5:0] scan_out;

  // Run every clock at 10 ns
  always #5 clock = ~clock;

  // Leave resets and functional inputs unknown, since shift must not depend on them
  spl_lane dut (
    .core_clk   (clock),
    .tx_clk     (clock),
    .rx_clk     (clock),
    .core_rst_n (1'bx),
    .tx_rst_n   (1'bx),
    .rx_rst_n   (1'bx),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .lane_id    (2'bxx)
  );

  scan_shift_check #(.CHAINS(6)) check (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
