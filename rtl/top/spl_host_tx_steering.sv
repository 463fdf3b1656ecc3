// Host transmit steering

module spl_host_tx_steering (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            stream_enable,
  input  logic [3:0]      link_up,

  input  logic [63:0]     s_axis_tdata,
  input  logic            s_axis_upper_valid,
  input  logic            s_axis_tlast,
  input  logic [1:0]      s_axis_tdest,
  input  logic            s_axis_tvalid,
  output logic            s_axis_tready,
  output logic [3:0]      s_axis_credit,

  output logic [3:0]      beat_valid,
  output logic [63:0]     beat_data,
  output logic            beat_upper_valid,
  output logic            beat_last,
  input  logic [3:0]      buffer_credit,

  output logic [3:0]      drop_frame,
  output logic [3:0][8:0] spent_words,
  output logic            busy
);

  // Per-lane frame state
  logic [3:0]     frame_open;
  logic [3:0]     dropping;
  logic [3:0]     beat_odd;
  logic [3:0][8:0] credit_due;

  // Pulses kept one cycle behind the port, as the steering's former input register set them
  logic [3:0]     drop_pending;
  logic [3:0]     drop_credit;
  logic [3:0]     spent_pulse;
  logic [3:0]     credit_taken;
  logic [1:0]     sent_delay;

  logic           accept;
  logic [1:0]     lane;
  logic           descriptor_beat;
  logic           drop_new;
  logic           drop_beat;
  logic           even_beat;
  logic           forward;

  // Open the port whenever the stream is enabled
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= stream_enable;
    end
  end

  // Decide each beat at the port: drop a descriptor-only frame, and any frame whose descriptor finds its link down
  assign accept = s_axis_tvalid & s_axis_tready;
  assign lane = s_axis_tdest;
  assign descriptor_beat = ~frame_open[lane];
  assign drop_new = descriptor_beat & (s_axis_tlast | ~link_up[lane]);
  assign drop_beat = descriptor_beat ? drop_new : dropping[lane];
  assign even_beat = descriptor_beat | ~beat_odd[lane];
  assign forward = accept & ~drop_beat;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_open <= 4'd0;
      dropping <= 4'd0;
      beat_odd <= 4'd0;
      drop_pending <= 4'd0;
      drop_frame <= 4'd0;
      drop_credit <= 4'd0;
      spent_pulse <= 4'd0;
    end else begin
      drop_pending <= 4'd0;
      drop_credit <= 4'd0;
      spent_pulse <= 4'd0;
      drop_frame <= drop_pending;
      if (accept) begin
        frame_open[lane] <= ~s_axis_tlast;
        dropping[lane] <= drop_beat & ~s_axis_tlast;
        beat_odd[lane] <= ~beat_odd[lane] & ~s_axis_tlast;
        drop_pending[lane] <= drop_new;
        drop_credit[lane] <= drop_beat & even_beat;
        spent_pulse[lane] <= even_beat;
      end
    end
  end

  // Launch the beat to its lane's transmit buffer, which captures it before any logic
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 4'd0;
    end else begin
      beat_valid <= 4'd0;
      beat_valid[lane] <= forward;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
    beat_upper_valid <= s_axis_upper_valid;
    beat_last <= s_axis_tlast;
  end

  // Stay busy until the buffer's empty flag, captured at the clock and reset unit, counts the beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sent_delay <= 2'd0;
    end else begin
      sent_delay <= {sent_delay[0], beat_valid != 4'd0};
    end
  end

  assign busy = forward | (beat_valid != 4'd0) | (sent_delay != 2'd0);

  // Merge the buffer's credit with the steering's own and return one word a cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_taken <= 4'd0;
      credit_due <= '0;
      s_axis_credit <= 4'd0;
      spent_words <= '0;
    end else begin
      credit_taken <= buffer_credit;
      for (int index = 0; index < 4; index++) begin
        s_axis_credit[index] <= credit_due[index] != 9'd0;
        credit_due[index] <= credit_due[index] + {8'd0, credit_taken[index]} + {8'd0, drop_credit[index]}
                           - {8'd0, credit_due[index] != 9'd0};
        spent_words[index] <= spent_words[index] + {8'd0, spent_pulse[index]} - {8'd0, s_axis_credit[index]};
      end
    end
  end

endmodule
