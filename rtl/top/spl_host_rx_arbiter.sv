// Host receive arbiter

module spl_host_rx_arbiter (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             stream_enable,

  input  logic [3:0]       head_valid,
  input  logic [3:0][127:0] head_data,
  input  logic [3:0]       head_last,
  input  logic [3:0][1:0]  head_last_slot,
  input  logic [3:0]       head_bad,
  output logic [3:0]       head_pop,

  output logic [63:0]      m_axis_tdata,
  output logic [7:0]       m_axis_tkeep,
  output logic             m_axis_tlast,
  output logic [1:0]       m_axis_tid,
  output logic             m_axis_tuser,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready
);

  // Two word slots, so a lane is popped while the other slot drains
  logic [1:0]       slot_valid;
  logic [127:0]     slot_data [2];
  logic [1:0]       slot_lane [2];
  logic [1:0]       slot_last;
  logic [1:0]       slot_last_slot [2];
  logic [1:0]       slot_bad;
  logic             write_index;
  logic             read_index;
  logic             second_beat;
  logic [3:0]       priority_mask;

  logic [3:0]       masked_request;
  logic [3:0]       grant;
  logic [1:0]       pick;
  logic             pop_any;
  logic             advance;
  logic             head_present;
  logic             head_is_last;
  logic [1:0]       head_end_slot;
  logic             single_beat;
  logic             finish_slot;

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

  assign pop_any = stream_enable & ~slot_valid[write_index] & (head_valid != 4'd0);
  assign head_pop = grant & {4{pop_any}};

  // Take the popped word into the free slot

  always_ff @(posedge clk) begin
    if (pop_any) begin
      slot_data[write_index] <= head_data[pick];
      slot_lane[write_index] <= pick;
      slot_last[write_index] <= head_last[pick];
      slot_last_slot[write_index] <= head_last_slot[pick];
      slot_bad[write_index] <= head_bad[pick];
    end
  end

  // Send the head slot one beat at a time
  assign advance = ~m_axis_tvalid | m_axis_tready;
  assign head_present = slot_valid[read_index];
  assign head_is_last = slot_last[read_index];
  assign head_end_slot = slot_last_slot[read_index];
  assign single_beat = head_is_last & ~head_end_slot[1];
  assign finish_slot = advance & head_present & (second_beat | single_beat);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= 2'd0;
      write_index <= 1'b0;
      read_index <= 1'b0;
      second_beat <= 1'b0;
      priority_mask <= 4'hF;
    end else begin
      if (pop_any) begin
        slot_valid[write_index] <= 1'b1;
        write_index <= ~write_index;
        priority_mask <= ~((grant << 1) - 4'd1);
      end
      if (finish_slot) begin
        slot_valid[read_index] <= 1'b0;
        read_index <= ~read_index;
        second_beat <= 1'b0;
      end else if (advance & head_present) begin
        second_beat <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
      m_axis_tkeep <= 8'd0;
      m_axis_tid <= 2'd0;
    end else if (advance & ~head_present) begin
      m_axis_tvalid <= 1'b0;
    end else if (advance) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tid <= slot_lane[read_index];
      if (second_beat) begin
        m_axis_tlast <= head_is_last;
        m_axis_tuser <= head_is_last & slot_bad[read_index];
        m_axis_tkeep <= (head_is_last & (head_end_slot == 2'd2)) ? 8'h0F : 8'hFF;
      end else begin
        m_axis_tlast <= single_beat;
        m_axis_tuser <= single_beat & slot_bad[read_index];
        m_axis_tkeep <= (head_is_last & (head_end_slot == 2'd0)) ? 8'h0F : 8'hFF;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      m_axis_tdata <= second_beat ? slot_data[read_index][127:64] : slot_data[read_index][63:0];
    end
  end

endmodule
