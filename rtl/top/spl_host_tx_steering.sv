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

  // Input register
  logic           input_valid;
  logic [63:0]    input_data;
  logic           input_upper_valid;
  logic           input_last;
  logic [1:0]     input_lane;

  // Per-lane frame state
  logic [3:0]     frame_open;
  logic [3:0]     dropping;
  logic [3:0]     beat_odd;
  logic [3:0][8:0] credit_due;

  logic           descriptor_beat;
  logic           drop_new;
  logic           drop_beat;
  logic           even_beat;
  logic           forward;
  logic [3:0]     steering_credit;

  // Register every beat at the port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s_axis_tready <= 1'b0;
      input_valid <= 1'b0;
    end else begin
      s_axis_tready <= stream_enable;
      input_valid <= s_axis_tvalid & s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= s_axis_tdata;
    input_upper_valid <= s_axis_upper_valid;
    input_last <= s_axis_tlast;
    input_lane <= s_axis_tdest;
  end

  // Drop a descriptor-only frame, and any frame whose descriptor finds its link down
  assign descriptor_beat = ~frame_open[input_lane];
  assign drop_new = descriptor_beat & (input_last | ~link_up[input_lane]);
  assign drop_beat = descriptor_beat ? drop_new : dropping[input_lane];
  assign even_beat = descriptor_beat | ~beat_odd[input_lane];
  assign forward = input_valid & ~drop_beat;

  always_comb begin
    steering_credit = 4'd0;
    steering_credit[input_lane] = input_valid & drop_beat & even_beat;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_open <= 4'd0;
      dropping <= 4'd0;
      beat_odd <= 4'd0;
      drop_frame <= 4'd0;
    end else begin
      drop_frame <= 4'd0;
      if (input_valid) begin
        frame_open[input_lane] <= ~input_last;
        dropping[input_lane] <= drop_beat & ~input_last;
        beat_odd[input_lane] <= ~beat_odd[input_lane] & ~input_last;
        drop_frame[input_lane] <= drop_new;
      end
    end
  end

  // Forward the beat to its lane's transmit buffer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 4'd0;
    end else begin
      beat_valid <= 4'd0;
      beat_valid[input_lane] <= forward;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= input_data;
    beat_upper_valid <= input_upper_valid;
    beat_last <= input_last;
  end

  assign busy = (beat_valid != 4'd0) | forward;

  // Merge the buffer's credit with the steering's own and return one word a cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_due <= '0;
      s_axis_credit <= 4'd0;
      spent_words <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        s_axis_credit[lane] <= credit_due[lane] != 9'd0;
        credit_due[lane] <= credit_due[lane] + {8'd0, buffer_credit[lane]} + {8'd0, steering_credit[lane]}
                          - {8'd0, credit_due[lane] != 9'd0};
        spent_words[lane] <= spent_words[lane] + {8'd0, input_valid & even_beat & (input_lane == 2'(lane))}
                           - {8'd0, s_axis_credit[lane]};
      end
    end
  end

endmodule
