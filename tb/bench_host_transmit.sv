// Host transmit stream model

`timescale 1ns / 1ps

module bench_host_transmit
  import bench_pkg::*;
(
  input  logic        clock,
  output logic [63:0] tdata,
  output logic [7:0]  tkeep,
  output logic        tlast,
  output logic [1:0]  tdest,
  output logic        tuser,
  output logic        tvalid,
  input  logic        tready,
  input  logic [3:0]  credit
);

  localparam int CREDIT_START = 256;

  // Frames waiting per lane
  bench_frame queue[4][$];

  // Controls
  int valid_percent = 100;
  bit interleave_words = 0;
  bit in_reset = 1;
  bit link_down[4];
  int lane_priority = 0;
  int trace_lane = -1;

  // Credit in 128-bit words
  int credit_words[4];
  longint credit_returned[4];
  longint words_spent[4];

  // Edges of word-start beats and credit pulses, kept per lane while a run times them
  longint edge_count = 0;
  bit timing[4];
  longint word_edges[4][$];
  longint last_beat_edges[4][$];
  longint credit_edges[4][$];

  // Frame in progress per lane
  bench_frame current[4];
  int beat_index[4];
  int active_lane = -1;

  // Counts
  longint frames_sent[4];
  longint payload_bytes[4];
  bit measuring = 0;
  longint window_bytes = 0;
  longint window_cycles = 0;
  longint stall_cycles = 0;

  initial begin
    tdata = 64'h0;
    tkeep = 8'h0;
    tlast = 1'b0;
    tdest = 2'h0;
    tuser = 1'b0;
    tvalid = 1'b0;
    for (int l = 0; l < 4; l++) begin
      credit_words[l] = CREDIT_START;
      credit_returned[l] = 0;
      words_spent[l] = 0;
      current[l] = null;
      frames_sent[l] = 0;
      payload_bytes[l] = 0;
      link_down[l] = 0;
      timing[l] = 0;
    end
  end

  // Restore the starting credit after a core reset
  task automatic reset_credit();
    for (int l = 0; l < 4; l++) begin
      credit_words[l] = CREDIT_START;
      current[l] = null;
    end
    active_lane = -1;
  endtask

  // Queue a frame
  function automatic void send(bench_frame frame);
    queue[frame.lane].push_back(frame);
  endfunction

  // Beat contents
  function automatic void beat(bench_frame frame, int index, output logic [63:0] data, output logic [7:0] keep,
                               output logic last);
    int first;
    first = 2 * (index - 1);
    if (index == 0) begin
      data = {47'h0, frame.close, 8'(frame.device), 6'h0, 2'(frame.protocol)};
      keep = 8'hFF;
    end else begin
      data[31:0] = frame.words[first];
      data[63:32] = (first + 1 < frame.words.size()) ? frame.words[first + 1] : 32'h0;
      keep = (first + 1 < frame.words.size()) ? 8'hFF : 8'h0F;
    end
    last = (index == (frame.words.size() + 1) / 2);
  endfunction

  // Lanes that may send their next beat
  function automatic bit lane_can_send(int lane);
    if (current[lane] == null && queue[lane].size() == 0)
      return 0;
    if (current[lane] == null)
      return credit_words[lane] > 0;
    if (beat_index[lane] % 2 == 0)
      return credit_words[lane] > 0;
    return 1;
  endfunction

  // Choose a lane: finish a frame unless interleaving, then round robin
  function automatic int choose_lane();
    // Finish a frame unless its lane has run out of credit; beats of lanes may interleave anywhere
    if (active_lane >= 0 && !interleave_words && current[active_lane] != null && lane_can_send(active_lane))
      return active_lane;
    if (active_lane >= 0 && interleave_words && current[active_lane] != null && beat_index[active_lane] % 2 == 1)
      return active_lane;
    for (int i = 1; i <= 4; i++) begin
      int lane;
      lane = (lane_priority + i) % 4;
      if (lane_can_send(lane))
        return lane;
    end
    return -1;
  endfunction

  // Present the next beat
  task automatic present();
    int lane;
    logic [63:0] data;
    logic [7:0] keep;
    logic last;
    lane = choose_lane();
    if (lane < 0 || $urandom_range(99) >= valid_percent) begin
      tvalid <= 1'b0;
      return;
    end
    if (current[lane] == null) begin
      current[lane] = queue[lane].pop_front();
      beat_index[lane] = 0;
    end
    active_lane = lane;
    beat(current[lane], beat_index[lane], data, keep, last);
    tdata <= data;
    tkeep <= keep;
    tlast <= last;
    tdest <= 2'(lane);
    tuser <= 1'b0;
    tvalid <= 1'b1;
  endtask

  // Account for an accepted beat
  task automatic accepted();
    int lane;
    bench_frame frame;
    lane = int'(tdest);
    frame = current[lane];
    if (beat_index[lane] % 2 == 0) begin
      credit_words[lane]--;
      words_spent[lane]++;
      if (timing[lane])
        word_edges[lane].push_back(edge_count);
    end
    if (tlast && timing[lane])
      last_beat_edges[lane].push_back(edge_count);
    if (beat_index[lane] == 0) begin
      frame.sent_at = $realtime;
      if (link_down[lane] || frame.expect_fail) begin
        retire(TO_REMOTE, lane, frame.identity);
      end else begin
        to_remote[lane].push_back(frame);
      end
      frames_sent[lane]++;
    end else begin
      payload_bytes[lane] += (tkeep == 8'hFF) ? 8 : 4;
      if (measuring)
        window_bytes += (tkeep == 8'hFF) ? 8 : 4;
    end
    if (lane == trace_lane)
      $display("%0.3f ns lane %0d host beat %0d of frame %0d, last %b, credit %0d", $realtime, lane, beat_index[lane],
               frame.identity, tlast, credit_words[lane]);
    if (interleave_words)
      lane_priority = lane;
    if (tlast) begin
      current[lane] = null;
      lane_priority = lane;
      active_lane = -1;
    end else begin
      beat_index[lane]++;
    end
  endtask

  always @(posedge clock) begin
    edge_count++;
    if (measuring)
      window_cycles++;
    for (int l = 0; l < 4; l++)
      if (credit[l] === 1'b1 && !in_reset) begin
        if (timing[l])
          credit_edges[l].push_back(edge_count);
        credit_words[l]++;
        credit_returned[l]++;
        if (credit_words[l] > CREDIT_START)
          fail($sformatf("host transmit lane %0d: credit returned beyond %0d words", l, CREDIT_START));
      end
    if (tvalid && tready === 1'b1 && !in_reset)
      accepted();
    else if (tvalid)
      stall_cycles++;
    if (in_reset)
      tvalid <= 1'b0;
    else if (!(tvalid && tready !== 1'b1))
      present();
  end

endmodule
