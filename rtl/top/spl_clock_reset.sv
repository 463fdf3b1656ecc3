// Top clock and reset unit

module spl_clock_reset (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       test_mode,

  input  logic [3:0] link_up,
  input  logic [3:0] rx_buffer_empty,
  input  logic [3:0] tx_buffer_empty,
  input  logic       steering_busy,

  output logic       core_reset_n,
  output logic       buffer_clk
);

  logic       buffer_clock_enable;
  logic [3:0] rx_empty_taken;
  logic [3:0] tx_empty_taken;
  logic [3:0] link_up_taken;

  spl_reset_sync u_core_reset (
    .clk           (core_clk),
    .async_reset_n (core_rst_n),
    .test_mode     (test_mode),
    .reset_n       (core_reset_n)
  );

  // Close the buffer region only when every link is down, every buffer is empty and no beat is on its
  // way to a transmit buffer. Reset opens it, so the buffers see their synchronous reset.
  // The empty flags come from the clusters, so they are captured before the enable reads them, and link_up
  // counts one cycle longer to cover a lane's last dword while that capture lags.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rx_empty_taken <= 4'hF;
      tx_empty_taken <= 4'hF;
      link_up_taken <= 4'd0;
      buffer_clock_enable <= 1'b1;
    end else begin
      rx_empty_taken <= rx_buffer_empty;
      tx_empty_taken <= tx_buffer_empty;
      link_up_taken <= link_up;
      buffer_clock_enable <= (link_up != 4'd0) | (link_up_taken != 4'd0) | (rx_empty_taken != 4'hF)
                           | (tx_empty_taken != 4'hF) | steering_busy;
    end
  end

  // Drive the gate straight from the enable flop
  spl_clock_gate u_buffer_gate (
    .clk         (core_clk),
    .enable      (buffer_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (buffer_clk)
  );

  // Check that the gate follows its condition one cycle late, and that reset opens it
  buffer_gate_closes_when_idle: assert property (@(negedge core_clk) disable iff (!core_rst_n | test_mode)
    $past(core_reset_n & (link_up == 4'd0) & (link_up_taken == 4'd0) & (rx_empty_taken == 4'hF) & (tx_empty_taken == 4'hF)
          & ~steering_busy) |=> !buffer_clk);
  buffer_gate_opens_when_busy: assert property (@(negedge core_clk) disable iff (!core_rst_n | test_mode)
    $past(~core_reset_n | (link_up != 4'd0) | (link_up_taken != 4'd0) | (rx_empty_taken != 4'hF) | (tx_empty_taken != 4'hF)
          | steering_busy) |=> buffer_clk);

endmodule
