// Lane link state, clock gate and lane reset

module spl_link_state (
  input  logic core_clk,
  input  logic rx_clk,
  input  logic core_rst_n,
  input  logic tx_rst_n,
  input  logic rx_rst_n,
  input  logic test_mode,

  input  logic phy_rx_ready,
  input  logic cfg_enable,

  output logic gated_clk,
  output logic link_up,
  output logic link_reset_n
);

  logic       receive_reset_n;
  logic       core_reset_n;
  logic       link_ok;
  logic       link_down_seen;
  logic [3:0] link_delay;

  // Treat a transmit or receive reset as link down
  spl_reset_sync u_receive_reset (
    .clk           (rx_clk),
    .async_reset_n (rx_rst_n & tx_rst_n),
    .test_mode     (test_mode),
    .reset_n       (receive_reset_n)
  );

  always_ff @(posedge rx_clk) begin
    if (!receive_reset_n) begin
      link_ok <= 1'b0;
    end else begin
      link_ok <= phy_rx_ready;
    end
  end

  // Synchronize link down, so that core reset presets the chain to link up
  spl_sync u_down_sync (
    .clk      (core_clk),
    .reset_n  (core_reset_n),
    .data_in  (~link_ok),
    .data_out (link_down_seen)
  );

  // Delay the enable by four cycles, counting a disabled lane as down
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      link_delay <= 4'b1111;
    end else begin
      link_delay <= {link_delay[2:0], ~link_down_seen & cfg_enable};
    end
  end

  // Drive the gate straight from the last stage
  assign link_up = link_delay[3];

  spl_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (link_up),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // Check that the gate follows the link four cycles late, unless the core reset presets the chain
  lane_gate_closes_on_link_down: assert property (@(negedge core_clk) disable iff (!core_rst_n | test_mode)
    $past(~(~link_down_seen & cfg_enable) & core_reset_n, 4) & $past(core_reset_n, 3) & $past(core_reset_n, 2)
      & $past(core_reset_n) |=> !gated_clk);
  lane_gate_opens_on_link_up: assert property (@(negedge core_clk) disable iff (!core_rst_n | test_mode)
    $past(~link_down_seen & cfg_enable & core_reset_n, 4) & $past(core_reset_n, 3) & $past(core_reset_n, 2)
      & $past(core_reset_n) |=> gated_clk);

  // Release the core reset on the gated clock; core_rst_n asserts it at once
  spl_reset_sync u_core_reset (
    .clk           (gated_clk),
    .async_reset_n (core_rst_n),
    .test_mode     (test_mode),
    .reset_n       (core_reset_n)
  );

  // Hold the lane in reset while either end of the chain shows link down
  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      link_reset_n <= 1'b0;
    end else begin
      link_reset_n <= link_delay[0] & link_delay[3];
    end
  end

endmodule
