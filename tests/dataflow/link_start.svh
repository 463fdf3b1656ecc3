// Link start and reset runs

// Transmit slots of each lane, recorded from link up
localparam int START_SLOT_COUNT = 520;
localparam int START_SATA_DRIVE = 1;

bit [3:0] start_recording = 4'h0;
bit [31:0] start_slot_data[4][$];
bit [3:0] start_slot_k[4][$];

function automatic void start_record_slot(int lane, logic valid, logic [31:0] data, logic [3:0] k);
  if (start_recording[lane] && valid === 1'b1 && start_slot_data[lane].size() < START_SLOT_COUNT) begin
    start_slot_data[lane].push_back(data);
    start_slot_k[lane].push_back(k);
  end
endfunction

always @(posedge tx_clk) begin
  start_record_slot(0, phy_tx0_valid, phy_tx0_data, phy_tx0_k);
  start_record_slot(1, phy_tx1_valid, phy_tx1_data, phy_tx1_k);
  start_record_slot(2, phy_tx2_valid, phy_tx2_data, phy_tx2_k);
  start_record_slot(3, phy_tx3_valid, phy_tx3_data, phy_tx3_k);
end

function automatic string start_slot_name(bit [31:0] data, bit [3:0] k);
  if (k == 4'b0000)
    return "junk";
  if (k == 4'b0001)
    return primitive_name(data);
  return $sformatf("%08h/%b", data, k);
endfunction

function automatic string start_slot_list(int lane, int first, int count);
  string text;
  text = "";
  for (int i = first; i < first + count && i < start_slot_data[lane].size(); i++)
    text = {text, (i == first) ? "" : " ", start_slot_name(start_slot_data[lane][i], start_slot_k[lane][i])};
  return text;
endfunction

// Judge the recorded slots against the idle stream: an ALIGN pair opens every block of 256 slots, and the
// other slots carry the idle filler, which SATA framing sends twice, then CONT, then junk that the pairs do
// not interrupt
function automatic string start_judge_idle(int lane, bit sata);
  int run;
  bit [31:0] data;
  bit [3:0] k;
  string expected;
  run = 0;
  for (int i = 0; i < start_slot_data[lane].size(); i++) begin
    data = start_slot_data[lane][i];
    k = start_slot_k[lane][i];
    if (i % 256 < 2 || !sata) begin
      if (!(k == 4'b0001 && data == PRIM_ALIGN))
        return $sformatf("slot %0d is %s, expected ALIGN", i, start_slot_name(data, k));
      continue;
    end
    expected = (run < 2) ? "SYNC" : (run == 2) ? "CONT" : "junk";
    if (run < 2 && !(k == 4'b0001 && data == PRIM_SYNC))
      return $sformatf("slot %0d is %s, expected %s", i, start_slot_name(data, k), expected);
    if (run == 2 && !(k == 4'b0001 && data == PRIM_CONT))
      return $sformatf("slot %0d is %s, expected %s", i, start_slot_name(data, k), expected);
    if (run > 2 && k != 4'b0000)
      return $sformatf("slot %0d is %s, expected %s", i, start_slot_name(data, k), expected);
    run++;
  end
  return "";
endfunction

// Bring one lane up idle, record its first slots, then take it down
task automatic start_idle_case(int lane, bit sata, int rate);
  bit [31:0] control;
  bit [31:0] status;
  string what;
  string verdict;
  int errors;
  errors = error_count;
  what = $sformatf("SAS lane %0d at rate %0d", lane, rate);
  if (sata)
    what = $sformatf("native SATA lane %0d at rate %0d", lane, rate);

  // Remote end idle, at the lane's rate
  `LANE_REMOTE(lane, personality = sata ? START_SATA_DRIVE : SAS_EXPANDER)
  `LANE_REMOTE(lane, rate = rate)
  `LANE_REMOTE(lane, remote_opens = 0)
  `LANE_REMOTE(lane, outgoing.delete())
  `LANE_REMOTE(lane, initiator_address = lane_address(lane))
  `LANE_REMOTE(lane, paused = 0)
  `LANE_REMOTE(lane, link_ready = 1)
  control = {28'h0, 2'(rate), sata, 1'b0};
  reg_write(lane_reg(lane, LANE_CTRL), control);
  reg_write(lane_reg(lane, LANE_SAS_LO), lane_address(lane)[31:0]);
  reg_write(lane_reg(lane, LANE_SAS_HI), lane_address(lane)[63:32]);
  cycles(20);

  // Enable and record from the first slot
  start_slot_data[lane].delete();
  start_slot_k[lane].delete();
  start_recording[lane] = 1;
  lane_expected_down[lane] = 0;
  reg_write(lane_reg(lane, LANE_CTRL), control | 32'h1);
  `WAIT_CYCLES(link_probe[lane] === 1'b1, 400, $sformatf("%s: link_up", what))
  `WAIT_CYCLES(start_slot_data[lane].size() >= START_SLOT_COUNT, 12000, $sformatf("%s: %0d transmit slots", what, START_SLOT_COUNT))
  start_recording[lane] = 0;
  lane_read(lane, LANE_STATUS, status);
  check(status[0] == 1 && status[7:4] == (sata ? 4'd7 : 4'd1),
        $sformatf("%s: LANE_STATUS %08h while idle", what, status));

  // Judge the first block and the starts of the next two
  verdict = start_judge_idle(lane, sata);
  if (verdict != "")
    fail($sformatf("%s: %s (slots 0 to 7: %s)", what, verdict, start_slot_list(lane, 0, 8)));

  // Take the lane down again
  reg_write(lane_reg(lane, LANE_CTRL), control);
  `WAIT_CYCLES(link_probe[lane] !== 1'b1, 200, $sformatf("%s: link_up to fall", what))
  cycles(40);
  lane_expected_down[lane] = 1;
  `LANE_REMOTE(lane, paused = 1)
  `LANE_REMOTE(lane, link_ready = 0)
  cycles(20);

  note($sformatf("link_start: %s: slots 0 to 7 %s, slots 256 to 261 %s, slots 512 to 517 %s: %s", what,
                 start_slot_list(lane, 0, 8), start_slot_list(lane, 256, 6), start_slot_list(lane, 512, 6),
                 (error_count == errors) ? "pass" : "FAIL"));
endtask

// The frame FIFOs' handshakes seen by the lane's core logic: each must change only at a core_clk rising edge
// while that logic is out of reset. Only the RTL has these nets, so a netlist run keeps the reset cases without
// this check.
int handshake_changes = 0;
int handshake_off_edge = 0;
bit handshake_watch = 0;

function automatic string handshake_summary(int off_edge);
`ifdef DATAFLOW_NETLIST_PROBES
  return "handshakes not probed on a netlist";
`else
  return $sformatf("handshake changes off the edge: %0d", off_edge);
`endif
endfunction

`ifndef DATAFLOW_NETLIST_PROBES
logic [3:0] transmit_ready_probe;
logic [3:0] receive_valid_probe;
logic [3:0] lane_core_running_probe;

`define HANDSHAKE_PROBES(L) \
  assign transmit_ready_probe[L] = u_dut.u_lane``L.transmit_ready; \
  assign receive_valid_probe[L] = u_dut.u_lane``L.receive_valid; \
  assign lane_core_running_probe[L] = u_dut.u_lane``L.link_reset_n;

`HANDSHAKE_PROBES(0)
`HANDSHAKE_PROBES(1)
`HANDSHAKE_PROBES(2)
`HANDSHAKE_PROBES(3)

realtime core_rise_at = -1.0;
realtime core_rise_before = -1.0;
logic [3:0] transmit_ready_last = 4'h0;
logic [3:0] receive_valid_last = 4'h0;
realtime start_change_at[$];
string start_change_what[$];

always @(posedge core_clk) begin
  core_rise_before = core_rise_at;
  core_rise_at = $realtime;
end

// Note each change with its time, to be judged once the edge of its cycle is known
always @(transmit_ready_probe or receive_valid_probe) begin
  for (int l = 0; l < 4; l++) begin
    if (handshake_watch && core_rst_n === 1'b1 && lane_core_running_probe[l] === 1'b1) begin
      if (transmit_ready_probe[l] !== transmit_ready_last[l]) begin
        start_change_at.push_back($realtime);
        start_change_what.push_back($sformatf("lane %0d: transmit_ready went to %b", l, transmit_ready_probe[l]));
      end
      if (receive_valid_probe[l] !== receive_valid_last[l]) begin
        start_change_at.push_back($realtime);
        start_change_what.push_back($sformatf("lane %0d: receive_valid went to %b", l, receive_valid_probe[l]));
      end
    end
  end
  transmit_ready_last = transmit_ready_probe;
  receive_valid_last = receive_valid_probe;
end

// Every change since the last falling edge must carry the time of the rising edge between
always @(negedge core_clk) begin
  while (start_change_at.size() > 0) begin
    realtime at;
    string what;
    at = start_change_at.pop_front();
    what = start_change_what.pop_front();
    handshake_changes++;
    if (at != core_rise_at) begin
      realtime rise;
      rise = (at > core_rise_at) ? core_rise_at : core_rise_before;
      handshake_off_edge++;
      fail($sformatf("%s at %0.3f ns, %0.3f ns after the core_clk rising edge at %0.3f ns, with the lane's core logic out of reset",
                     what, at, at - rise, rise));
    end
  end
end
`endif

// Reset kinds of the reset cases
localparam int START_RESET_TX = 0;
localparam int START_RESET_RX = 1;

task automatic start_drive_reset(int kind, int lane, logic value);
  if (kind == START_RESET_TX)
    tx_rst_n = value;
  else
    case (lane)
      0: rx_rst_n0 = value;
      1: rx_rst_n1 = value;
      2: rx_rst_n2 = value;
      default: rx_rst_n3 = value;
    endcase
endtask

task automatic start_reset_edge(int kind, int lane);
  if (kind == START_RESET_TX)
    @(posedge tx_clk);
  else
    case (lane)
      0: @(posedge rx_clk0);
      1: @(posedge rx_clk1);
      2: @(posedge rx_clk2);
      default: @(posedge rx_clk3);
    endcase
endtask

function automatic string start_reset_name(int kind, int lane);
  return (kind == START_RESET_TX) ? "tx_rst_n" : $sformatf("rx_rst_n%0d", lane);
endfunction

function automatic string start_handshake_name(int kind);
  if (kind == START_RESET_TX)
    return "transmit_ready";
  return "receive_valid";
endfunction

// Assert the reset a fraction of a core_clk period after a rising edge, in a cycle in which the handshake
// that the reset reaches is 1, so that a change that does not wait for the edge can be seen
task automatic start_assert_reset(int kind, int lane, real fraction, output string seen);
  bit high;
  seen = "";
  for (int tries = 0; tries < 400; tries++) begin
    @(posedge core_clk);
    #(fraction * core_period);
    high = 1;
`ifndef DATAFLOW_NETLIST_PROBES
    high = (kind == START_RESET_TX) ? (transmit_ready_probe[lane] === 1'b1) : (receive_valid_probe[lane] === 1'b1);
    seen = $sformatf(", %s 1 at the assertion", start_handshake_name(kind));
`endif
    if (high) begin
      start_drive_reset(kind, lane, 1'b0);
      return;
    end
  end
  start_drive_reset(kind, lane, 1'b0);
  seen = $sformatf(", %s never 1 at that offset in 400 cycles", start_handshake_name(kind));
endtask

// Wait for the lane's frames both ways
task automatic start_frames_home(int lane, int limit, string what);
  `WAIT_CYCLES(to_host[lane].size() == 0 && to_remote[lane].size() == 0 && taken[lane].size() == 0
               && !axis_open[lane] && u_host_transmit.queue[lane].size() == 0 && u_host_transmit.current[lane] == null,
               limit, what)
endtask

// One reset in mid-traffic, then the lane back with clean frames both ways
task automatic start_reset_case(int kind, int lane, real fraction);
  bit [31:0] value;
  int errors;
  int off_edge;
  int state;
  longint asserted;
  longint fell;
  string what;
  string seen;
  errors = error_count;
  off_edge = handshake_off_edge;
  what = $sformatf("%s at %0.1f of a core_clk period after an edge, lane %0d", start_reset_name(kind, lane), fraction,
                   lane);

  // Frames both ways; a receive reset waits for a frame from the remote end, a transmit reset for one from the lane
  `LANE_REMOTE(lane, withhold_done = 0)
  for (int i = 0; i < 3; i++) begin
    void'(host_frame(lane, 250 - 60 * i));
    void'(remote_frame(lane, 240 - 50 * i));
  end
  begin
    int waited;
    bit moving;
    waited = 0;
    do begin
      cycles(1);
      waited++;
      if (kind == START_RESET_RX)
        `LANE_REMOTE_GET(lane, moving, frame_active)
      else
        `LANE_REMOTE_GET(lane, moving, rx_in_frame)
    end while (!moving && waited < 4000);
    if (kind == START_RESET_RX)
      check(moving, $sformatf("%s: no frame from the remote end within 4000 cycles", what));
    else
      check(moving, $sformatf("%s: no frame from the lane within 4000 cycles", what));
  end

  // Assert the reset off the edge, then treat every frame in flight as possibly lost
  start_assert_reset(kind, lane, fraction, seen);
  asserted = cycle;
  mark_disturbed(TO_HOST, lane);
  retire_all(TO_REMOTE, lane);
  u_host_transmit.queue[lane].delete();
  u_host_transmit.link_down[lane] = 1;
  `LANE_REMOTE(lane, paused = 1)
  `LANE_REMOTE(lane, outgoing.delete())
  `WAIT_CYCLES(link_probe[lane] !== 1'b1, 40, $sformatf("%s: link_up to fall", what))
  fell = cycle;
  cycles(40);
  lane_expected_down[lane] = 1;
  cycles(200);

  // Release the reset just after an edge of its own clock
  start_reset_edge(kind, lane);
  #0.2;
  lane_expected_down[lane] = 0;
  start_drive_reset(kind, lane, 1'b1);
  wait_link(lane, 1, 400);
  `LANE_REMOTE(lane, reset_link_state())
  `LANE_REMOTE(lane, paused = 0)
  u_host_transmit.link_down[lane] = 0;
  void'(drop_losable(TO_HOST, lane));
  `WAIT_CYCLES(!axis_open[lane] && taken[lane].size() == 0, 2000,
               $sformatf("%s: the receive buffer's frames at m_axis after the reset", what))
  `WAIT_CYCLES(u_host_transmit.credit_words[lane] == CREDIT_WORDS, 400,
               $sformatf("%s: host transmit credit after the reset", what))
  lane_read(lane, LANE_TX_LEVEL, value);
  check(value[8:0] == 0, $sformatf("%s: TX_LEVEL %0d after the reset", what, value[8:0]));
  lane_read(lane, LANE_RX_LEVEL, value);
  check(value[8:0] == 0 && reservations[lane] == 0,
        $sformatf("%s: RX_LEVEL %0d and %0d reservations after the reset", what, value[8:0], reservations[lane]));

  // Clean frames both ways, then an idle link with nothing held
  void'(remote_frame(lane, 100));
  void'(remote_frame(lane, 37));
  void'(host_frame(lane, 64));
  void'(host_frame(lane, 21));
  start_frames_home(lane, 8000, $sformatf("%s: clean frames both ways after the reset", what));
  `WAIT_CYCLES(u_host_transmit.credit_words[lane] == CREDIT_WORDS, 400,
               $sformatf("%s: host transmit credit after the clean frames", what))
  begin
    int waited;
    waited = 0;
    do begin
      cycles(1);
      waited++;
      `LANE_REMOTE_GET(lane, state, link_state)
    end while (state != 0 && waited < 3000);
    check(state == 0, $sformatf("%s: connection still open 3000 cycles after the clean frames", what));
  end
  cycles(20);
  lane_read(lane, LANE_STATUS, value);
  check(value[0] == 1 && value[7:4] == 4'd1, $sformatf("%s: LANE_STATUS %08h after the clean frames", what, value));
  lane_read(lane, LANE_RX_LEVEL, value);
  check(value[8:0] == 0 && reservations[lane] == 0,
        $sformatf("%s: RX_LEVEL %0d and %0d reservations after the clean frames", what, value[8:0],
                  reservations[lane]));
  lane_read(lane, LANE_TX_LEVEL, value);
  check(value[8:0] == 0, $sformatf("%s: TX_LEVEL %0d after the clean frames", what, value[8:0]));

  note($sformatf("link_start: %s%s: %s, link_up fell %0d cycles later, back with clean frames both ways: %s",
                 what, seen, handshake_summary(handshake_off_edge - off_edge), fell - asserted,
                 (error_count == errors) ? "pass" : "FAIL"));
endtask

task automatic run_link_start();
  real fractions[4] = '{0.1, 0.3, 0.5, 0.7};

  // Idle streams from link up, native SATA and SAS at each rate
  note("link_start: transmit slots from link up, an idle lane at each rate (junk is any k = 0 dword after CONT)");
  for (int rate = 0; rate < 4; rate++) begin
    int lane;
    lane = rate;
    while (!lanes_run[lane])
      lane = (lane + 1) % 4;
    start_idle_case(lane, 1, rate);
    start_idle_case(lane, 0, rate);
  end

  // Each reset alone in mid-traffic, at offsets inside a core_clk cycle
  note("link_start: resets asserted between core_clk edges in mid-traffic, each lane in turn with the others down");
  handshake_watch = 1;
  for (int l = 0; l < 4; l++)
    if (lanes_run[l]) begin
      lane_setup(l);
      for (int f = 0; f < 4; f++)
        start_reset_case(START_RESET_RX, l, fractions[f]);
      for (int f = 0; f < 4; f++)
        start_reset_case(START_RESET_TX, l, fractions[f]);

      // Leave the lane down for the next lane's turn
      reg_write(lane_reg(l, LANE_CTRL), 32'h0);
      `WAIT_CYCLES(link_probe[l] !== 1'b1, 200, $sformatf("lane %0d link_up to fall", l))
      `LANE_REMOTE(l, paused = 1)
      `LANE_REMOTE(l, link_ready = 0)
      u_host_transmit.link_down[l] = 1;
      cycles(40);
      lane_expected_down[l] = 1;
    end
  handshake_watch = 0;
`ifndef DATAFLOW_NETLIST_PROBES
  note($sformatf("link_start: %0d changes of transmit_ready and receive_valid judged, %0d off a core_clk rising edge",
                 handshake_changes, handshake_off_edge));
`endif
endtask
