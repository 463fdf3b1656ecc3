// Host receive stream model

`timescale 1ns / 1ps

module bench_host_receive
  import bench_pkg::*;
(
  input  logic        clock,
  input  logic [63:0] tdata,
  input  logic [7:0]  tkeep,
  input  logic        tlast,
  input  logic [1:0]  tid,
  input  logic        tuser,
  input  logic        tvalid,
  output logic        tready
);

  // Ready patterns
  localparam int READY_ALWAYS   = 0;
  localparam int READY_RANDOM   = 1;
  localparam int READY_PERIODIC = 2;
  localparam int READY_NEVER    = 3;

  int ready_pattern = READY_ALWAYS;
  int ready_percent = 70;
  int ready_on = 40;
  int ready_off = 24;
  bit in_reset = 1;

  // Frame assembly per lane
  bit [31:0] words[4][$];
  bit descriptor_seen[4];
  int frame_protocol[4];
  int frame_device[4];

  // Counts
  longint payload_bytes[4];
  longint dwords_read[4];
  longint frames_read[4];
  longint bad_frames[4];
  longint beats = 0;
  longint cycles = 0;

  // Measurement window
  bit measuring = 0;
  longint window_bytes = 0;
  longint window_cycles = 0;

  // Beat position in each lane's frame, and the lane whose SRAM word has one beat still to come
  int frame_beat[4];
  int chunk_lane = -1;

  // Stability of a held beat
  bit held = 0;
  logic [63:0] held_data;
  logic [7:0] held_keep;
  logic held_last;
  logic [1:0] held_id;
  logic held_user;

  int pattern_count = 0;

  initial begin
    tready = 1'b0;
    for (int l = 0; l < 4; l++) begin
      descriptor_seen[l] = 0;
      payload_bytes[l] = 0;
      dwords_read[l] = 0;
      frames_read[l] = 0;
      bad_frames[l] = 0;
      frame_beat[l] = 0;
    end
  end

  // Forget partial frames at a core reset, since the stream logic restarts
  task automatic clear();
    for (int l = 0; l < 4; l++) begin
      if (descriptor_seen[l])
        frames_aborted++;
      words[l].delete();
      descriptor_seen[l] = 0;
      frame_beat[l] = 0;
    end
    chunk_lane = -1;
    held = 0;
  endtask

  // Count the bytes of one beat
  function automatic int keep_bytes(logic [7:0] keep);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++)
      count += int'(keep[i]);
    return count;
  endfunction

  // Take one beat
  task automatic take_beat();
    int lane;
    int bytes;
    lane = int'(tid);
    beats++;

    // Check that both beats of an SRAM word leave together, the descriptor pairing with payload beat 0
    if (chunk_lane >= 0)
      check(lane == chunk_lane, $sformatf("host receive: lane %0d beat between the two beats of a lane %0d word", lane,
                                          chunk_lane));
    chunk_lane = (!tlast && frame_beat[lane] % 2 == 0) ? lane : -1;
    frame_beat[lane] = tlast ? 0 : frame_beat[lane] + 1;
    if (!tlast)
      check(tuser === 1'b0, $sformatf("host receive lane %0d: tuser set before the last beat", lane));
    if (!descriptor_seen[lane]) begin
      check(!tlast, $sformatf("host receive lane %0d: frame with no payload beat", lane));
      descriptor_seen[lane] = 1;
      frame_protocol[lane] = int'(tdata[1:0]);
      frame_device[lane] = int'(tdata[15:8]);
      check(tdata[63:16] == 48'h0 && tdata[7:2] == 6'h0,
            $sformatf("host receive lane %0d: descriptor %016h has bits set outside its fields", lane, tdata));
      check(tkeep == 8'hFF, $sformatf("host receive lane %0d: descriptor keep %02h", lane, tkeep));
      words[lane].delete();
    end else begin
      bytes = keep_bytes(tkeep);
      if (!tlast)
        check(tkeep == 8'hFF, $sformatf("host receive lane %0d: keep %02h before the last beat", lane, tkeep));
      else
        check(tkeep == 8'hFF || tkeep == 8'h0F, $sformatf("host receive lane %0d: last keep %02h", lane, tkeep));
      if (words[lane].size() == 0) begin
        bench_frame frame;
        frame = find_frame(TO_HOST, lane, int'(tdata[31:16]));
        if (frame != null && frame.first_beat_at == 0.0)
          frame.first_beat_at = $realtime;
      end
      words[lane].push_back(tdata[31:0]);
      if (tkeep[4])
        words[lane].push_back(tdata[63:32]);
      payload_bytes[lane] += bytes;
      dwords_read[lane] += bytes / 4;
      if (measuring)
        window_bytes += bytes;
    end
    if (tlast) begin
      frames_read[lane]++;
      if (tuser)
        bad_frames[lane]++;
      match_frame(TO_HOST, lane, frame_protocol[lane], frame_device[lane], words[lane], tuser);
      frames_checked_to_host++;
      descriptor_seen[lane] = 0;
      words[lane].delete();
    end
  endtask

  // Sample the stream and choose the next ready
  always @(posedge clock) begin
    cycles++;
    if (measuring)
      window_cycles++;

    if (^tvalid === 1'bx && !in_reset)
      fail("host receive: valid unknown");

    // Check that a held beat stays put
    if (in_reset)
      held = 0;
    if (held && tvalid !== 1'b1)
      fail("host receive: valid dropped before ready");
    if (held && tvalid === 1'b1 && (tdata !== held_data || tkeep !== held_keep || tlast !== held_last
                                  || tid !== held_id || tuser !== held_user))
      fail("host receive: beat changed while held");

    if (tvalid === 1'b1 && tready && !in_reset) begin
      take_beat();
      held = 0;
    end else if (tvalid === 1'b1 && !in_reset) begin
      held = 1;
      held_data = tdata;
      held_keep = tkeep;
      held_last = tlast;
      held_id = tid;
      held_user = tuser;
    end else begin
      held = 0;
    end

    if (in_reset)
      tready <= 1'b0;
    else case (ready_pattern)
      READY_ALWAYS: tready <= 1'b1;
      READY_RANDOM: tready <= ($urandom_range(99) < ready_percent);
      READY_PERIODIC: begin
        pattern_count = (pattern_count + 1) % (ready_on + ready_off);
        tready <= (pattern_count < ready_on);
      end
      default: tready <= 1'b0;
    endcase
  end

endmodule
