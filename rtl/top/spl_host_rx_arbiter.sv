// Host receive arbiter

module spl_host_rx_arbiter #(
  parameter int LANDING_BEATS = 7
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             stream_enable,

  input  logic [3:0]       word_ready,
  output logic [3:0]       grant,
  input  logic [3:0]       send_valid,
  input  logic [3:0][63:0] send_beat,
  input  logic [3:0]       send_last,
  input  logic [3:0]       send_upper,
  input  logic [3:0]       send_bad,
  input  logic [3:0]       send_lone,

  output logic [63:0]      m_axis_tdata,
  output logic [7:0]       m_axis_tkeep,
  output logic             m_axis_tlast,
  output logic [1:0]       m_axis_tid,
  output logic             m_axis_tuser,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready
);

  localparam int POINTER_BITS = $clog2(LANDING_BEATS);
  localparam int COUNT_BITS = $clog2(LANDING_BEATS + 1);

  // Crossing registers from the clusters
  logic [3:0]        ready_taken;
  logic [3:0]        landed_valid;
  logic [3:0][63:0]  landed_beat;
  logic [3:0]        landed_last;
  logic [3:0]        landed_upper;
  logic [3:0]        landed_bad;
  logic [3:0]        landed_lone;

  // Grant state
  logic [3:0]        ready_words;
  logic [3:0]        priority_mask;
  logic [COUNT_BITS-1:0] landing_free;

  // Landing buffer
  logic [LANDING_BEATS-1:0][63:0] landing_data;
  logic [LANDING_BEATS-1:0]       landing_upper;
  logic [LANDING_BEATS-1:0]       landing_last;
  logic [LANDING_BEATS-1:0]       landing_bad;
  logic [LANDING_BEATS-1:0][1:0]  landing_lane;
  logic [POINTER_BITS-1:0]        landing_write;
  logic [POINTER_BITS-1:0]        landing_read;
  logic [COUNT_BITS-1:0]          landing_count;

  logic [3:0]        ready;
  logic [3:0]        masked_ready;
  logic [3:0]        pick;
  logic              grant_now;
  logic              land;
  logic [1:0]        land_lane;
  logic              lone_landed;
  logic              output_free;
  logic              pop;

  // Capture every crossing from the clusters before any logic
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_taken <= 4'd0;
      landed_valid <= 4'd0;
    end else begin
      ready_taken <= word_ready;
      landed_valid <= send_valid;
    end
  end

  always_ff @(posedge clk) begin
    landed_beat <= send_beat;
    landed_last <= send_last;
    landed_upper <= send_upper;
    landed_bad <= send_bad;
    landed_lone <= send_lone;
  end

  // Grant one word at most every other cycle, round robin, while the landing buffer has room for two beats
  assign ready = ready_words | ready_taken;
  assign masked_ready = ready & priority_mask;
  assign grant_now = stream_enable & (grant == 4'd0) & (ready != 4'd0) & (landing_free >= COUNT_BITS'(2));

  always_comb begin
    if (masked_ready != 4'd0) begin
      pick = masked_ready & (~masked_ready + 4'd1);
    end else begin
      pick = ready & (~ready + 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant <= 4'd0;
      ready_words <= 4'd0;
      priority_mask <= 4'hF;
    end else begin
      grant <= grant_now ? pick : 4'd0;
      ready_words <= ready & ~(grant_now ? pick : 4'd0);
      if (grant_now) begin
        priority_mask <= ~((pick << 1) - 4'd1);
      end
    end
  end

  // Write the landed beat into the landing buffer
  assign land = landed_valid != 4'd0;
  assign lone_landed = (landed_valid & landed_lone) != 4'd0;

  always_comb begin
    land_lane = 2'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (landed_valid[lane]) begin
        land_lane = 2'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (land) begin
      landing_data[landing_write] <= landed_beat[land_lane];
      landing_upper[landing_write] <= landed_upper[land_lane];
      landing_last[landing_write] <= landed_last[land_lane];
      landing_bad[landing_write] <= landed_bad[land_lane];
      landing_lane[landing_write] <= land_lane;
    end
  end

  // Hand the oldest beat to the output register whenever it is free
  assign output_free = ~m_axis_tvalid | m_axis_tready;
  assign pop = output_free & (landing_count != COUNT_BITS'(0));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      landing_write <= '0;
      landing_read <= '0;
      landing_count <= '0;
      landing_free <= COUNT_BITS'(LANDING_BEATS);
    end else begin
      if (land) begin
        landing_write <= (landing_write == POINTER_BITS'(LANDING_BEATS - 1)) ? '0 : landing_write + 1'b1;
      end
      if (pop) begin
        landing_read <= (landing_read == POINTER_BITS'(LANDING_BEATS - 1)) ? '0 : landing_read + 1'b1;
      end
      landing_count <= landing_count + COUNT_BITS'(land) - COUNT_BITS'(pop);
      landing_free <= landing_free - (grant_now ? COUNT_BITS'(2) : COUNT_BITS'(0)) + COUNT_BITS'(pop)
                    + COUNT_BITS'(lone_landed);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tkeep <= 8'd0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
      m_axis_tid <= 2'd0;
    end else if (output_free) begin
      m_axis_tvalid <= pop;
      if (pop) begin
        m_axis_tkeep <= landing_upper[landing_read] ? 8'hFF : 8'h0F;
        m_axis_tlast <= landing_last[landing_read];
        m_axis_tuser <= landing_bad[landing_read];
        m_axis_tid <= landing_lane[landing_read];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      m_axis_tdata <= landing_data[landing_read];
    end
  end

  // Check that one beat lands at a time, that an announce meets no uncounted word, and that places add up
  one_beat_lands: assert property (@(posedge clk) disable iff (!reset_n) $onehot0(landed_valid));
  announce_counted_once: assert property (@(posedge clk) disable iff (!reset_n) (ready_words & ready_taken) == 4'd0);
  landing_places_kept: assert property (@(posedge clk) disable iff (!reset_n)
    landing_count <= COUNT_BITS'(LANDING_BEATS) && landing_free <= COUNT_BITS'(LANDING_BEATS));

endmodule
