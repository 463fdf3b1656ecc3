// Testbench runs

// Wait for a condition with a limit in core cycles
`define WAIT_FOR(CONDITION, LIMIT, WHAT) \
  begin \
    int waited; \
    waited = 0; \
    while (!(CONDITION) && waited < (LIMIT)) begin \
      cycles(10); \
      waited += 10; \
    end \
    if (!(CONDITION)) \
      fail($sformatf("timed out waiting for %s", WHAT)); \
  end

// Remote frame of a given protocol and byte 0
function automatic bench_frame remote_fis(int lane, int device, int length, int fis_type);
  bench_frame frame;
  frame = new(lane, PROTO_SATA, device, length, fis_type);
  `REMOTE(lane, outgoing.push_back(frame))
  return frame;
endfunction

// A FIS the device sends once it has received the lane's next FIS
function automatic bench_frame answer_fis(int lane, int device, int length);
  bench_frame frame;
  frame = new(lane, PROTO_STP, device, length, 8'h34);
  `REMOTE(lane, answers.push_back(frame))
  return frame;
endfunction

// Number of failures a lane has recorded so far
task automatic failure_count(int lane, output int count);
  bit [31:0] value;
  lane_read(lane, LANE_FAIL, value);
  count = int'(value[31:16]);
endtask

// Ratio of window bytes to window cycles
function automatic real rate_of(longint bytes, longint window);
  if (window == 0)
    return 0.0;
  return real'(bytes) / real'(window);
endfunction

// Lanes 0 to 3 as SSP initiators, each with one SSP device behind its expander
task automatic ssp_lanes(bit [3:0] lanes);
  for (int l = 0; l < 4; l++)
    if (lanes[l]) begin
      lane_setup(l, SAS_EXPANDER, 0);
      add_device(l, 16 * l, PROTO_SSP, 0);
    end
  wait_link(lanes, 1, 4000);
endtask

// Sustained SSP traffic: measure both directions at the host streams
task automatic measure_streams(bit [3:0] lanes, int frame_count, output real receive_rate, output real transmit_rate);
  bit started;
  bit stop;
  started = 0;
  stop = 0;
  while (!stop) begin
    cycles(4);
    if (!started) begin
      started = 1;
      for (int l = 0; l < 4; l++)
        if (lanes[l] && (u_host_receive.frames_read[l] < 2 || u_host_transmit.frames_sent[l] < 6))
          started = 0;
      if (started) begin
        u_host_receive.window_bytes = 0;
        u_host_receive.window_cycles = 0;
        u_host_transmit.window_bytes = 0;
        u_host_transmit.window_cycles = 0;
        u_host_receive.measuring = 1;
        u_host_transmit.measuring = 1;
        note("measurement window opens");
      end
    end else begin
      for (int l = 0; l < 4; l++)
        if (lanes[l] && (u_host_receive.frames_read[l] >= frame_count - 1 || u_host_transmit.frames_sent[l] >= frame_count))
          stop = 1;
    end
    if (u_host_receive.cycles > 200000)
      stop = 1;
  end
  u_host_receive.measuring = 0;
  u_host_transmit.measuring = 0;
  receive_rate = rate_of(u_host_receive.window_bytes, u_host_receive.window_cycles);
  transmit_rate = rate_of(u_host_transmit.window_bytes, u_host_transmit.window_cycles);
  note($sformatf("window of %0d cycles: receive %0.3f, transmit %0.3f bytes per cycle", u_host_receive.window_cycles,
                 receive_rate, transmit_rate));
endtask

// Workload: maximum-size SSP frames both ways on all four lanes
task automatic run_workload();
  int frame_count;
  real receive_rate;
  real transmit_rate;
  real figure;
  frame_count = 13;
  check_register_defaults();
  for (int l = 0; l < 4; l++) begin
    `REMOTE(l, remote_opens = 0)
    `REMOTE(l, rrdy_initial = 4)
    `REMOTE(l, interleave_primitives = 1)
  end
  ssp_lanes(4'hF);
  note("workload: queue maximum-size frames both ways");
  for (int i = 0; i < frame_count; i++)
    for (int l = 0; l < 4; l++) begin
      void'(host_frame(l, PROTO_SSP, 16 * l, SSP_MAX_DWORDS, 0));
      void'(remote_frame(l, 16 * l, SSP_MAX_DWORDS, 8'h06));
    end
  measure_streams(4'hF, frame_count, receive_rate, transmit_rate);
  figure = (receive_rate < transmit_rate) ? receive_rate : transmit_rate;
  $display("FIGURE host_bytes_per_cycle %0.3f", figure);
  check(figure >= 7.6, $sformatf("host stream throughput %0.3f bytes per cycle is below 7.6", figure));

  // Add the devices of two slower connections while the traffic drains
  add_device(0, 3, PROTO_SSP, 3);
  add_device(2, 35, PROTO_SSP, 2);
  wait_drain(20000, "workload");
  check_credit_home(4'hF);
  audit_lanes(4'hF, 1);

  // Open each slower connection with a short frame, so that the lane's RRDY credit goes out ahead of the next
  // frame. On lane 0, at an eighth of the lane rate, the replies to the two frames received then queue behind
  // the lane's long frame until the transmit FIFO is full. On lane 2, at a quarter of the lane rate, BREAK cuts
  // the second frame and is queued straight behind its tail, and the tail and BREAK must keep the slot pattern.
  // The cut frame fails as unanswered.
  note("workload: slower connections, full duplex on lane 0 and BREAK inside a frame on lane 2");
  fork
    begin
      for (int i = 0; i < 2; i++)
        void'(remote_frame(0, 3, 1, 8'h06));
      void'(host_frame(0, PROTO_SSP, 3, 1, 0));
      void'(host_frame(0, PROTO_SSP, 3, 54, 1));
      wait_drain(20000, "full duplex at an eighth of the lane rate");
    end
    begin
      bench_frame frame;
      int failed;
      int count;
      int polls;
      failure_count(2, failed);
      `REMOTE(2, break_after_dwords = 4)
      void'(host_frame(2, PROTO_SSP, 35, 2, 0));
      frame = host_frame(2, PROTO_SSP, 35, 20, 0);
      frame.expect_fail = 1;
      polls = 0;
      do begin
        cycles(20);
        failure_count(2, count);
        polls++;
      end while (count == failed && polls < 100);
      expect_failure(2, 35, 8'h14, failed + 1);
      check(u_remote2.fill_checked >= 2,
            $sformatf("lane 2: %0d dwords checked against the slot pattern after the remote BREAK",
                      u_remote2.fill_checked));
    end
  join
endtask

// Receive latency from the wire to the host stream, measured on a short FIS per lane
task automatic measure_receive_latency(bit [3:0] lanes, output realtime worst);
  bench_frame probes[4];
  worst = 0.0;
  for (int l = 0; l < 4; l++)
    if (lanes[l])
      probes[l] = remote_fis(l, 255, 16, 8'h34);
  wait_drain(6000, "latency probes");
  for (int l = 0; l < 4; l++)
    if (lanes[l] && probes[l].first_beat_at > probes[l].sent_at) begin
      if (probes[l].first_beat_at - probes[l].sent_at > worst)
        worst = probes[l].first_beat_at - probes[l].sent_at;
    end
  note($sformatf("receive path to the host stream takes at most %0.3f ns", worst));
endtask

// Fill a lane's receive buffer with the host stalled and check the HOLD bound
task automatic hold_round(bit [3:0] lanes, int device, realtime latency, int slot_cycles, int stagger, int length,
                          int drain_pattern = 1);
  longint base[4];
  bit all_held;
  u_host_receive.ready_pattern = 3;
  cycles(20);
  for (int l = 0; l < 4; l++)
    if (lanes[l]) begin
      `REMOTE_GET(l, base[l], fis_dwords_sent)
      `REMOTE(l, hold_threshold = int'(base[l]) + 913)
      `REMOTE(l, hold_deadline = latency + 2.0 * core_period + 10.0 * real'(slot_cycles) * tx_period)
      `REMOTE(l, holda_delay = 20)
    end
  for (int l = 0; l < 4; l++)
    if (lanes[l]) begin
      int personality;
      `REMOTE_GET(l, personality, personality)
      void'(remote_fis(l, (personality == SATA_DRIVE) ? 255 : device, length, 8'h46));
      cycles(stagger);
    end

  // Wait for every lane's HOLD, keep the host stalled a little longer, then drain
  all_held = 0;
  for (int waited = 0; waited < 4000 * slot_cycles && !all_held; waited += 20) begin
    cycles(20);
    all_held = 1;
    for (int l = 0; l < 4; l++)
      if (lanes[l]) begin
        bit seen_hold;
        `REMOTE_GET(l, seen_hold, design_hold_seen)
        all_held &= seen_hold;
      end
  end
  cycles(100 * slot_cycles);
  for (int l = 0; l < 4; l++)
    if (lanes[l]) begin
      bit seen_hold;
      `REMOTE_GET(l, seen_hold, design_hold_seen)
      check(seen_hold, $sformatf("lane %0d: no HOLD while its receive buffer was full", l));
    end
  u_host_receive.ready_pattern = drain_pattern;
  wait_drain(12000 * slot_cycles, "HOLD round");
  for (int l = 0; l < 4; l++)
    `REMOTE(l, hold_threshold = -1)
  u_host_receive.ready_pattern = 0;
endtask

// Lift the drive's HOLD for a single slot while the lanes send FISes, so that each lane ends its HOLDA run
// with one copy and must go on with CONT when HOLD returns
task automatic hold_gap_round();
  int held_before[4];
  note("sata_hold: the drive lifts HOLD for one slot and holds again");
  for (int l = 0; l < 4; l++) begin
    `REMOTE_GET(l, held_before[l], holds_sent)
    `REMOTE(l, hold_receive_at = 20 + 11 * l)
    `REMOTE(l, hold_receive_slots = 8)
    `REMOTE(l, hold_receive_gap = 1)
    void'(host_frame(l, PROTO_SATA, 0, 100, 0));
  end
  wait_drain(8000, "drive HOLD with a one-slot gap");
  for (int l = 0; l < 4; l++) begin
    int sent;
    `REMOTE_GET(l, sent, holds_sent)
    `REMOTE(l, hold_receive_at = -1)
    check(sent == held_before[l] + 2,
          $sformatf("lane %0d: the drive sent %0d HOLD runs, not two", l, sent - held_before[l]));
  end
endtask

// Native SATA with HOLD both ways
task automatic run_sata_hold();
  realtime latency;
  for (int l = 0; l < 4; l++)
    lane_setup(l, SATA_DRIVE, 0);
  wait_link(4'hF, 1, 4000);

  note("sata_hold: FISes both ways");
  for (int l = 0; l < 4; l++) begin
    void'(host_frame(l, PROTO_SATA, 0, 5, 0));
    void'(remote_fis(l, 255, 5, 8'h34));
    void'(host_frame(l, PROTO_SATA, 0, 130 + l, 0));
  end
  wait_drain(8000, "short FISes");
  measure_receive_latency(4'hF, latency);

  note("sata_hold: receive buffers fill with the host stalled, at two phases of the ALIGN blocks");
  for (int round = 0; round < 2; round++)
    hold_round(4'hF, 255, latency, 1, 23 + 127 * round, 1000 + 53 * round, (round == 0) ? 1 : 0);
  for (int l = 0; l < 4; l++) begin
    realtime worst;
    `REMOTE_GET(l, worst, hold_latency_worst)
    note($sformatf("lane %0d: HOLD at most %0.3f ns after the threshold dword, %0.3f ns of it the receive path", l,
                   worst, latency));
  end

  // Short FISes with the host stalled: past the watermark the lane must leave X_RDY unanswered
  note("sata_hold: short FISes fill lane 2's receive buffer, then X_RDY waits for room");
  u_host_receive.ready_pattern = 3;
  for (int i = 0; i < 50; i++)
    void'(remote_fis(2, 255, 22, 8'h34));
  begin
    int sent_before;
    int last_count;
    last_count = -1;
    for (int waited = 0; waited < 12000 && last_count != u_remote2.frames_sent; waited += 250) begin
      last_count = u_remote2.frames_sent;
      cycles(250);
    end
    sent_before = u_remote2.frames_sent;
    cycles(1000);
    check(u_remote2.frames_sent == sent_before && u_remote2.sata_state == 1,
          $sformatf("lane 2: R_RDY given with the receive buffer past its watermark (%0d FISes sent, %0d before)",
                    u_remote2.frames_sent, sent_before));
    note($sformatf("lane 2: %0d short FISes held in the receive buffer", sent_before));
  end
  u_host_receive.ready_pattern = 0;
  wait_drain(12000, "short FISes past the watermark");

  note("sata_hold: drive HOLD while the lanes send long FISes");
  for (int l = 0; l < 4; l++) begin
    `REMOTE(l, hold_receive_at = 150 + 61 * l)
    `REMOTE(l, hold_receive_slots = 90)
    void'(host_frame(l, PROTO_SATA, 0, 900, 0));
  end
  wait_drain(20000, "drive HOLD");
  for (int l = 0; l < 4; l++) begin
    int sent;
    int worst;
    `REMOTE_GET(l, sent, holds_sent)
    `REMOTE_GET(l, worst, max_dwords_after_hold)
    `REMOTE(l, hold_receive_at = -1)
    check(sent > 0, $sformatf("lane %0d: the drive never sent HOLD", l));
    note($sformatf("lane %0d: at most %0d FIS dwords after the drive's HOLD", l, worst));
  end
  hold_gap_round();

  note("sata_hold: the drive pauses its own FIS with HOLD");
  for (int l = 0; l < 4; l++) begin
    `REMOTE(l, hold_send_at = 40 + 17 * l)
    `REMOTE(l, hold_send_slots = 30)
    void'(remote_fis(l, 255, 160, 8'h46));
  end
  wait_drain(8000, "drive HOLD inside its own FIS");
  for (int l = 0; l < 4; l++) begin
    int answered;
    `REMOTE(l, hold_send_at = -1)
    `REMOTE_GET(l, answered, holdas_during_own_fis)
    check(answered > 0, $sformatf("lane %0d: no HOLDA while the drive paused its FIS", l));
  end

  note("sata_hold: slow host, the lane runs out of FIS dwords");
  u_host_transmit.valid_percent = 20;
  for (int l = 0; l < 4; l++)
    void'(host_frame(l, PROTO_SATA, 0, 220, 0));
  wait_drain(40000, "slow host");
  u_host_transmit.valid_percent = 100;

  for (int l = 0; l < 4; l++)
    expect_counter(l, LANE_HOLD_TX, 2, 65535, "HOLD_TX");
  check_credit_home(4'hF);
  audit_lanes(4'hF, 1);
endtask

// Native SATA at quarter rate and an STP connection slower than the link
task automatic run_quarter_rate();
  realtime latency;
  realtime slow_latency;
  lane_setup(0, SATA_DRIVE, 2);
  lane_setup(1, SATA_DRIVE, 3);
  lane_setup(2, SAS_EXPANDER, 1);
  add_device(2, 40, PROTO_SSP, 1);
  add_device(2, 41, PROTO_SSP, 2);
  lane_setup(3, SAS_EXPANDER, 0);
  add_device(3, 50, PROTO_STP, 2);
  `REMOTE(3, remote_opens = 0)
  wait_link(4'hF, 1, 6000);

  note("quarter_rate: frames both ways at every rate");
  void'(host_frame(0, PROTO_SATA, 0, 40, 0));
  void'(host_frame(1, PROTO_SATA, 0, 33, 0));
  void'(host_frame(2, PROTO_SSP, 40, 100, 0));
  void'(host_frame(2, PROTO_SSP, 40, 262, 1));
  void'(host_frame(3, PROTO_STP, 50, 5, 0));
  void'(remote_fis(1, 255, 21, 8'h34));
  void'(remote_frame(2, 40, 77, 8'h06));
  wait_drain(30000, "frames at every rate");

  note("quarter_rate: connections slower than the half-rate lane 2, opened by either end");
  void'(host_frame(2, PROTO_SSP, 41, 60, 1));
  wait_drain(20000, "slower connection opened by the lane");
  `REMOTE(2, remote_opens = 1)
  void'(remote_frame(2, 41, 50, 8'h06));
  wait_drain(20000, "slower connection opened by the target");
  `REMOTE(2, remote_opens = 0)
  measure_receive_latency(4'h1, latency);

  note("quarter_rate: STP connection at a quarter of the lane rate");
  `REMOTE(3, remote_opens = 1)
  void'(host_frame(3, PROTO_STP, 50, 5, 0));
  begin
    bench_frame probe;
    probe = remote_fis(3, 50, 16, 8'h34);
    wait_drain(20000, "STP probe");
    slow_latency = probe.first_beat_at - probe.sent_at;
  end
  `REMOTE(3, hold_receive_at = 120)
  `REMOTE(3, hold_receive_slots = 200)
  void'(host_frame(3, PROTO_STP, 50, 400, 0));
  wait_drain(40000, "STP drive HOLD at a slower connection");
  begin
    int sent;
    `REMOTE_GET(3, sent, holds_sent)
    `REMOTE(3, hold_receive_at = -1)
    check(sent > 0, "lane 3: the drive never sent HOLD in the slower connection");
  end

  // Both slow cases at once, with the larger of the two receive latencies
  note("quarter_rate: HOLD bound in slots at quarter rate and in groups of the slower connection");
  void'(host_frame(3, PROTO_STP, 50, 5, 0));
  cycles(200);
  hold_round(4'h9, 50, (slow_latency > latency) ? slow_latency : latency, 4, 0, 1000);
  void'(host_frame(3, PROTO_STP, 50, 5, 1));
  void'(answer_fis(3, 50, 5));
  wait_drain(20000, "closing STP");
  check_credit_home(4'hF);
  audit_lanes(4'hF, 1);
endtask

// SSP traffic on three lanes while one lane is held without credit
task automatic run_stall();
  int frame_count;
  real receive_rate;
  real transmit_rate;
  int sizes[$];
  int stalled_frames;
  longint dropped_ready;
  frame_count = 10;
  for (int l = 0; l < 4; l++) begin
    `REMOTE(l, remote_opens = 0)
    `REMOTE(l, rrdy_initial = 4)
  end
  `REMOTE(2, stop_credit = 1)
  ssp_lanes(4'hF);

  // Odd-beat frames for the stalled lane until its credit is spent, then the others stream
  note("stall: lane 2 gets no credit, lanes 0, 1 and 3 stream");
  stalled_frames = 0;
  for (int i = 0; i < 40; i++) begin
    int length;
    length = 3 + 4 * $urandom_range(30);
    void'(host_frame(2, PROTO_SSP, 32, length, 0));
    stalled_frames++;
  end
  `WAIT_FOR(u_host_transmit.credit_words[2] <= 1, 20000, "lane 2's credit to run out")
  for (int i = 0; i < frame_count; i++)
    for (int l = 0; l < 4; l++)
      if (l != 2) begin
        void'(host_frame(l, PROTO_SSP, 16 * l, SSP_MAX_DWORDS, 0));
        void'(remote_frame(l, 16 * l, SSP_MAX_DWORDS, 8'h06));
      end
  dropped_ready = u_host_transmit.stall_cycles;
  measure_streams(4'hB, frame_count, receive_rate, transmit_rate);
  check(receive_rate >= 0.75 * 7.6 && transmit_rate >= 0.75 * 7.6,
        $sformatf("three lanes move %0.3f and %0.3f bytes per cycle with one lane stalled", receive_rate,
                  transmit_rate));
  check(u_host_transmit.credit_words[2] <= 1,
        $sformatf("lane 2: host still holds %0d credit words while stalled", u_host_transmit.credit_words[2]));
  note($sformatf("stall: s_axis_tready low in %0d cycles with a beat waiting", u_host_transmit.stall_cycles - dropped_ready));
  check(u_host_transmit.stall_cycles - dropped_ready < 200, "s_axis_tready dropped while one lane was stalled");
  begin
    bit [31:0] level;
    lane_read(2, LANE_TX_LEVEL, level);
    check(level[8:0] == 9'(256 - u_host_transmit.credit_words[2]),
          $sformatf("lane 2: TX_LEVEL %0d with %0d credit words held", level[8:0], u_host_transmit.credit_words[2]));
  end

  // Release the stalled lane
  note("stall: lane 2 gets its credit");
  `REMOTE(2, stop_credit = 0)
  `REMOTE(2, extra_credit = 4)
  wait_drain(60000, "stall");
  check_credit_home(4'hF);

  // Host stalled while short SSP frames arrive and the lane sends: no HOLD in SAS
  note("stall: receive buffer past its watermark in an SSP connection");
  `REMOTE(0, remote_opens = 1)
  u_host_receive.ready_pattern = 3;
  for (int i = 0; i < 24; i++) begin
    void'(remote_frame(0, 0, 24, 8'h06));
    void'(host_frame(0, PROTO_SSP, 0, 40, 0));
  end
  cycles(4000);
  u_host_receive.ready_pattern = 2;
  wait_drain(30000, "watermark in SSP");
  u_host_receive.ready_pattern = 0;
  check_credit_home(4'hF);
  audit_lanes(4'hF, 1);
endtask

// Centre-spread receive clocks at full rate
task automatic run_spread();
  int frame_count;
  real receive_rate;
  real transmit_rate;
  frame_count = 7;
  u_rx_clock0.spread = 0.0023;
  u_rx_clock1.spread = 0.0023;
  u_rx_clock2.spread = 0.0023;
  u_rx_clock3.spread = 0.0023;
  u_rx_clock0.spread_cycle_ns = 3000.0;
  u_rx_clock1.spread_cycle_ns = 3300.0;
  u_rx_clock2.spread_cycle_ns = 2700.0;
  u_rx_clock3.spread_cycle_ns = 3100.0;
  u_rx_clock0.period_ns = 1.6667;
  u_rx_clock1.period_ns = 1.6667;
  u_rx_clock2.period_ns = 1.6667;
  u_rx_clock3.period_ns = 1.6667;
  for (int l = 0; l < 3; l++) begin
    `REMOTE(l, remote_opens = 0)
    `REMOTE(l, rrdy_initial = 4)
  end
  ssp_lanes(4'h7);
  lane_setup(3, SATA_DRIVE, 0);
  `REMOTE(3, receive_valid_percent = 93)
  wait_link(4'h8, 1, 4000);
  u_host_transmit.interleave_words = 1;
  note("spread: frames both ways with the receive clocks spread, host beats interleaved by word");
  for (int i = 0; i < frame_count; i++) begin
    for (int l = 0; l < 3; l++) begin
      void'(host_frame(l, PROTO_SSP, 16 * l, SSP_MAX_DWORDS, 0));
      void'(remote_frame(l, 16 * l, SSP_MAX_DWORDS, 8'h06));
    end
    void'(remote_fis(3, 255, 400, 8'h46));
    void'(host_frame(3, PROTO_SATA, 0, 200, 0));
  end
  measure_streams(4'h7, frame_count, receive_rate, transmit_rate);
  wait_drain(40000, "spread");
  check_credit_home(4'hF);
  audit_lanes(4'hF, 1);
endtask

// STP through an expander: affiliation, two lanes on one device, owner link loss
task automatic run_stp();
  bit [63:0] state;
  bit [31:0] generation;
  bench_frame frame;
  reg_write(REG_TIMEOUT, 32'd2500);
  for (int l = 0; l < 2; l++) begin
    `REMOTE(l, remote_opens = 0)
    lane_setup(l, SAS_EXPANDER, 0);
  end
  add_device(0, 5, PROTO_STP, 0);
  add_device(1, 5, PROTO_STP, 0);
  add_device(1, 6, PROTO_STP, 0);
  add_device(1, 7, PROTO_SSP, 0);
  u_remote0.device_present[6] = 1;
  u_remote0.device_address[6] = device_sas_address(6);
  u_remote0.device_protocol[6] = PROTO_STP;
  wait_link(4'h3, 1, 4000);

  note("stp: lane 0 claims device 5 and exchanges FISes");
  void'(host_frame(0, PROTO_STP, 5, 5, 0));
  void'(answer_fis(0, 5, 5));
  wait_drain(8000, "first STP exchange");
  cycles(600);
  tracker_read(5, TRK_READ_STATE, state);
  check(state[5] == 1 && state[7:6] == 2'd0, $sformatf("device 5 state %016h, expected an affiliation of lane 0", state));

  note("stp: a refused close-bit FIS releases at once, then lane 0 claims device 5 again");
  u_remote0.reject_reason[5] = REJECT_RETRY;
  frame = host_frame(0, PROTO_STP, 5, 5, 1);
  frame.expect_fail = 1;
  cycles(600);
  expect_failure(0, 5, REJECT_RETRY, 1);
  tracker_read(5, TRK_READ_STATE, state);
  check(state[5] == 0, $sformatf("device 5 state %016h after a failed close-bit FIS", state));
  u_remote0.reject_reason[5] = 0;
  void'(host_frame(0, PROTO_STP, 5, 6, 0));
  wait_drain(8000, "claim again");

  note("stp: lane 1 is refused while lane 0 holds device 5, and takes an SSP OPEN while it retries");
  frame = host_frame(1, PROTO_STP, 5, 5, 0);
  frame.expect_fail = 1;
  cycles(300);
  `REMOTE(1, remote_opens = 1)
  void'(remote_frame(1, 7, 12, 8'h06));
  cycles(3200);
  `REMOTE(1, remote_opens = 0)
  expect_failure(1, 5, 8'h15, 1);
  wait_drain(8000, "incoming SSP during the claim retries");

  note("stp: lane 0 releases with the close bit and lane 1 takes over");
  reg_write(REG_TIMEOUT, 32'd20000);
  void'(host_frame(1, PROTO_STP, 5, 5, 0));
  cycles(200);
  void'(host_frame(0, PROTO_STP, 5, 7, 1));
  void'(answer_fis(0, 5, 5));
  wait_drain(20000, "handover");
  cycles(600);
  tracker_read(5, TRK_READ_STATE, state);
  check(state[5] == 1 && state[7:6] == 2'd1, $sformatf("device 5 state %016h, expected an affiliation of lane 1", state));

  note("stp: the drive opens towards lane 1, and a device without affiliation is refused");
  `REMOTE(1, remote_opens = 1)
  frame = remote_fis(1, 6, 5, 8'h34);
  frame.may_lose = 1;
  cycles(800);
  begin
    int reason;
    `REMOTE_GET(1, reason, last_reject_reason)
    check(reason == REJECT_STP_BUSY, $sformatf("lane 1: STP OPEN from device 6 answered with reason %0d", reason));
  end
  void'(remote_fis(1, 5, 5, 8'h34));
  void'(remote_fis(1, 5, 9, 8'h34));
  wait_drain(10000, "STP from the drive");
  `REMOTE(1, remote_opens = 0)

  note("stp: both ends send X_RDY at once, then the drive holds a long FIS");
  `REMOTE(1, collide_xrdy = 1)
  void'(remote_fis(1, 5, 12, 8'h34));
  void'(host_frame(1, PROTO_STP, 5, 5, 0));
  wait_drain(10000, "X_RDY collision");
  `REMOTE(1, hold_receive_at = 100)
  `REMOTE(1, hold_receive_slots = 80)
  void'(host_frame(1, PROTO_STP, 5, 600, 0));
  wait_drain(20000, "drive HOLD in STP");
  `REMOTE(1, hold_receive_at = -1)

  note("stp: lane 1 loses its link while it holds device 5");
  reg_read(REG_TRK_GEN, generation);
  `REMOTE(1, link_ready = 0)
  cycles(100);
  lane_expected_down[1] = 1;
  cycles(400);
  void'(host_frame(0, PROTO_STP, 5, 5, 0));
  wait_drain(8000, "claim after the owner's link loss");
  begin
    bit [31:0] after;
    reg_read(REG_TRK_GEN, after);
    check(after[31:16] == generation[31:16] + 16'd1,
          $sformatf("lane 1 generation went from %0d to %0d on link loss", generation[31:16], after[31:16]));
  end
  lane_expected_down[1] = 0;
  `REMOTE(1, link_ready = 1)
  wait_link(4'h2, 1, 4000);
  note("stp: a FIS for another device waits for the answer to a close-bit FIS");
  void'(host_frame(0, PROTO_STP, 5, 5, 1));
  void'(answer_fis(0, 5, 6));
  void'(host_frame(0, PROTO_STP, 6, 8, 1));
  void'(answer_fis(0, 6, 4));
  wait_drain(12000, "closing STP and the next device");
  cycles(600);
  tracker_read(5, TRK_READ_STATE, state);
  check(state[5] == 0, $sformatf("device 5 state %016h after the closing FIS and its answer", state));
  tracker_read(6, TRK_READ_STATE, state);
  check(state[5] == 0, $sformatf("device 6 state %016h after the closing FIS and its answer", state));

  note("stp: claim of an invalid entry");
  frame = host_frame(0, PROTO_STP, 201, 5, 0);
  frame.expect_fail = 1;
  cycles(400);
  expect_failure(0, 201, 8'h10, 2);
  check_credit_home(4'h3);
  audit_lanes(4'h3, 0);
endtask

// SMP with the host stalled and the receive buffer nearly full
task automatic run_smp();
  bench_frame frame;
  realtime released_at;
  realtime smp_open_at;
  lane_setup(2, SAS_EXPANDER, 0);
  add_device(2, 9, PROTO_SMP, 0);
  add_device(2, 12, PROTO_SSP, 0);
  `REMOTE(2, remote_opens = 0)
  wait_link(4'h4, 1, 4000);

  note("smp: request and response");
  frame = new(2, PROTO_SMP, 9, 258, 8'h41);
  u_remote2.smp_responses.push_back(frame);
  void'(host_frame(2, PROTO_SMP, 9, 8, 0));
  wait_drain(8000, "SMP exchange");
  frame = new(2, PROTO_SMP, 9, 7, 8'h41);
  u_remote2.smp_responses.push_back(frame);
  void'(host_frame(2, PROTO_SMP, 9, 9, 1));
  wait_drain(8000, "SMP exchange with the close bit");
  note("smp: two requests back to back, each in a connection of its own");
  for (int i = 0; i < 2; i++) begin
    frame = new(2, PROTO_SMP, 9, 11 + i, 8'h41);
    u_remote2.smp_responses.push_back(frame);
    void'(host_frame(2, PROTO_SMP, 9, 6 + i, 0));
  end
  wait_drain(8000, "SMP requests back to back");

  note("smp: an SMP OPEN from the expander is refused");
  frame = remote_frame(2, 9, 8, 8'h40);
  frame.may_lose = 1;
  `REMOTE(2, remote_opens = 1)
  cycles(600);
  check(u_remote2.last_reject_reason == REJECT_PROTOCOL,
        $sformatf("lane 2: SMP OPEN answered with reason %0d", u_remote2.last_reject_reason));
  u_remote2.outgoing.delete();

  note("smp: receive buffer filled by a target while the host is stalled");
  u_host_receive.ready_pattern = 3;
  for (int i = 0; i < 6; i++)
    void'(remote_frame(2, 12, SSP_MAX_DWORDS, 8'h06));
  `WAIT_FOR(u_remote2.frames_sent >= 5, 30000, "the target's frames")
  cycles(1000);
  frame = new(2, PROTO_SMP, 9, 258, 8'h41);
  u_remote2.smp_responses.push_back(frame);
  void'(host_frame(2, PROTO_SMP, 9, 8, 0));
  cycles(4000);
  released_at = $realtime;
  u_host_receive.ready_pattern = 0;
  wait_drain(30000, "SMP after the stall");
  smp_open_at = u_remote2.last_smp_open_at;
  check(smp_open_at > released_at, "lane 2: SMP OPEN sent while the receive buffer had no room");
  `REMOTE(2, remote_opens = 0)
  check_credit_home(4'h4);
  audit_lanes(4'h4, 1);
  every_link_lost();
endtask

// Take every link down while lane 0's transmit buffer holds FISes and lane 2 is idle
task automatic every_link_lost();
  bit [31:0] counts_before[4];
  bit [31:0] counts_after[4];
  bit [11:0] counters[4];
  bit [31:0] level;
  counters = '{LANE_FRAME_TX, LANE_FRAME_RX, LANE_HOLD_TX, LANE_ABORT};
  note("smp: lane 0 queues FISes that its drive never takes");
  lane_setup(0, SATA_DRIVE, 0);
  u_remote0.ignore_xrdy = 1;
  wait_link(4'h1, 1, 4000);
  for (int i = 0; i < 2; i++)
    void'(host_frame(0, PROTO_SATA, 0, 120, 0));
  `WAIT_FOR(u_host_transmit.queue[0].size() == 0 && u_host_transmit.current[0] == null, 2000,
            "lane 0's FISes to reach its transmit buffer")

  // Read lane 2's counters, which must not move across a link loss with nothing in flight
  foreach (counters[i])
    lane_read(2, counters[i], counts_before[i]);
  note("smp: lanes 0 and 2 lose their links, so every link is down");
  u_remote0.link_ready = 0;
  u_remote2.link_ready = 0;
  lane_lost(0);
  lane_lost(2);
  cycles(40);
  lane_expected_down = 4'h5;
  wait_link(4'h5, 0, 2000);

  // Wait for the discard, because the buffer clock must keep running while a buffer holds words
  `WAIT_FOR(u_host_transmit.credit_words[0] == 256, 3000, "lane 0's credit with every link down")
  lane_read(0, LANE_TX_LEVEL, level);
  check(level[8:0] == 0, $sformatf("lane 0: TX_LEVEL %0d with every link down", level[8:0]));
  expect_counter(0, LANE_TX_DISCARD, 2, 2, "TX_DISCARD");

  // Bring lane 2 back, since a pulse left over from before the loss would show only once its clock runs again
  u_remote2.link_ready = 1;
  lane_back(2);
  cycles(20);
  foreach (counters[i]) begin
    lane_read(2, counters[i], counts_after[i]);
    check(counts_after[i] == counts_before[i], $sformatf("lane 2: counter %02h went from %0d to %0d across an idle link loss",
                                                         counters[i], counts_before[i], counts_after[i]));
  end
  note($sformatf("smp: lane 2 had sent %0d frames before its link loss", counts_before[0]));
endtask

// Time from an EOAF to the next BREAK on a lane's transmit bus, in core_clk cycles, for the last of a number of pairs
task automatic eoaf_to_break(int lane, int pairs, int limit, output real delay);
  realtime eoaf_at;
  bit [31:0] data;
  bit [3:0] k;
  bit valid;
  int found;
  eoaf_at = -1.0;
  delay = -1.0;
  found = 0;
  for (int t = 0; t < limit && found < pairs; t++) begin
    @(posedge tx_clk);
    case (lane)
      0: {valid, k, data} = {phy_tx0_valid, phy_tx0_k, phy_tx0_data};
      1: {valid, k, data} = {phy_tx1_valid, phy_tx1_k, phy_tx1_data};
      2: {valid, k, data} = {phy_tx2_valid, phy_tx2_k, phy_tx2_data};
      default: {valid, k, data} = {phy_tx3_valid, phy_tx3_k, phy_tx3_data};
    endcase
    if (valid && k == 4'b0001 && data == PRIM_EOAF) begin
      eoaf_at = $realtime;
    end else if (valid && k == 4'b0001 && data == PRIM_BREAK && eoaf_at >= 0.0) begin
      delay = ($realtime - eoaf_at) / core_period;
      eoaf_at = -1.0;
      found++;
    end
  end
  if (found < pairs)
    delay = -1.0;
endtask

// Check the BREAK after an unanswered OPEN against its window (slot_cycles is the slot spacing in core_clk cycles)
task automatic check_open_timeout(int lane, real delay, int timeout, int slot_cycles, string what);
  real low;
  real high;
  low = real'(timeout + 12);
  high = real'(timeout + 14 + 3 * slot_cycles);
  note($sformatf("timeout: lane %0d %s, BREAK %0.1f core_clk cycles after the EOAF, window %0.0f to %0.0f", lane, what,
                 delay, low, high));
  check(delay > low - 0.1 && delay < high + 0.1,
        $sformatf("lane %0d: %s, BREAK %0.1f cycles after the OPEN's EOAF, outside %0.0f to %0.0f", lane, what, delay,
                  low, high));
endtask

// Error handling: CRC, NAK, R_ERR, OPEN_REJECT, invalid characters, BREAK, timeouts, collisions
task automatic run_errors();
  bench_frame frame;
  int failures[4];
  bit [31:0] value;
  failures = '{0, 0, 0, 0};
  reg_write(REG_TIMEOUT, 32'd500);
  reg_write(REG_IDLE_CLOSE, 32'd2000);
  reg_write(REG_IRQ_ENABLE, 32'h0000FFFF);
  for (int l = 0; l < 3; l++)
    `REMOTE(l, remote_opens = 0)
  lane_setup(0, SAS_EXPANDER, 0);
  lane_setup(1, SAS_EXPANDER, 1);
  lane_setup(2, SAS_EXPANDER, 0);
  lane_setup(3, SATA_DRIVE, 0);
  for (int d = 1; d <= 6; d++)
    add_device(0, d, PROTO_SSP, 0);
  `REMOTE(0, break_on_open[6] = 1)
  `REMOTE(0, reject_reason[4] = REJECT_RETRY)
  `REMOTE(0, no_answer[5] = 1)
  add_device(1, 8, PROTO_SSP, 1);
  add_device(1, 13, PROTO_SSP, 3);
  add_device(2, 9, PROTO_SSP, 0);
  tracker_write(10, 64'h5FFF_0000_0000_0010, PROTO_SSP, 0, 1);
  u_remote2.device_present[10] = 1;
  u_remote2.device_address[10] = 64'h5FFF_0000_0000_0010;
  wait_link(4'hF, 1, 4000);

  // A buffer with room reserves within 3 cycles of the timeout, so a TIMEOUT of 3 must not refuse the first OPEN
  note("errors: lane 0's first connection after reset is a target's SSP OPEN, at a timeout of 3");
  reg_write(REG_TIMEOUT, 32'd3);
  `REMOTE(0, remote_opens = 1)
  void'(remote_frame(0, 1, 8, 8'h06));
  `WAIT_FOR(u_remote0.opens_accepted > 0 || u_remote0.last_reject_reason != 0, 1000, "lane 0's answer to the first OPEN")
  check(u_remote0.opens_accepted == 1 && u_remote0.last_reject_reason == 0,
        $sformatf("lane 0: first OPEN after reset answered with reason %0d at a timeout of 3, expected OPEN_ACCEPT",
                  u_remote0.last_reject_reason));
  `REMOTE(0, remote_opens = 0)
  wait_drain(2000, "the target's frame in the first connection");
  begin
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      lane_read(0, LANE_STATUS, status);
      polls++;
    end while (status[7:4] != 4'd1 && polls < 50);
    check(status[7:4] == 4'd1, $sformatf("lane 0: LANE_STATUS %08h after the first connection, expected idle", status));
  end
  reg_write(REG_TIMEOUT, 32'd500);

  note("errors: a received frame with a bad CRC is answered with NAK and delivered bad");
  void'(host_frame(0, PROTO_SSP, 1, 20, 0));
  `REMOTE(0, corrupt_next_crc = 1)
  void'(remote_frame(0, 1, 30, 8'h06));
  void'(remote_frame(0, 1, 31, 8'h06));
  wait_drain(8000, "bad CRC received");
  expect_counter(0, LANE_CRC_ERR, 1, 1, "CRC_ERR");

  note("errors: a CRC-only frame, a one-dword frame and a frame cut by a second SOF");
  frame = remote_frame(0, 1, 4, 8'h06);
  frame.fault = FAULT_CRC_ONLY;
  void'(remote_frame(0, 1, 1, 8'h06));
  frame = remote_frame(0, 1, 40, 8'h06);
  frame.fault = FAULT_SPLIT;
  void'(remote_frame(0, 1, 9, 8'h06));
  wait_drain(8000, "short and cut frames");
  begin
    int breaks_before;
    int breaks_after;
    `REMOTE_GET(0, breaks_before, breaks_received)
    void'(host_frame(0, PROTO_SSP, 1, 6, 0));
    `WAIT_FOR(to_remote[0].size() == 0, 4000, "a frame to open lane 0's connection")
    cycles(150);
    frame = remote_frame(0, 1, 60, 8'h06);
    frame.fault = FAULT_BREAK;
    frame.may_abort = 1;
    cycles(300);
    `REMOTE_GET(0, breaks_after, breaks_received)
    check(breaks_after > breaks_before, "lane 0: no BREAK answering a BREAK inside the target's frame");
  end
  void'(host_frame(0, PROTO_SSP, 1, 10, 0));
  void'(remote_frame(0, 1, 11, 8'h06));
  wait_drain(8000, "frames after a BREAK inside a frame");

  note("errors: the target answers NAK");
  `REMOTE(0, nak_count = 1)
  void'(host_frame(0, PROTO_SSP, 1, 12, 0));
  wait_drain(8000, "NAK");
  cycles(100);
  failures[0]++;
  expect_failure(0, 1, 8'h12, failures[0]);

  note("errors: OPEN_REJECT, invalid entry, wrong protocol and no answer");
  frame = host_frame(0, PROTO_SSP, 4, 10, 0);
  frame.expect_fail = 1;
  cycles(800);
  failures[0]++;
  expect_failure(0, 4, REJECT_RETRY, failures[0]);
  expect_counter(0, LANE_OPEN_REJECT, 1, 1, "OPEN_REJECT");
  frame = host_frame(0, PROTO_SSP, 200, 10, 0);
  frame.expect_fail = 1;
  cycles(400);
  failures[0]++;
  expect_failure(0, 200, 8'h10, failures[0]);
  frame = host_frame(0, PROTO_SATA, 2, 10, 0);
  frame.expect_fail = 1;
  cycles(400);
  failures[0]++;
  expect_failure(0, 2, 8'h16, failures[0]);
  begin
    real delay;
    frame = host_frame(0, PROTO_SSP, 5, 10, 0);
    frame.expect_fail = 1;
    fork
      eoaf_to_break(0, 1, 500, delay);
      cycles(1000);
    join
    check_open_timeout(0, delay, 500, 2, "OPEN never answered");
  end
  failures[0]++;
  expect_failure(0, 5, 8'h11, failures[0]);
  begin
    int breaks;
    `REMOTE_GET(0, breaks, breaks_received)
    check(breaks >= 1, "lane 0: no BREAK after the OPEN timeout");
  end
  void'(host_frame(0, PROTO_SSP, 3, 10, 1));
  wait_drain(8000, "frames after the failures");
  reg_read(REG_IRQ_STATUS, value);
  check(value[4] == 1 && value[8] == 1, $sformatf("IRQ_STATUS %08h lacks lane 0 failure or bad frame", value));
  check(reg_irq === 1'b1, "reg_irq low with enabled status bits set");
  reg_write(REG_IRQ_STATUS, value);

  note("errors: invalid character, oversize frame and BREAK from the target");
  void'(host_frame(2, PROTO_SSP, 9, 10, 0));
  `REMOTE(2, invalid_in_next_frame = 1)
  frame = remote_frame(2, 9, 40, 8'h06);
  frame.answer_free = 1;
  frame = remote_frame(2, 9, 20, 8'h06);
  wait_drain(8000, "invalid character");
  expect_counter(2, LANE_INVALID, 1, 1, "INVALID");
  `REMOTE(2, oversize_next_frame = 12)
  frame = remote_frame(2, 9, SSP_MAX_DWORDS, 8'h06);
  frame.answer_free = 1;
  frame = remote_frame(2, 9, 20, 8'h06);
  wait_drain(8000, "oversize frame");
  expect_counter(2, LANE_ABORT, 2, 2, "ABORT");
  void'(host_frame(2, PROTO_SSP, 9, 10, 0));
  `WAIT_FOR(to_remote[2].size() == 0, 4000, "the frame before BREAK")
  cycles(100);
  `REMOTE(2, break_now = 1)
  cycles(300);
  void'(host_frame(2, PROTO_SSP, 9, 10, 1));
  wait_drain(8000, "after BREAK");

  note("errors: descriptor-only frame");
  frame = host_frame(2, PROTO_SSP, 9, 0, 0);
  frame.expect_fail = 1;
  cycles(200);
  expect_counter(2, LANE_STEER_DROP, 1, 1, "STEER_DROP");
  reg_write(lane_reg(2, LANE_STEER_DROP), 32'h1234);
  expect_counter(2, LANE_STEER_DROP, 0, 0, "STEER_DROP after its clear");
  reg_write(lane_reg(0, LANE_FAIL), 32'h0);
  lane_read(0, LANE_FAIL, value);
  check(value == 0, $sformatf("lane 0: LANE_FAIL %08h after its clear", value));
  failures[0] = 0;

  note("errors: BREAK answering the OPEN, a missing ACK, DONE and CLOSE");
  frame = host_frame(0, PROTO_SSP, 6, 10, 0);
  frame.expect_fail = 1;
  cycles(500);
  failures[0]++;
  expect_failure(0, 6, 8'h14, failures[0]);
  `REMOTE(0, withhold_ack = 1)
  void'(host_frame(0, PROTO_SSP, 1, 10, 0));
  cycles(1000);
  failures[0]++;
  expect_failure(0, 1, 8'h11, failures[0]);
  `REMOTE(0, withhold_ack = 0)
  begin
    int breaks_before;
    int breaks_after;
    `REMOTE_GET(0, breaks_before, breaks_received)
    `REMOTE(0, withhold_done = 1)
    void'(host_frame(0, PROTO_SSP, 2, 10, 1));
    cycles(1000);
    `REMOTE(0, withhold_done = 0)
    `REMOTE(0, withhold_close = 1)
    void'(host_frame(0, PROTO_SSP, 3, 10, 1));
    cycles(1000);
    `REMOTE(0, withhold_close = 0)
    `REMOTE_GET(0, breaks_after, breaks_received)
    check(breaks_after >= breaks_before + 2,
          $sformatf("lane 0: %0d BREAKs for a missing DONE and a missing CLOSE", breaks_after - breaks_before));
  end
  void'(host_frame(0, PROTO_SSP, 3, 12, 1));
  wait_drain(8000, "after the missing answers");

  note("errors: CREDIT_BLOCKED from the target");
  `REMOTE(1, stop_credit = 1)
  void'(host_frame(1, PROTO_SSP, 8, 20, 0));
  cycles(300);
  begin
    int closed_before;
    int closed_after;
    `REMOTE_GET(1, closed_before, connections)
    `REMOTE(1, send_credit_blocked = 1)
    cycles(1200);
    `REMOTE_GET(1, closed_after, connections)
    check(closed_after > closed_before, "lane 1: connection still open after CREDIT_BLOCKED");
  end
  `REMOTE(1, stop_credit = 0)
  wait_drain(8000, "after CREDIT_BLOCKED");

  // Clear lane 2's bad-frame bit, which an ignored OPEN with a bad CRC must not set again
  note("errors: OPEN with a bad CRC, to a wrong address, and faster than the lane");
  reg_read(REG_IRQ_STATUS, value);
  check(value[10] == 1, $sformatf("IRQ_STATUS %08h: lane 2 passed bad frames, bit 10 should be set", value));
  reg_write(REG_IRQ_STATUS, 32'h0000_0400);
  `REMOTE(2, remote_opens = 1)
  `REMOTE(2, open_bad_crc = 1)
  `REMOTE(2, expect_no_answer = 1)
  frame = remote_frame(2, 9, 8, 8'h06);
  frame.may_lose = 1;
  `WAIT_FOR(u_remote2.outgoing.size() == 0, 2500, "lane 2's remote end to give up its OPEN with a bad CRC")
  expect_counter(2, LANE_CRC_ERR, 1, 1, "CRC_ERR");
  reg_read(REG_IRQ_STATUS, value);
  check(value[10] == 0, $sformatf("IRQ_STATUS %08h: bit 10 set by an OPEN with a bad CRC", value));
  `REMOTE(2, open_destination_override = 64'h5006_05B0_0000_0999)
  frame = remote_frame(2, 9, 8, 8'h06);
  frame.may_lose = 1;
  `WAIT_FOR(u_remote2.outgoing.size() == 0, 1600, "lane 2's answer to an OPEN to a wrong address")
  check(u_remote2.last_reject_reason == REJECT_NO_DESTINATION,
        $sformatf("lane 2: OPEN to a wrong address answered with reason %0d", u_remote2.last_reject_reason));
  `REMOTE(2, remote_opens = 0)
  u_remote2.outgoing.delete();
  `REMOTE(1, remote_opens = 1)
  `REMOTE(1, open_rate_override = 12)
  frame = remote_frame(1, 8, 8, 8'h06);
  frame.may_lose = 1;
  cycles(1000);
  check(u_remote1.last_reject_reason == REJECT_RATE,
        $sformatf("lane 1: OPEN faster than the lane answered with reason %0d", u_remote1.last_reject_reason));
  `REMOTE(1, remote_opens = 0)
  u_remote1.outgoing.delete();
  void'(host_frame(1, PROTO_SSP, 8, 30, 1));
  wait_drain(8000, "half-rate lane");

  // Cut a frame of a slower connection with BREAK. Its tail keeps the transmit FIFO full, so the next OPEN waits
  // for room and leaves late; the answer timeout (500) counts only from the OPEN's EOAF on the wire.
  // Leave that OPEN unanswered, so that its timeout is timed behind the tail, then open a new connection.
  note("errors: BREAK inside a long frame of a slower connection, an unanswered OPEN, then a new connection");
  begin
    int failed;
    real delay;
    failure_count(1, failed);
    add_device(1, 14, PROTO_SSP, 1);
    `REMOTE(1, no_answer[14] = 1)
    `REMOTE(1, break_after_dwords = 4)
    frame = host_frame(1, PROTO_SSP, 13, 64, 0);
    frame.expect_fail = 1;
    frame = host_frame(1, PROTO_SSP, 14, 4, 0);
    frame.expect_fail = 1;
    void'(host_frame(1, PROTO_SSP, 8, 20, 1));
    fork
      eoaf_to_break(1, 2, 3000, delay);
      begin
        int count;
        int polls;
        polls = 0;
        do begin
          cycles(20);
          failure_count(1, count);
          polls++;
        end while (count == failed && polls < 100);
        expect_failure(1, 13, 8'h14, failed + 1);
        wait_drain(8000, "a new connection after a BREAK inside the lane's frame and an unanswered OPEN");
      end
    join
    check_open_timeout(1, delay, 500, 4, "OPEN behind the tail of a slower frame");
    check(u_remote1.frames_ignored == 1, "lane 1: no frame went on after the remote BREAK");
    expect_failure(1, 14, 8'h11, failed + 2);
    `REMOTE(1, no_answer[14] = 0)
  end

  note("errors: OPEN_REJECT reasons on lanes 1 and 2, and an OPEN to a wrong address on lane 0");
  begin
    int before1;
    int before2;
    failure_count(1, before1);
    failure_count(2, before2);
    tracker_write(12, device_sas_address(12), PROTO_SSP, 1, 1);
    u_remote1.device_present[12] = 1;
    u_remote1.device_address[12] = device_sas_address(12);
    u_remote1.device_rate[12] = 1;
    u_remote1.reject_reason[12] = REJECT_PROTOCOL;
    tracker_write(11, device_sas_address(11), PROTO_SSP, 0, 1);
    u_remote2.device_present[11] = 1;
    u_remote2.device_address[11] = device_sas_address(11);
    u_remote2.reject_reason[11] = REJECT_STP_BUSY;
    frame = host_frame(1, PROTO_SSP, 12, 10, 0);
    frame.expect_fail = 1;
    frame = host_frame(2, PROTO_SSP, 11, 10, 0);
    frame.expect_fail = 1;
    cycles(900);
    expect_failure(1, 12, REJECT_PROTOCOL, before1 + 1);
    expect_failure(2, 11, REJECT_STP_BUSY, before2 + 1);
  end
  `REMOTE(0, remote_opens = 1)
  `REMOTE(0, open_destination_override = 64'h5106_05B0_0000_0100)
  frame = remote_frame(0, 2, 8, 8'h06);
  frame.may_lose = 1;
  cycles(900);
  check(u_remote0.last_reject_reason == REJECT_NO_DESTINATION,
        $sformatf("lane 0: OPEN to a wrong address answered with reason %0d", u_remote0.last_reject_reason));
  u_remote0.outgoing.delete();
  u_remote0.retry_wait = 0;
  void'(remote_frame(0, 2, 8, 8'h06));
  wait_drain(4000, "OPEN from a target to lane 0's own address");
  `REMOTE(0, remote_opens = 0)

  note("errors: OPEN collisions, won by the lane and by the target");
  `REMOTE(2, collide_open = 1)
  void'(remote_frame(2, 9, 14, 8'h06));
  void'(host_frame(2, PROTO_SSP, 9, 16, 1));
  wait_drain(10000, "collision won by the lane");
  `REMOTE(2, remote_opens = 0)
  `REMOTE(2, collide_open = 1)
  void'(remote_frame(2, 10, 14, 8'h06));
  void'(host_frame(2, PROTO_SSP, 10, 16, 1));
  wait_drain(10000, "collision won by the target");

  note("errors: native SATA R_ERR both ways and a wrong protocol");
  `REMOTE(3, answer_r_err = 1)
  void'(host_frame(3, PROTO_SATA, 0, 9, 0));
  cycles(600);
  `REMOTE(3, answer_r_err = 0)
  wait_drain(8000, "R_ERR from the drive");
  failures[3]++;
  expect_failure(3, 0, 8'h13, failures[3]);
  `REMOTE(3, corrupt_next_crc = 1)
  frame = remote_fis(3, 255, 30, 8'h34);
  frame.bad_expected = 1;
  void'(remote_fis(3, 255, 6, 8'h34));
  wait_drain(8000, "bad FIS received");
  frame = host_frame(3, PROTO_SSP, 1, 10, 0);
  frame.expect_fail = 1;
  cycles(400);
  failures[3]++;
  expect_failure(3, 1, 8'h16, failures[3]);
  void'(host_frame(3, PROTO_SATA, 0, 9, 0));
  wait_drain(8000, "SATA after the errors");

  note("errors: drive silent after X_RDY and after SATA_EOF, offers withdrawn, one-dword and empty FISes");
  `REMOTE(3, ignore_xrdy = 1)
  frame = host_frame(3, PROTO_SATA, 0, 7, 0);
  frame.expect_fail = 1;
  cycles(1000);
  `REMOTE(3, ignore_xrdy = 0)
  failures[3]++;
  expect_failure(3, 0, 8'h11, failures[3]);
  `REMOTE(3, withhold_status = 1)
  void'(host_frame(3, PROTO_SATA, 0, 7, 0));
  cycles(1000);
  failures[3]++;
  expect_failure(3, 0, 8'h11, failures[3]);
  `REMOTE(3, false_offer = 6)
  cycles(100);
  `REMOTE(3, false_offer = -1)
  cycles(200);
  void'(remote_fis(3, 255, 1, 8'h34));
  `REMOTE(3, empty_next_fis = 1)
  frame = remote_fis(3, 255, 1, 8'h34);
  frame.answer_free = 1;
  void'(remote_fis(3, 255, 3, 8'h34));
  void'(host_frame(3, PROTO_SATA, 0, 1, 0));
  wait_drain(8000, "short FISes");
  reg_read(REG_IRQ_STATUS, value);
  check(value[11:8] == 4'b1000, $sformatf("IRQ_STATUS %08h: bad-frame bit should be set for lane 3 only", value));
  check(value[7:4] == 4'b1111, $sformatf("IRQ_STATUS %08h: every lane had a failed frame", value));
  check_credit_home(4'hF);
  audit_lanes(4'hF, 0);
endtask

// Take one lane down as its link or a reset would, keeping the scoreboard honest
task automatic lane_lost(int lane);
  mark_disturbed(TO_HOST, lane);
  retire_all(TO_REMOTE, lane);
  u_host_transmit.link_down[lane] = 1;
  `REMOTE(lane, paused = 1)
endtask

// Bring a lane back once its status shows the link up
task automatic lane_back(int lane);
  lane_expected_down[lane] = 0;
  wait_link(4'(1 << lane), 1, 4000);
  `REMOTE(lane, reset_link_state())
  `REMOTE(lane, paused = 0)
  u_host_transmit.link_down[lane] = 0;
  void'(drop_losable(TO_HOST, lane));
endtask

// Link down mid-frame in each direction, then clean frames and full credit
task automatic run_link_updown();
  bit [31:0] value;
  int dropped_before;
  for (int l = 0; l < 3; l++) begin
    `REMOTE(l, remote_opens = 0)
    `REMOTE(l, rrdy_initial = 4)
  end
  ssp_lanes(4'h7);
  lane_setup(3, SATA_DRIVE, 0);
  wait_link(4'h8, 1, 4000);
  reg_write(REG_IRQ_ENABLE, 32'h0000FFFF);

  note("link_updown: lane 1 loses its link while frames move both ways");
  for (int i = 0; i < 6; i++)
    for (int l = 0; l < 3; l++) begin
      void'(host_frame(l, PROTO_SSP, 16 * l, SSP_MAX_DWORDS, 0));
      void'(remote_frame(l, 16 * l, SSP_MAX_DWORDS, 8'h06));
    end
  `WAIT_FOR(u_remote1.frames_sent >= 2 && u_remote1.frame_active && u_remote1.rx_in_frame, 20000,
            "lane 1 mid-frame both ways")
  u_remote1.link_ready = 0;
  lane_lost(1);
  u_remote1.outgoing.delete();
  cycles(40);
  lane_expected_down[1] = 1;
  note("link_updown: frames for lane 1 while its link is down");
  for (int i = 0; i < 3; i++)
    void'(host_frame(1, PROTO_SSP, 16, 40, 0));
  cycles(1500);
  reg_read(REG_IRQ_STATUS, value);
  check(value[1] == 1 && value[13] == 1, $sformatf("IRQ_STATUS %08h lacks lane 1 link change or discard", value));
  expect_counter(1, LANE_STEER_DROP, 3, 65535, "STEER_DROP");
  expect_counter(1, LANE_TX_DISCARD, 1, 65535, "TX_DISCARD");
  check(u_host_transmit.credit_words[1] == 256,
        $sformatf("lane 1: %0d credit words after discarding, expected 256", u_host_transmit.credit_words[1]));
  lane_expected_down[1] = 0;
  u_remote1.link_ready = 1;
  lane_back(1);
  note("link_updown: a target opens to lane 1 before any host frame after link up");
  `REMOTE(1, remote_opens = 1)
  void'(remote_frame(1, 16, 30, 8'h06));
  void'(remote_frame(1, 16, 31, 8'h06));
  wait_drain(6000, "target frames right after link up");
  `REMOTE(1, remote_opens = 0)
  note("link_updown: clean frames on lane 1 after link up");
  for (int i = 0; i < 3; i++) begin
    void'(host_frame(1, PROTO_SSP, 16, SSP_MAX_DWORDS, 0));
    void'(remote_frame(1, 16, SSP_MAX_DWORDS, 8'h06));
  end
  wait_drain(40000, "lanes 0 to 2 after link up");

  note("link_updown: queued FISes are not sent to the next drive");
  u_remote3.ignore_xrdy = 1;
  for (int i = 0; i < 3; i++)
    void'(host_frame(3, PROTO_SATA, 0, 200, 0));
  void'(remote_fis(3, 255, 900, 8'h46));
  cycles(300);
  `WAIT_FOR(u_remote3.frame_active, 4000, "the drive mid-FIS")
  u_remote3.link_ready = 0;
  lane_lost(3);
  u_remote3.outgoing.delete();
  cycles(40);
  lane_expected_down[3] = 1;
  cycles(1500);
  check(u_host_transmit.credit_words[3] == 256,
        $sformatf("lane 3: %0d credit words after discarding, expected 256", u_host_transmit.credit_words[3]));
  u_remote3.ignore_xrdy = 0;
  lane_expected_down[3] = 0;
  u_remote3.link_ready = 1;
  lane_back(3);
  cycles(2000);
  check(u_remote3.frames_received == 0, "lane 3: a FIS queued before the link loss reached the next drive");
  void'(host_frame(3, PROTO_SATA, 0, 30, 0));
  void'(remote_fis(3, 255, 30, 8'h34));
  wait_drain(10000, "lane 3 after link up");
  note("link_updown: link_up and credit timing around enable changes on every lane");
  for (int l = 0; l < 4; l++)
    lane_timing(l, (l == 3) ? PROTO_SATA : PROTO_SSP, (l == 3) ? 0 : 16 * l);
  check_credit_home(4'hF);
  audit_lanes(4'hF, 0);
endtask

// Each reset alone in mid-traffic, with accesses in the first cycle after it
task automatic traffic_round(bit [3:0] lanes, int count);
  for (int i = 0; i < count; i++)
    for (int l = 0; l < 4; l++)
      if (lanes[l]) begin
        void'(host_frame(l, PROTO_SSP, 16 * l, 60 + 37 * i, 0));
        void'(remote_frame(l, 16 * l, 50 + 41 * i, 8'h06));
      end
endtask

task automatic first_cycle_accesses(string which);
  bit [31:0] identity;
  @(posedge core_clk);
  reg_read(REG_ID, identity);
  check(identity == 32'h53504C01, $sformatf("ID reads %08h in the first access after %s", identity, which));
endtask

task automatic run_resets();
  bit [31:0] value;
  bench_frame frame;
  for (int l = 0; l < 4; l++) begin
    `REMOTE(l, remote_opens = 0)
    `REMOTE(l, rrdy_initial = 4)
  end
  ssp_lanes(4'hF);

  // Each receive reset alone
  for (int r = 0; r < 4; r++) begin
    note($sformatf("resets: rx_rst_n%0d in mid-traffic", r));
    traffic_round(4'hF, 2);
    cycles(500 + 97 * r);
    case (r)
      0: rx_rst_n0 = 1'b0;
      1: rx_rst_n1 = 1'b0;
      2: rx_rst_n2 = 1'b0;
      default: rx_rst_n3 = 1'b0;
    endcase
    lane_lost(r);
    `REMOTE(r, outgoing.delete())
    cycles(40);
    lane_expected_down[r] = 1;
    cycles(200);
    case (r)
      0: @(posedge rx_clk0);
      1: @(posedge rx_clk1);
      2: @(posedge rx_clk2);
      default: @(posedge rx_clk3);
    endcase
    #0.2;
    lane_expected_down[r] = 0;
    case (r)
      0: rx_rst_n0 = 1'b1;
      1: rx_rst_n1 = 1'b1;
      2: rx_rst_n2 = 1'b1;
      default: rx_rst_n3 = 1'b1;
    endcase
    first_cycle_accesses($sformatf("rx_rst_n%0d", r));
    lane_back(r);
    wait_drain(40000, $sformatf("after rx_rst_n%0d", r));
    traffic_round(4'(1 << r), 2);
    wait_drain(20000, $sformatf("clean frames after rx_rst_n%0d", r));
  end

  // Transmit reset: every lane goes down, the host ports keep working
  note("resets: tx_rst_n in mid-traffic");
  traffic_round(4'hF, 3);
  cycles(900);
  tx_rst_n = 1'b0;
  for (int l = 0; l < 4; l++) begin
    lane_lost(l);
    `REMOTE(l, outgoing.delete())
  end
  cycles(40);
  lane_expected_down = 4'hF;
  frame = host_frame(2, PROTO_SSP, 32, 20, 0);
  cycles(900);
  reg_read(REG_ID, value);
  check(value == 32'h53504C01, "register port stopped during tx_rst_n");
  check(u_host_transmit.queue[2].size() == 0 && u_host_transmit.current[2] == null,
        "s_axis stopped during tx_rst_n");
  @(posedge tx_clk);
  #0.2;
  lane_expected_down = 4'h0;
  tx_rst_n = 1'b1;
  first_cycle_accesses("tx_rst_n");
  for (int l = 0; l < 4; l++)
    lane_back(l);
  wait_drain(40000, "after tx_rst_n");
  traffic_round(4'hF, 2);
  wait_drain(30000, "clean frames after tx_rst_n");
  check_credit_home(4'hF);

  // Core reset, with a register write held across it and lane 2 without a drive
  note("resets: core_rst_n in mid-traffic, lane 2 without a drive");
  traffic_round(4'hF, 3);
  cycles(800);
  u_remote2.link_ready = 0;
  @(posedge core_clk);
  #0.1;
  core_rst_n = 1'b0;
  u_host_receive.in_reset = 1;
  u_host_transmit.in_reset = 1;
  u_register.in_reset = 1;
  u_host_receive.clear();
  fork
    reg_write(REG_IRQ_ENABLE, 32'h0000_0F0F);
  join_none
  for (int l = 0; l < 4; l++) begin
    lane_lost(l);
    late_intact_allowed[l] = 0;
    `REMOTE(l, outgoing.delete())
    u_host_transmit.queue[l].delete();
  end
  u_host_transmit.reset_credit();
  cycles(40);
  lane_expected_down = 4'hF;
  cycles(60);
  @(posedge core_clk);
  #0.3;
  core_rst_n = 1'b1;
  release_hold_off();
  for (int l = 0; l < 4; l++)
    u_host_transmit.link_down[l] = 1;
  frame = host_frame(0, PROTO_SSP, 0, 6, 0);
  first_cycle_accesses("core_rst_n");
  reg_read(REG_IRQ_ENABLE, value);
  check(value == 32'h0000_0F0F, $sformatf("IRQ_ENABLE %08h after the write held across core reset", value));
  cycles(100);
  expect_counter(0, LANE_STEER_DROP, 1, 1, "STEER_DROP");
  reg_write(lane_reg(0, LANE_STEER_DROP), 32'h0);
  reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
  reg_write(REG_IRQ_ENABLE, 32'h0);
  check_register_defaults();
  cycles(1000);
  check(phy_tx2_valid !== 1'b1, "lane 2 transmits with no drive after core reset");
  for (int l = 0; l < 4; l++)
    if (l != 2) begin
      lane_setup(l, SAS_EXPANDER, 0);
      add_device(l, 16 * l, PROTO_SSP, 0);
    end
  wait_link(4'hB, 1, 4000);
  for (int l = 0; l < 4; l++)
    if (l != 2)
      lane_back(l);
  lane_setup(2, SAS_EXPANDER, 0);
  add_device(2, 32, PROTO_SSP, 0);
  lane_back(2);
  for (int l = 0; l < 4; l++)
    late_intact_allowed[l] = 1;
  traffic_round(4'hF, 2);
  wait_drain(30000, "clean frames after core_rst_n");
  check_credit_home(4'hF);
  audit_lanes(4'hF, 0);
endtask

// Register writes of tracker entries racing lane look-ups and claims on the same device
bit stop_writes = 0;
bit writes_stopped = 0;
int write_rounds = 0;

task automatic run_reg_race();
  bit [63:0] first_address;
  bit [63:0] second_address;
  bit [63:0] value;
  first_address = 64'h5000_C500_AAAA_0014;
  second_address = 64'h5000_C5FF_5555_FF14;
  reg_write(REG_TIMEOUT, 32'd40000);
  for (int l = 0; l < 4; l++) begin
    `REMOTE(l, remote_opens = 0)
    lane_setup(l, SAS_EXPANDER, 0);
  end
  tracker_write(20, first_address, PROTO_SSP, 0, 1);
  u_remote0.device_present[20] = 1;
  u_remote0.device_address[20] = first_address;
  u_remote0.device_alias[20] = second_address;
  u_remote0.device_protocol[20] = PROTO_SSP;
  u_remote0.unknown_destination_is_error = 1;
  add_device(1, 21, PROTO_STP, 0);
  add_device(2, 22, PROTO_STP, 0);
  add_device(3, 22, PROTO_STP, 0);
  wait_link(4'hF, 1, 4000);

  note("reg_race: address writes race look-ups, state writes race claims");
  for (int i = 0; i < 24; i++) begin
    void'(host_frame(0, PROTO_SSP, 20, 6 + i, 1));
    void'(host_frame(1, PROTO_STP, 21, 5 + i, 1));
    void'(answer_fis(1, 21, 5));
  end
  stop_writes = 0;
  writes_stopped = 0;
  write_rounds = 0;
  fork
    begin
      while (!stop_writes) begin
        reg_write(REG_TRK_STAGE_LO, second_address[31:0]);
        reg_write(REG_TRK_STAGE_HI, second_address[63:32]);
        reg_write(REG_TRK_CMD, {22'h0, 2'(TRK_WRITE_ADDRESS), 8'd20});
        reg_write(REG_TRK_STAGE_LO, {27'h0, 2'd0, 2'(PROTO_STP), 1'b1});
        reg_write(REG_TRK_STAGE_HI, 32'h0);
        reg_write(REG_TRK_CMD, {22'h0, 2'(TRK_WRITE_STATE), 8'd21});
        reg_write(REG_TRK_STAGE_LO, first_address[31:0]);
        reg_write(REG_TRK_STAGE_HI, first_address[63:32]);
        reg_write(REG_TRK_CMD, {22'h0, 2'(TRK_WRITE_ADDRESS), 8'd20});
        tracker_read(20, TRK_READ_ADDRESS, value);
        check(value == first_address || value == second_address,
              $sformatf("device 20 address reads %016h, neither written value", value));
        tracker_read(21, TRK_READ_STATE, value);
        check(value[4:0] == {2'd0, 2'(PROTO_STP), 1'b1} && value[63:24] == 0
              && (value[5] == 0 ? value[23:6] == 0 : value[7:6] == 2'd1),
              $sformatf("device 21 state reads %016h", value));
        write_rounds++;
      end
      writes_stopped = 1;
    end
  join_none
  wait_drain(60000, "frames racing register writes");
  stop_writes = 1;
  wait (writes_stopped);
  note($sformatf("reg_race: %0d rounds of register writes during the frames", write_rounds));
  check(write_rounds >= 3, "reg_race: too few register writes overlapped the frames");

  note("reg_race: two lanes claim one device at once");
  for (int i = 0; i < 4; i++) begin
    void'(host_frame(2, PROTO_STP, 22, 9, 1));
    void'(answer_fis(2, 22, 5));
    void'(host_frame(3, PROTO_STP, 22, 11, 1));
    void'(answer_fis(3, 22, 5));
  end
  wait_drain(60000, "two lanes on one device");
  cycles(1000);
  tracker_read(22, TRK_READ_STATE, value);
  check(value[5] == 0, $sformatf("device 22 still affiliated after every close: %016h", value));

  check_credit_home(4'hF);
  audit_lanes(4'hF, 1);

  // Time the answer timeout of an unanswered OPEN on lanes 2 and 3, as the errors run does on lanes 0 and 1
  note("reg_race: an unanswered OPEN on lanes 2 and 3 at a timeout of 500");
  reg_write(REG_TIMEOUT, 32'd500);
  begin
    bench_frame frame;
    real delays[4];
    int failed[4];
    for (int l = 2; l < 4; l++) begin
      add_device(l, 30 + l, PROTO_SSP, 0);
      `REMOTE(l, no_answer[30 + l] = 1)
      failure_count(l, failed[l]);
      frame = host_frame(l, PROTO_SSP, 30 + l, 4, 0);
      frame.expect_fail = 1;
    end
    fork
      eoaf_to_break(2, 1, 1500, delays[2]);
      eoaf_to_break(3, 1, 1500, delays[3]);
    join
    for (int l = 2; l < 4; l++) begin
      check_open_timeout(l, delays[l], 500, 2, "OPEN never answered");
      `REMOTE(l, no_answer[30 + l] = 0)
    end
    wait_drain(8000, "unanswered OPENs on lanes 2 and 3");
    for (int l = 2; l < 4; l++)
      expect_failure(l, 30 + l, 8'h11, failed[l] + 1);
  end
  check_credit_home(4'hC);
endtask
