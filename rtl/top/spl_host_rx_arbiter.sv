// Host receive arbiter

module spl_host_rx_arbiter (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             stream_enable,

  input  logic [3:0]       head_valid,
  input  logic [3:0][63:0] head_beat,
  input  logic [3:0]       head_beat_last,
  input  logic [3:0]       head_beat_upper,
  input  logic [3:0]       head_beat_bad,
  input  logic [3:0]       head_second,
  output logic [3:0]       head_take,

  output logic [63:0]      m_axis_tdata,
  output logic [7:0]       m_axis_tkeep,
  output logic             m_axis_tlast,
  output logic [1:0]       m_axis_tid,
  output logic             m_axis_tuser,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready
);

  // Word in progress
  logic              in_word;
  logic [1:0]        word_lane;
  logic [3:0]        priority_mask;

  // Skid register, so that m_axis_tready reaches no decision that takes a beat from a lane
  logic              skid_valid;
  logic [63:0]       skid_data;
  logic              skid_upper;
  logic              skid_last;
  logic              skid_user;
  logic [1:0]        skid_lane;

  logic [3:0]        masked_request;
  logic [3:0]        grant;
  logic [1:0]        pick;
  logic              start_word;
  logic              produce;
  logic [1:0]        beat_lane;
  logic              beat_final;
  logic              output_free;

  // Pick the next lane round robin, from registered state only
  assign masked_request = head_valid & priority_mask;

  always_comb begin
    grant = 4'd0;
    if (masked_request != 4'd0) begin
      grant = masked_request & (~masked_request + 4'd1);
    end else begin
      grant = head_valid & (~head_valid + 4'd1);
    end
  end

  always_comb begin
    pick = 2'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (grant[lane]) begin
        pick = 2'(lane);
      end
    end
  end

  // Take both beats of a word from its lane before moving on
  assign start_word = ~in_word & stream_enable & (head_valid != 4'd0);
  assign produce = ~skid_valid & (in_word | start_word);
  assign beat_lane = in_word ? word_lane : pick;
  assign beat_final = head_second[beat_lane] | head_beat_last[beat_lane];

  always_comb begin
    head_take = 4'd0;
    head_take[beat_lane] = produce;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_word <= 1'b0;
      word_lane <= 2'd0;
      priority_mask <= 4'hF;
    end else if (produce) begin
      in_word <= ~beat_final;
      word_lane <= beat_lane;
      if (start_word) begin
        priority_mask <= ~((grant << 1) - 4'd1);
      end
    end
  end

  // Load the output register, from the skid register first
  assign output_free = ~m_axis_tvalid | m_axis_tready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid & output_free) begin
      skid_valid <= 1'b0;
    end else if (produce & ~output_free) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (produce & ~output_free) begin
      skid_data <= head_beat[beat_lane];
      skid_upper <= head_beat_upper[beat_lane];
      skid_last <= head_beat_last[beat_lane];
      skid_user <= head_beat_bad[beat_lane];
      skid_lane <= beat_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tkeep <= 8'd0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
      m_axis_tid <= 2'd0;
    end else if (output_free & skid_valid) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tkeep <= skid_upper ? 8'hFF : 8'h0F;
      m_axis_tlast <= skid_last;
      m_axis_tuser <= skid_user;
      m_axis_tid <= skid_lane;
    end else if (output_free & produce) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tkeep <= head_beat_upper[beat_lane] ? 8'hFF : 8'h0F;
      m_axis_tlast <= head_beat_last[beat_lane];
      m_axis_tuser <= head_beat_bad[beat_lane];
      m_axis_tid <= beat_lane;
    end else if (output_free) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      m_axis_tdata <= skid_valid ? skid_data : head_beat[beat_lane];
    end
  end

endmodule
