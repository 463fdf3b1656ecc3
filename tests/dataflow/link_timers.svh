// Link-layer timer runs

// Registers and codes of this run
localparam bit [11:0] TIMERS_TIMEOUT    = 12'h00C;
localparam bit [11:0] TIMERS_IDLE_CLOSE = 12'h010;
localparam bit [11:0] TIMERS_LANE_FAIL  = 12'h10;
localparam int TIMERS_TRK_READ_STATE = 2;
localparam int TIMERS_DRIVE = 1;
localparam int TIMERS_INCOMING = 255;
localparam int TIMERS_LINK_IDLE = 0;

// Set by this run alone, so that its monitors and receive scripts stay out of the other runs
bit timers_active = 1'b0;

// Primitives seen on a lane's SerDes buses, ALIGN, NOTIFY and AIP left out
typedef struct {
  realtime at;
  bit [31:0] data;
} timers_primitive;

timers_primitive timers_sent[4][$];
timers_primitive timers_received[4][$];

function automatic void timers_watch(bit from_lane, int lane, logic valid, logic [31:0] data, logic [3:0] k);
  timers_primitive entry;
  if (!timers_active || valid !== 1'b1 || k !== 4'b0001)
    return;
  if (data === PRIM_ALIGN || data === PRIM_NOTIFY || data === PRIM_AIP)
    return;
  entry.at = $realtime;
  entry.data = data;
  if (from_lane && data === PRIM_SAS_EOF && timers_ack_delay[lane] >= 0.0)
    timers_ack_due[lane] = $realtime + timers_ack_delay[lane];
  if (from_lane)
    timers_sent[lane].push_back(entry);
  else
    timers_received[lane].push_back(entry);
endfunction

always @(posedge tx_clk) begin
  timers_watch(1, 0, phy_tx0_valid, phy_tx0_data, phy_tx0_k);
  timers_watch(1, 1, phy_tx1_valid, phy_tx1_data, phy_tx1_k);
  timers_watch(1, 2, phy_tx2_valid, phy_tx2_data, phy_tx2_k);
  timers_watch(1, 3, phy_tx3_valid, phy_tx3_data, phy_tx3_k);
end

always @(posedge rx_clk0)
  timers_watch(0, 0, phy_rx0_valid, phy_rx0_data, phy_rx0_k);
always @(posedge rx_clk1)
  timers_watch(0, 1, phy_rx1_valid, phy_rx1_data, phy_rx1_k);
always @(posedge rx_clk2)
  timers_watch(0, 2, phy_rx2_valid, phy_rx2_data, phy_rx2_k);
always @(posedge rx_clk3)
  timers_watch(0, 3, phy_rx3_valid, phy_rx3_data, phy_rx3_k);

// Find primitives in the logs
function automatic bit timers_match(bit [31:0] data, bit [31:0] code);
  if (code[23:0] == PRIM_OPEN_REJECT[23:0])
    return data[23:0] == PRIM_OPEN_REJECT[23:0];
  return data == code;
endfunction

function automatic realtime timers_first(bit from_lane, int lane, bit [31:0] code, realtime after);
  int size;
  size = from_lane ? timers_sent[lane].size() : timers_received[lane].size();
  for (int i = 0; i < size; i++) begin
    timers_primitive entry;
    entry = from_lane ? timers_sent[lane][i] : timers_received[lane][i];
    if (entry.at > after && timers_match(entry.data, code))
      return entry.at;
  end
  return -1.0;
endfunction

function automatic int timers_count(bit from_lane, int lane, bit [31:0] code, realtime after, realtime latest);
  int size;
  int count;
  size = from_lane ? timers_sent[lane].size() : timers_received[lane].size();
  count = 0;
  for (int i = 0; i < size; i++) begin
    timers_primitive entry;
    entry = from_lane ? timers_sent[lane][i] : timers_received[lane][i];
    if (entry.at > after && entry.at <= latest && timers_match(entry.data, code))
      count++;
  end
  return count;
endfunction

// Data of the first OPEN_REJECT that the lane sent after a time
function automatic bit [31:0] timers_reject_sent(int lane, realtime after);
  for (int i = 0; i < timers_sent[lane].size(); i++)
    if (timers_sent[lane][i].at > after && timers_match(timers_sent[lane][i].data, PRIM_OPEN_REJECT))
      return timers_sent[lane][i].data;
  return 32'h0;
endfunction

// Earliest of two times, a negative time meaning none
function automatic realtime timers_earliest(realtime first, realtime second);
  if (first < 0.0)
    return second;
  if (second < 0.0)
    return first;
  return (first < second) ? first : second;
endfunction

// Choose between two words, since a conditional of two string literals pads the shorter one
function automatic string timers_pick(bit condition, string chosen, string other);
  if (condition)
    return chosen;
  return other;
endfunction

function automatic real timers_cycles(realtime from, realtime to);
  return (to - from) / core_period;
endfunction

function automatic real timers_rx_period(int lane);
  case (lane)
    0: return u_rx_clock0.period_ns;
    1: return u_rx_clock1.period_ns;
    2: return u_rx_clock2.period_ns;
    default: return u_rx_clock3.period_ns;
  endcase
endfunction

// Scripted receive dwords, one entry per rx_clk edge while a lane's bus is scripted, ALIGN when none is queued
bit        timers_scripted[4];
bit [31:0] timers_script_data[4][$];
bit [3:0]  timers_script_k[4][$];
bit        timers_script_valid[4][$];

function automatic void timers_push(int lane, bit [31:0] data, bit [3:0] k, bit valid);
  timers_script_data[lane].push_back(data);
  timers_script_k[lane].push_back(k);
  timers_script_valid[lane].push_back(valid);
endfunction

function automatic void timers_next(int lane, output bit [31:0] data, output bit [3:0] k, output bit valid);
  if (timers_script_data[lane].size() > 0) begin
    data = timers_script_data[lane].pop_front();
    k = timers_script_k[lane].pop_front();
    valid = timers_script_valid[lane].pop_front();
  end else begin
    data = PRIM_ALIGN;
    k = 4'b0001;
    valid = 1'b1;
  end
endfunction

// Scripted ACK a set time after each EOF that the lane sends, while the remote end's own ACK is withheld. It
// goes in an rx_clk cycle in which the remote end sends no dword, which at a lower rate follows each of its
// dwords for 2^rate - 1 cycles.
real timers_ack_delay[4] = '{-1.0, -1.0, -1.0, -1.0};
realtime timers_ack_due[4] = '{-1.0, -1.0, -1.0, -1.0};
int timers_remote_quiet[4];

`define TIMERS_SCRIPT(L) \
  always @(posedge rx_clk``L) \
    if (timers_active) begin \
      bit [31:0] script_data; \
      bit [3:0] script_k; \
      bit script_valid; \
      timers_remote_quiet[L] = (remote_rx``L``_valid === 1'b1) ? 0 : timers_remote_quiet[L] + 1; \
      if (timers_ack_due[L] >= 0.0 && $realtime + timers_rx_period(L) >= timers_ack_due[L] \
          && timers_remote_quiet[L] + 1 < (1 << u_remote``L.rate)) begin \
        timers_ack_due[L] = -1.0; \
        inject_on[L] <= 1'b1; \
        inject_data[L] <= PRIM_ACK; \
        inject_k[L] <= 4'b0001; \
        inject_valid[L] <= 1'b1; \
      end else begin \
        inject_on[L] <= timers_scripted[L]; \
        if (timers_scripted[L]) begin \
          timers_next(L, script_data, script_k, script_valid); \
          inject_data[L] <= script_data; \
          inject_k[L] <= script_k; \
          inject_valid[L] <= script_valid; \
        end \
      end \
    end

`TIMERS_SCRIPT(0)
`TIMERS_SCRIPT(1)
`TIMERS_SCRIPT(2)
`TIMERS_SCRIPT(3)

// Queue a SAS frame or an address frame; after every run dwords, pause cycles go without valid
function automatic void timers_script_frame(int lane, bit [31:0] words[$], bit address, int run, int pause);
  bit [15:0] state;
  bit [31:0] body[$];
  int since;
  body = words;
  body.push_back(frame_crc(1, words));
  timers_push(lane, address ? PRIM_SOAF : PRIM_SAS_SOF, 4'b0001, 1'b1);
  state = SCRAMBLER_SEED;
  since = 0;
  for (int i = 0; i < body.size(); i++) begin
    timers_push(lane, body[i] ^ scramble_next(state), 4'b0000, 1'b1);
    since++;
    if (run > 0 && since == run && i < body.size() - 1) begin
      for (int j = 0; j < pause; j++)
        timers_push(lane, 32'h0, 4'h0, 1'b0);
      since = 0;
    end
  end
  timers_push(lane, address ? PRIM_EOAF : PRIM_SAS_EOF, 4'b0001, 1'b1);
endfunction

// Queue an OPEN from a target (initiator bit 0)
function automatic void timers_script_open(int lane, int protocol_code, int rate_code, bit [63:0] destination,
                                           bit [63:0] source);
  bit [7:0] bytes[24];
  bit [31:0] words[$];
  foreach (bytes[i])
    bytes[i] = 8'h00;
  bytes[0] = {1'b0, 3'(protocol_code), 4'h1};
  bytes[1] = {4'h0, 4'(rate_code)};
  for (int i = 0; i < 8; i++) begin
    bytes[4 + i] = destination[63 - 8 * i -: 8];
    bytes[12 + i] = source[63 - 8 * i -: 8];
  end
  for (int i = 0; i < 6; i++)
    words.push_back({bytes[4 * i + 3], bytes[4 * i + 2], bytes[4 * i + 1], bytes[4 * i]});
  timers_script_frame(lane, words, 1, 0, 0);
endfunction

// Wait up to a number of core_clk cycles for a condition, without judging
`define TIMERS_WAIT(CONDITION, LIMIT) \
  begin \
    int waited; \
    waited = 0; \
    while (!(CONDITION) && waited < (LIMIT)) begin \
      cycles(1); \
      waited++; \
    end \
  end

// Case results
int timers_cases = 0;
int timers_failed = 0;

function automatic void timers_report(string name, int errors_before, string detail);
  bit failed;
  failed = (error_count > errors_before);
  timers_cases++;
  if (failed)
    timers_failed++;
  $display("bench: link_timers: %s: %s: %s", name, failed ? "FAIL" : "pass", detail);
endfunction

// Answer and idle-close times
task automatic timers_set(int timeout, int idle_close);
  reg_write(TIMERS_TIMEOUT, 32'(timeout));
  reg_write(TIMERS_IDLE_CLOSE, 32'(idle_close));
endtask

// Tracker entry, and the device behind a lane's remote end
task automatic timers_remote_device(int lane, int device, int protocol, int rate);
  `LANE_REMOTE(lane, device_present[device] = 1)
  `LANE_REMOTE(lane, device_address[device] = device_sas_address(device))
  `LANE_REMOTE(lane, device_protocol[device] = protocol)
  `LANE_REMOTE(lane, device_rate[device] = rate)
endtask

task automatic timers_device(int lane, int device, int protocol, int rate);
  reg_write(REG_TRK_STAGE_LO, device_sas_address(device)[31:0]);
  reg_write(REG_TRK_STAGE_HI, device_sas_address(device)[63:32]);
  reg_write(REG_TRK_CMD, {22'h0, 2'(TRK_WRITE_ADDRESS), 8'(device)});
  reg_write(REG_TRK_STAGE_LO, {27'h0, 2'(rate), 2'(protocol), 1'b1});
  reg_write(REG_TRK_STAGE_HI, 32'h0);
  reg_write(REG_TRK_CMD, {22'h0, 2'(TRK_WRITE_STATE), 8'(device)});
  timers_remote_device(lane, device, protocol, rate);
endtask

task automatic timers_tracker_state(int device, output bit [31:0] state);
  reg_write(REG_TRK_CMD, {22'h0, 2'(TIMERS_TRK_READ_STATE), 8'(device)});
  reg_read(REG_TRK_STAGE_LO, state);
endtask

// Bring a lane up with its remote end as an expander or a drive, at a rate
task automatic timers_lane_up(int lane, int kind, int lane_rate);
  bit sata;
  bit [31:0] status;
  int waited;
  sata = (kind == TIMERS_DRIVE);
  `LANE_REMOTE(lane, personality = kind)
  `LANE_REMOTE(lane, rate = lane_rate)
  `LANE_REMOTE(lane, initiator_address = lane_address(lane))
  `LANE_REMOTE(lane, remote_opens = 0)
  `LANE_REMOTE(lane, link_ready = 1)
  reg_write(lane_reg(lane, LANE_CTRL), {28'h0, 2'(lane_rate), sata, 1'b0});
  reg_write(lane_reg(lane, LANE_SAS_LO), lane_address(lane)[31:0]);
  reg_write(lane_reg(lane, LANE_SAS_HI), lane_address(lane)[63:32]);
  lane_expected_down[lane] = 0;
  reg_write(lane_reg(lane, LANE_CTRL), {28'h0, 2'(lane_rate), sata, 1'b1});
  waited = 0;
  while (link_probe[lane] !== 1'b1 && waited < 4000) begin
    cycles(1);
    waited++;
  end
  cycles(12);
  lane_read(lane, LANE_STATUS, status);
  check(status[0] == 1'b1 && status[7:4] == (sata ? 4'd7 : 4'd1),
        $sformatf("lane %0d: LANE_STATUS %08h after link up", lane, status));
  `LANE_REMOTE(lane, reset_link_state())
  `LANE_REMOTE(lane, paused = 0)
  u_host_transmit.link_down[lane] = 0;
  timers_sent[lane].delete();
  timers_received[lane].delete();
endtask

// Take a lane down, forget its frames and return its remote end's knobs to their defaults
task automatic timers_lane_down(int lane);
  int waited;
  reg_write(lane_reg(lane, LANE_CTRL), 32'h0);
  waited = 0;
  while (link_probe[lane] === 1'b1 && waited < 200) begin
    cycles(1);
    waited++;
  end
  lane_expected_down[lane] = 1;
  `LANE_REMOTE(lane, paused = 1)
  `LANE_REMOTE(lane, outgoing.delete())
  `LANE_REMOTE(lane, answers.delete())
  `LANE_REMOTE(lane, remote_opens = 0)
  `LANE_REMOTE(lane, aip_count = 2)
  `LANE_REMOTE(lane, rrdy_initial = 4)
  `LANE_REMOTE(lane, answer_r_err = 0)
  `LANE_REMOTE(lane, hold_receive_at = -1)
  `LANE_REMOTE(lane, hold_receive_slots = 0)
  `LANE_REMOTE(lane, withhold_ack = 0)
  timers_scripted[lane] = 1'b0;
  timers_ack_delay[lane] = -1.0;
  timers_ack_due[lane] = -1.0;
  timers_script_data[lane].delete();
  timers_script_k[lane].delete();
  timers_script_valid[lane].delete();
  u_host_transmit.link_down[lane] = 1;
  retire_all(TO_REMOTE, lane);
  mark_disturbed(TO_HOST, lane);
  void'(drop_losable(TO_HOST, lane));
  waited = 0;
  while (u_host_transmit.credit_words[lane] != CREDIT_WORDS && waited < 1000) begin
    cycles(1);
    waited++;
  end
  check(u_host_transmit.credit_words[lane] == CREDIT_WORDS,
        $sformatf("lane %0d: host holds %0d credit words after link down", lane, u_host_transmit.credit_words[lane]));
endtask

// Host frame with its descriptor's device and close bit
function automatic bench_frame timers_host_frame(int lane, int protocol, int device, int length, bit close);
  bench_frame frame;
  frame = new(lane, protocol, device, length, 8'h10 + 8'(protocol));
  frame.close = close;
  u_host_transmit.send(frame);
  return frame;
endfunction

// FIS that the remote end sends, opening a connection for it on a SAS lane
function automatic bench_frame timers_remote_fis(int lane, int device, int length);
  bench_frame frame;
  frame = new(lane, PROTO_SATA, device, length, 8'h34);
  `LANE_REMOTE(lane, outgoing.push_back(frame))
  return frame;
endfunction

// Wait for the remote end to leave its connection
task automatic timers_remote_idle(int lane, int limit);
  int state;
  int waited;
  waited = 0;
  do begin
    cycles(1);
    waited++;
    `LANE_REMOTE_GET(lane, state, link_state)
  end while (state != TIMERS_LINK_IDLE && waited < limit);
endtask

// Idle close, answer late: the target answers OPEN with OPEN_ACCEPT a given time after the EOAF, then RRDY
task automatic timers_late_answer(int lane, int answer, string name);
  int errors;
  int device;
  int aip;
  int opens;
  bench_frame frame;
  bit [31:0] fail_start;
  bit [31:0] fail_end;
  realtime start;
  realtime eoaf;
  realtime accept;
  realtime sof;
  realtime ended;
  realtime stop;
  real delay;
  string detail;
  errors = error_count;
  device = 8'h11;
  timers_set(4096, 256);
  timers_lane_up(lane, SAS_EXPANDER, 0);
  timers_device(lane, device, PROTO_SSP, 0);

  // The remote end answers after its AIP count in rx_clk slots, plus about a slot and a half of its own
  aip = $rtoi(real'(answer) * core_period / timers_rx_period(lane) - 1.0);
  `LANE_REMOTE(lane, aip_count = aip)
  `LANE_REMOTE(lane, rrdy_initial = 1)
  lane_read(lane, TIMERS_LANE_FAIL, fail_start);
  start = $realtime;
  frame = timers_host_frame(lane, PROTO_SSP, device, 24, 0);
  `TIMERS_WAIT(was_retired(TO_REMOTE, lane, frame.identity), 6000)
  if (was_retired(TO_REMOTE, lane, frame.identity))
    timers_remote_idle(lane, 2000);
  ended = $realtime;

  // Judge the first connection at the ports
  eoaf = timers_first(1, lane, PRIM_EOAF, start);
  accept = (eoaf > 0.0) ? timers_first(0, lane, PRIM_OPEN_ACCEPT, eoaf) : -1.0;
  opens = timers_count(1, lane, PRIM_EOAF, start, ended);
  delay = (accept > 0.0) ? timers_cycles(eoaf, accept) : -1.0;
  sof = (accept > 0.0) ? timers_first(1, lane, PRIM_SAS_SOF, accept) : -1.0;
  stop = -1.0;
  if (accept > 0.0) begin
    stop = timers_earliest(timers_first(1, lane, PRIM_DONE, accept), timers_first(1, lane, PRIM_BREAK, accept));
    stop = timers_earliest(stop, timers_first(1, lane, PRIM_SOAF, accept));
  end
  check(accept > 0.0 && delay > real'(answer) - 6.0 && delay < real'(answer) + 6.0,
        $sformatf("lane %0d: OPEN_ACCEPT %0.1f core_clk cycles after the EOAF, meant %0d", lane, delay, answer));
  check(was_retired(TO_REMOTE, lane, frame.identity),
        $sformatf("lane %0d: the frame did not reach the target in %0.0f cycles", lane, timers_cycles(start, ended)));
  check(sof > 0.0 && (stop < 0.0 || sof < stop),
        $sformatf("lane %0d: the frame did not go in the connection that the OPEN_ACCEPT opened", lane));
  check(opens == 1, $sformatf("lane %0d: %0d OPENs for one frame", lane, opens));
  lane_read(lane, TIMERS_LANE_FAIL, fail_end);
  check(fail_end == fail_start, $sformatf("lane %0d: LANE_FAIL went from %08h to %08h", lane, fail_start, fail_end));
  if (sof > 0.0 && (stop < 0.0 || sof < stop))
    detail = $sformatf("frame sent %0.0f cycles after OPEN_ACCEPT", timers_cycles(accept, sof));
  else if (stop > 0.0 && timers_first(1, lane, PRIM_DONE, accept) == stop)
    detail = $sformatf("frame not sent, lane sent DONE %0.0f cycles after OPEN_ACCEPT", timers_cycles(accept, stop));
  else if (stop > 0.0)
    detail = $sformatf("frame not sent, lane sent BREAK or OPEN %0.0f cycles after OPEN_ACCEPT",
                       timers_cycles(accept, stop));
  else
    detail = "frame not sent";
  timers_report(name, errors, $sformatf("IDLE_CLOSE 256, OPEN_ACCEPT %0.1f cycles after the EOAF, %0d OPEN%s in %0.0f cycles, %s, LANE_FAIL %08h",
                                        delay, opens, timers_pick(opens == 1, "", "s"), timers_cycles(start, ended), detail,
                                        fail_end));
  timers_lane_down(lane);
endtask

// Idle close, incoming frames: a target's connection with five long frames and short gaps
task automatic timers_incoming_frames(int lane);
  int errors;
  int lengths[5];
  int sent;
  int acks;
  bench_frame frame;
  realtime start;
  realtime accept;
  realtime first_end;
  realtime lane_done;
  realtime target_done;
  realtime sofs[$];
  realtime eofs[$];
  real longest;
  real shortest;
  real widest;
  string detail;
  errors = error_count;
  lengths = '{240, 246, 251, 257, 262};
  timers_set(4096, 256);
  timers_lane_up(lane, SAS_EXPANDER, 0);
  `LANE_REMOTE(lane, paused = 1)
  timers_scripted[lane] = 1'b1;
  cycles(20);
  start = $realtime;
  timers_script_open(lane, 2, 4'hC, lane_address(lane), device_sas_address(8'h31));
  `TIMERS_WAIT(timers_first(1, lane, PRIM_OPEN_ACCEPT, start) > 0.0, 800)
  accept = timers_first(1, lane, PRIM_OPEN_ACCEPT, start);
  check(accept > 0.0, $sformatf("lane %0d: no OPEN_ACCEPT for the target's OPEN", lane));

  // Each frame goes with 5 dwords of every 7 rx_clk cycles, 20 cycles after the last one, once the lane has credit
  sent = 0;
  if (accept > 0.0)
    for (int i = 0; i < 5; i++) begin
      `TIMERS_WAIT(timers_count(1, lane, PRIM_RRDY, accept, $realtime) > i
                   || timers_first(1, lane, PRIM_DONE, accept) > 0.0, 2000)
      if (timers_first(1, lane, PRIM_DONE, accept) > 0.0 || timers_count(1, lane, PRIM_RRDY, accept, $realtime) <= i)
        break;
      frame = new(lane, PROTO_SSP, TIMERS_INCOMING, lengths[i], 8'h06);
      to_host[lane].push_back(frame);
      timers_script_frame(lane, frame.words, 0, 5, 2);
      `TIMERS_WAIT(timers_script_data[lane].size() == 0, 3000)
      sent++;
      for (int j = 0; j < 20; j++)
        timers_push(lane, PRIM_ALIGN, 4'b0001, 1'b1);
    end

  // The target ends its side once its frames are answered
  `TIMERS_WAIT(timers_count(1, lane, PRIM_ACK, accept, $realtime) + timers_count(1, lane, PRIM_NAK, accept, $realtime)
               >= sent, 1000)
  acks = timers_count(1, lane, PRIM_ACK, accept, $realtime);
  timers_push(lane, PRIM_DONE, 4'b0001, 1'b1);
  `TIMERS_WAIT(timers_first(1, lane, PRIM_CLOSE, accept) > 0.0 || timers_first(1, lane, PRIM_BREAK, accept) > 0.0, 5000)
  if (timers_first(1, lane, PRIM_CLOSE, accept) > 0.0)
    timers_push(lane, PRIM_CLOSE, 4'b0001, 1'b1);
  `TIMERS_WAIT(to_host[lane].size() == 0, 2000)
  cycles(40);

  // Judge at the ports
  for (int i = 0; i < timers_received[lane].size(); i++)
    if (timers_received[lane][i].at > accept) begin
      if (timers_received[lane][i].data == PRIM_SAS_SOF)
        sofs.push_back(timers_received[lane][i].at);
      if (timers_received[lane][i].data == PRIM_SAS_EOF)
        eofs.push_back(timers_received[lane][i].at);
    end
  longest = 0.0;
  shortest = 1.0e9;
  widest = 0.0;
  for (int i = 0; i < eofs.size() && i < sofs.size(); i++) begin
    real length;
    length = timers_cycles(sofs[i], eofs[i]);
    longest = (length > longest) ? length : longest;
    shortest = (length < shortest) ? length : shortest;
    if (i > 0 && (sofs[i] - eofs[i - 1]) / timers_rx_period(lane) > widest)
      widest = (sofs[i] - eofs[i - 1]) / timers_rx_period(lane);
  end
  first_end = (eofs.size() > 0) ? eofs[0] : -1.0;
  target_done = timers_first(0, lane, PRIM_DONE, accept);
  lane_done = timers_first(1, lane, PRIM_DONE, accept);
  check(sent == 5, $sformatf("lane %0d: %0d of the target's 5 frames sent", lane, sent));
  check(acks == sent, $sformatf("lane %0d: %0d ACKs for %0d frames", lane, acks, sent));
  check(to_host[lane].size() == 0, $sformatf("lane %0d: %0d frames not delivered on m_axis", lane, to_host[lane].size()));
  check(target_done > 0.0 && lane_done > target_done,
        $sformatf("lane %0d: DONE from the lane %0.0f cycles after the first frame ended, before the target's DONE", lane,
                  timers_cycles(first_end, lane_done)));
  check(timers_first(1, lane, PRIM_BREAK, accept) < 0.0, $sformatf("lane %0d: BREAK in the target's connection", lane));
  if (lane_done > 0.0 && (target_done < 0.0 || lane_done < target_done))
    detail = $sformatf("lane DONE %0.0f cycles after frame 1 ended, before the target's DONE", timers_cycles(first_end, lane_done));
  else
    detail = $sformatf("lane DONE %0.0f cycles after the target's DONE", timers_cycles(target_done, lane_done));
  timers_report("idle close B", errors, $sformatf("%0d frames of 240 to 262 dwords sent, %0.0f to %0.0f cycles each, at most %0.0f rx_clk cycles apart, %0d ACKs, %s",
                                                  sent, shortest, longest, widest, acks, detail));
  timers_lane_down(lane);
endtask

// Answer timeout of an SSP frame on a lane at rate 3 to a 3G device
task automatic timers_ssp_answer(int lane);
  int errors;
  int device;
  bench_frame frame;
  bit [31:0] fail_start;
  bit [31:0] fail_end;
  realtime start;
  realtime sof;
  realtime eof;
  realtime ack;
  realtime ended;
  int breaks;
  errors = error_count;
  device = 8'h21;
  timers_set(300, 256);
  timers_lane_up(lane, SAS_EXPANDER, 3);
  timers_device(lane, device, PROTO_SSP, 3);
  `LANE_REMOTE(lane, withhold_ack = 1)
  timers_ack_delay[lane] = 5.0;
  lane_read(lane, TIMERS_LANE_FAIL, fail_start);
  start = $realtime;
  frame = timers_host_frame(lane, PROTO_SSP, device, 60, 0);
  `TIMERS_WAIT(was_retired(TO_REMOTE, lane, frame.identity), 4000)
  timers_remote_idle(lane, 3000);
  cycles(100);
  ended = $realtime;
  sof = timers_first(1, lane, PRIM_SAS_SOF, start);
  eof = timers_first(1, lane, PRIM_SAS_EOF, start);
  ack = (eof > 0.0) ? timers_first(0, lane, PRIM_ACK, eof) : -1.0;
  breaks = timers_count(1, lane, PRIM_BREAK, start, ended);
  lane_read(lane, TIMERS_LANE_FAIL, fail_end);
  check(was_retired(TO_REMOTE, lane, frame.identity), $sformatf("lane %0d: the frame did not reach the target", lane));
  check(ack > 0.0, $sformatf("lane %0d: no ACK after the frame's EOF", lane));
  check(fail_end == fail_start, $sformatf("lane %0d: LANE_FAIL went from %08h to %08h", lane, fail_start, fail_end));
  check(breaks == 0, $sformatf("lane %0d: %0d BREAKs", lane, breaks));
  timers_report("answer timeout a", errors, $sformatf("TIMEOUT 300, 60-dword SSP frame at rate 3 on phy_tx for %0.0f cycles, ACK %0.1f ns after its EOF, LANE_FAIL %08h, %0d BREAKs",
                                                      timers_cycles(sof, eof), ack - eof, fail_end, breaks));
  timers_lane_down(lane);
endtask

// Answer timeout of a FIS on a native SATA lane, optionally held by the drive for a time in core_clk cycles
task automatic timers_fis_answer(int lane, int lane_rate, int length, int hold, string name);
  int errors;
  int state;
  bench_frame frame;
  bit [31:0] fail_start;
  bit [31:0] fail_end;
  realtime start;
  realtime sof;
  realtime eof;
  realtime answer;
  realtime hold_from;
  realtime hold_to;
  realtime holda;
  string detail;
  errors = error_count;
  timers_set(300, 256);
  timers_lane_up(lane, TIMERS_DRIVE, lane_rate);

  // The drive holds after two dwords, one HOLD per rx_clk slot
  if (hold > 0) begin
    `LANE_REMOTE(lane, hold_receive_at = 2)
    `LANE_REMOTE(lane, hold_receive_slots = $rtoi(real'(hold) * core_period / timers_rx_period(lane)))
  end
  lane_read(lane, TIMERS_LANE_FAIL, fail_start);
  start = $realtime;
  frame = timers_host_frame(lane, PROTO_SATA, 8'h22, length, 0);
  `TIMERS_WAIT(was_retired(TO_REMOTE, lane, frame.identity), 4000)
  begin
    int waited;
    waited = 0;
    do begin
      cycles(1);
      waited++;
      `LANE_REMOTE_GET(lane, state, sata_state)
    end while (state != 0 && waited < 2000);
  end
  cycles(100);
  sof = timers_first(1, lane, PRIM_SATA_SOF, start);
  eof = timers_first(1, lane, PRIM_SATA_EOF, start);
  answer = (eof > 0.0) ? timers_earliest(timers_first(0, lane, PRIM_R_OK, eof), timers_first(0, lane, PRIM_R_ERR, eof))
                       : -1.0;
  lane_read(lane, TIMERS_LANE_FAIL, fail_end);
  check(was_retired(TO_REMOTE, lane, frame.identity), $sformatf("lane %0d: the FIS did not reach the drive", lane));
  check(answer > 0.0 && answer == timers_first(0, lane, PRIM_R_OK, eof),
        $sformatf("lane %0d: no R_OK after the FIS's SATA_EOF", lane));
  check(fail_end == fail_start, $sformatf("lane %0d: LANE_FAIL went from %08h to %08h", lane, fail_start, fail_end));
  detail = "";
  if (hold > 0) begin
    hold_from = timers_first(0, lane, PRIM_HOLD, start);
    hold_to = -1.0;
    for (int i = 0; i < timers_received[lane].size(); i++)
      if (hold_to < 0.0 && timers_received[lane][i].at > hold_from && timers_received[lane][i].data != PRIM_HOLD
          && timers_received[lane][i].data != PRIM_CONT)
        hold_to = timers_received[lane][i].at;
    holda = timers_first(1, lane, PRIM_HOLDA, hold_from);
    check(hold_from > 0.0 && holda > 0.0 && holda < eof && timers_cycles(hold_from, hold_to) > 0.9 * real'(hold),
          $sformatf("lane %0d: the drive's HOLD did not hold the FIS for %0d cycles", lane, hold));
    detail = $sformatf(", drive HOLD for %0.0f cycles from FIS dword 2", timers_cycles(hold_from, hold_to));
  end
  timers_report(name, errors, $sformatf("TIMEOUT 300, %0d-dword FIS at rate %0d on phy_tx for %0.0f cycles%s, R_OK %0.1f ns after its SATA_EOF, LANE_FAIL %08h",
                                        length, lane_rate, timers_cycles(sof, eof), detail, answer - eof, fail_end));
  timers_lane_down(lane);
endtask

// A close-bit FIS sent in the device's own connection keeps the affiliation latest its answer arrives
task automatic timers_close_in_device_connection(int lane);
  int errors;
  int device;
  bench_frame first;
  bench_frame first_answer;
  bench_frame second;
  bench_frame second_answer;
  bit [31:0] state_between;
  bit [31:0] state_after;
  bit [31:0] reject;
  realtime start;
  realtime mark;
  realtime second_sof;
  realtime own_open;
  realtime accepted;
  string detail;
  errors = error_count;
  device = 8'h24;
  timers_set(4096, 1024);
  timers_lane_up(lane, SAS_EXPANDER, 0);
  timers_device(lane, device, PROTO_STP, 0);
  `LANE_REMOTE(lane, remote_opens = 1)
  start = $realtime;

  // FIS A with the close bit, in the lane's connection
  first = timers_host_frame(lane, PROTO_STP, device, 6, 1);
  `TIMERS_WAIT(was_retired(TO_REMOTE, lane, first.identity), 3000)
  timers_remote_idle(lane, 2000);
  check(was_retired(TO_REMOTE, lane, first.identity), $sformatf("lane %0d: FIS A did not reach the device", lane));

  // A's answer in a connection that the device opens and leaves open
  cycles(100);
  first_answer = timers_remote_fis(lane, device, 5);
  `TIMERS_WAIT(was_retired(TO_HOST, lane, first_answer.identity), 3000)
  check(was_retired(TO_HOST, lane, first_answer.identity),
        $sformatf("lane %0d: A's answer did not reach m_axis", lane));

  // FIS B with the close bit, which the lane sends in that connection
  mark = $realtime;
  second = timers_host_frame(lane, PROTO_STP, device, 7, 1);
  `TIMERS_WAIT(was_retired(TO_REMOTE, lane, second.identity), 3000)
  timers_remote_idle(lane, 2000);
  second_sof = timers_first(1, lane, PRIM_SATA_SOF, mark);
  own_open = timers_first(1, lane, PRIM_SOAF, mark);
  check(was_retired(TO_REMOTE, lane, second.identity), $sformatf("lane %0d: FIS B did not reach the device", lane));
  check(second_sof > 0.0 && (own_open < 0.0 || own_open > second_sof),
        $sformatf("lane %0d: FIS B did not go in the device's connection", lane));
  cycles(300);
  timers_tracker_state(device, state_between);
  check(state_between[5] == 1'b1 && state_between[7:6] == 2'(lane),
        $sformatf("device %02h state %08h after B's connection ended, expected the affiliation of lane %0d", device,
                  state_between, lane));

  // B's answer in a new connection from the device
  mark = $realtime;
  second_answer = timers_remote_fis(lane, device, 4);
  second_answer.may_lose = 1;
  `TIMERS_WAIT(was_retired(TO_HOST, lane, second_answer.identity) || timers_reject_sent(lane, mark) != 0, 3000)
  accepted = timers_first(1, lane, PRIM_OPEN_ACCEPT, mark);
  reject = timers_reject_sent(lane, mark);
  check(accepted > 0.0 && reject == 0, $sformatf("lane %0d: the device's OPEN with B's answer answered with %s", lane,
                                                 (reject != 0) ? primitive_name(reject) : "nothing"));
  check(was_retired(TO_HOST, lane, second_answer.identity), $sformatf("lane %0d: B's answer did not reach m_axis", lane));

  // Released when the connection that carried B's answer ends
  state_after = 32'hFFFFFFFF;
  if (was_retired(TO_HOST, lane, second_answer.identity)) begin
    timers_remote_idle(lane, 3000);
    cycles(100);
    timers_tracker_state(device, state_after);
    check(state_after[5] == 1'b0, $sformatf("device %02h state %08h after the connection with B's answer ended", device,
                                            state_after));
  end
  if (reject != 0)
    detail = $sformatf("device's OPEN with B's answer refused with %s", primitive_name(reject));
  else if (accepted > 0.0)
    detail = $sformatf("device's OPEN with B's answer accepted, state %08h after that connection", state_after);
  else
    detail = "device's OPEN with B's answer not answered";
  timers_report("close bit in the device's connection", errors,
                $sformatf("B sent in the device's connection, device %02h state %08h after it ended, %s", device,
                          state_between, detail));
  timers_lane_down(lane);
endtask

// A close-bit FIS answered with R_ERR releases at once
task automatic timers_close_r_err(int lane, int other);
  int errors;
  bench_frame first;
  bench_frame second;
  bench_frame third;
  bit [31:0] fail_start;
  bit [31:0] value;
  bit [31:0] other_before;
  bit [31:0] other_after;
  bit [31:0] state_failed;
  bit [31:0] state_28;
  bit [31:0] state_2a;
  int waited;
  errors = error_count;
  timers_set(4096, 256);
  timers_lane_up(lane, SAS_EXPANDER, 0);
  timers_lane_up(other, SAS_EXPANDER, 0);
  timers_device(lane, 8'h28, PROTO_STP, 0);
  timers_device(lane, 8'h2A, PROTO_STP, 0);
  timers_remote_device(other, 8'h28, PROTO_STP, 0);
  lane_read(lane, TIMERS_LANE_FAIL, fail_start);
  lane_read(other, TIMERS_LANE_FAIL, other_before);

  // The device answers the close-bit FIS with R_ERR and sends nothing more
  `LANE_REMOTE(lane, answer_r_err = 1)
  first = timers_host_frame(lane, PROTO_STP, 8'h28, 6, 1);
  waited = 0;
  do begin
    cycles(16);
    waited += 16;
    lane_read(lane, TIMERS_LANE_FAIL, value);
  end while (value[31:16] == fail_start[31:16] && waited < 3000);
  `LANE_REMOTE(lane, answer_r_err = 0)
  check(value[31:16] == fail_start[31:16] + 16'd1 && value[15:0] == 16'h1328,
        $sformatf("lane %0d: LANE_FAIL %08h, expected reason 13 for device 28", lane, value));

  // Read the tracker once the connection has closed, since a release goes through it from idle
  timers_remote_idle(lane, 1000);
  cycles(64);
  timers_tracker_state(8'h28, state_failed);
  check(state_failed[5] == 1'b0, $sformatf("device 28 state %08h after R_ERR to its close-bit FIS", state_failed));

  // A FIS for another device on the lane, and one for the first device on another lane
  second = timers_host_frame(lane, PROTO_STP, 8'h2A, 5, 0);
  third = timers_host_frame(other, PROTO_STP, 8'h28, 5, 0);
  `TIMERS_WAIT(was_retired(TO_REMOTE, lane, second.identity) && was_retired(TO_REMOTE, other, third.identity), 6000)
  lane_read(lane, TIMERS_LANE_FAIL, value);
  lane_read(other, TIMERS_LANE_FAIL, other_after);
  timers_tracker_state(8'h2A, state_2a);
  timers_tracker_state(8'h28, state_28);
  check(was_retired(TO_REMOTE, lane, second.identity), $sformatf("lane %0d: the FIS for device 2A was not sent", lane));
  check(was_retired(TO_REMOTE, other, third.identity), $sformatf("lane %0d: the FIS for device 28 was not sent", other));
  check(value[31:16] == fail_start[31:16] + 16'd1, $sformatf("lane %0d: LANE_FAIL %08h after the FIS for device 2A", lane,
                                                         value));
  check(other_after == other_before, $sformatf("lane %0d: LANE_FAIL went from %08h to %08h", other, other_before,
                                               other_after));
  check(state_2a[5] == 1'b1 && state_2a[7:6] == 2'(lane), $sformatf("device 2A state %08h", state_2a));
  check(state_28[5] == 1'b1 && state_28[7:6] == 2'(other), $sformatf("device 28 state %08h", state_28));
  timers_report("close bit answered with R_ERR", errors,
                $sformatf("lane %0d LANE_FAIL %08h, device 28 state %08h after the failure; FIS for 2A %s on lane %0d, FIS for 28 %s on lane %0d (LANE_FAIL %08h)",
                          lane, value, state_failed, timers_pick(was_retired(TO_REMOTE, lane, second.identity), "sent", "not sent"),
                          lane, timers_pick(was_retired(TO_REMOTE, other, third.identity), "sent", "not sent"), other,
                          other_after));
  timers_lane_down(lane);
  timers_lane_down(other);
endtask

task automatic run_link_timers();
  timers_active = 1'b1;
  note("link_timers: times are core_clk cycles measured at the quad's SerDes ports unless given in ns");
  timers_late_answer(0, 300, "idle close A, answer 300 cycles after the EOAF");
  timers_late_answer(0, 248, "idle close A, answer 8 cycles under IDLE_CLOSE");
  timers_late_answer(0, 264, "idle close A, answer 8 cycles over IDLE_CLOSE");
  timers_incoming_frames(1);
  timers_ssp_answer(2);
  timers_fis_answer(2, 3, 60, 0, "answer timeout b");
  timers_fis_answer(3, 0, 20, 800, "answer timeout c");
  timers_close_in_device_connection(0);
  timers_close_r_err(0, 1);
  $display("bench: link_timers: %0d cases, %0d failed", timers_cases, timers_failed);
endtask
