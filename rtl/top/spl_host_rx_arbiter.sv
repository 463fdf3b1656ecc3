// Host receive arbiter

module spl_host_rx_arbiter (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              stream_enable,

  input  logic [3:0]        head_valid,
  input  logic [3:0][127:0] head_data,
  input  logic [3:0]        head_last,
  input  logic [3:0][1:0]   head_last_slot,
  input  logic [3:0]        head_bad,
  output logic [3:0]        head_pop,

  output logic [63:0]       m_axis_tdata,
  output logic [7:0]        m_axis_tkeep,
  output logic              m_axis_tlast,
  output logic [1:0]        m_axis_tid,
  output logic              m_axis_tuser,
  output logic              m_axis_tvalid,
  input  logic              m_axis_tready
);

  // Word in progress
  logic              in_word;
  logic [1:0]        word_lane;
  logic [3:0]        priority_mask;

  // Skid register, so that m_axis_tready reaches no decision that pops a lane
  logic              skid_valid;
  logic [63:0]       skid_data;
  logic [7:0]        skid_keep;
  logic              skid_last;
  logic              skid_user;
  logic [1:0]        skid_lane;

  logic [3:0]        masked_request;
  logic [3:0]        grant;
  logic [1:0]        pick;
  logic              start_word;
  logic              produce;
  logic [1:0]        beat_lane;
  logic              beat_is_last;
  logic [1:0]        beat_end_slot;
  logic              single_beat;
  logic [63:0]       beat_data;
  logic [7:0]        beat_keep;
  logic              beat_last;
  logic              beat_user;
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

  // Send a word as two beats from its lane's head register, then pop it
  assign start_word = ~in_word & stream_enable & (head_valid != 4'd0);
  assign produce = ~skid_valid & (in_word | start_word);
  assign beat_lane = in_word ? word_lane : pick;
  assign beat_is_last = head_last[beat_lane];
  assign beat_end_slot = head_last_slot[beat_lane];
  assign single_beat = beat_is_last & ~beat_end_slot[1];

  always_comb begin
    head_pop = 4'd0;
    head_pop[beat_lane] = produce & (in_word | single_beat);
  end

  // Build the beat
  always_comb begin
    if (in_word) begin
      beat_data = head_data[beat_lane][127:64];
      beat_keep = (beat_is_last & (beat_end_slot == 2'd2)) ? 8'h0F : 8'hFF;
      beat_last = beat_is_last;
    end else begin
      beat_data = head_data[beat_lane][63:0];
      beat_keep = (beat_is_last & (beat_end_slot == 2'd0)) ? 8'h0F : 8'hFF;
      beat_last = single_beat;
    end
    beat_user = beat_last & head_bad[beat_lane];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_word <= 1'b0;
      word_lane <= 2'd0;
      priority_mask <= 4'hF;
    end else if (produce) begin
      in_word <= ~in_word & ~single_beat;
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
      skid_data <= beat_data;
      skid_keep <= beat_keep;
      skid_last <= beat_last;
      skid_user <= beat_user;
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
      m_axis_tkeep <= skid_keep;
      m_axis_tlast <= skid_last;
      m_axis_tuser <= skid_user;
      m_axis_tid <= skid_lane;
    end else if (output_free & produce) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tkeep <= beat_keep;
      m_axis_tlast <= beat_last;
      m_axis_tuser <= beat_user;
      m_axis_tid <= beat_lane;
    end else if (output_free) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      m_axis_tdata <= skid_valid ? skid_data : beat_data;
    end
  end

endmodule
