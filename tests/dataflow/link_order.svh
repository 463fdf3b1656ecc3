// Link-layer ordering runs

  localparam bit [11:0] ORDER_REG_TIMEOUT = 12'h00C;
  localparam bit [11:0] ORDER_LANE_FAIL   = 12'h10;
  localparam bit [11:0] ORDER_LANE_CRC    = 12'h1C;
  localparam bit [11:0] ORDER_LANE_REJECT = 12'h20;
  localparam bit [11:0] ORDER_LANE_ABORT  = 12'h24;
  localparam int ORDER_SATA_DRIVE = 1;
  localparam int ORDER_STATE_IDLE = 1;
  localparam int ORDER_STATE_SATA = 7;
  localparam int ORDER_FAIL_BREAK = 8'h14;
  localparam realtime ORDER_RX_PERIOD = 1.667;

  // A received BREAK is answered at once: core_clk cycles allowed from phy_rx to the lane's BREAK on phy_tx
  localparam int ORDER_BREAK_ANSWER = 60;

  // Scripted receive dwords, one entry {valid, k, data} per rx_clk cycle, then the idle primitive
  bit        order_driving [4] = '{default: 1'b0};
  bit [36:0] order_script [4][$];
  bit [31:0] order_idle [4];
  int        order_spacing [4] = '{default: 1};
  bit        order_shaping [4] = '{default: 1'b0};
  longint    order_phase [4] = '{default: 0};
  longint    order_slots [4] = '{default: 0};
  bit [31:0] order_last [4] = '{default: 32'h0};
  int        order_repeats [4] = '{default: 0};
  bit        order_junk [4] = '{default: 1'b0};
  bit [15:0] order_junk_state [4] = '{default: 16'h5A5A};

  // Next receive dword of a scripted lane, with CONT and junk for repeated SATA primitives
  function automatic void order_next(int lane, output bit valid, output bit [3:0] k, output bit [31:0] data);
    bit repeatable;
    order_phase[lane]++;
    valid = 0;
    k = 4'h0;
    data = 32'h0;
    if (order_script[lane].size() > 0) begin
      {valid, k, data} = order_script[lane].pop_front();
    end else if (order_phase[lane] % order_spacing[lane] == 0) begin
      valid = 1;
      k = 4'b0001;
      data = order_idle[lane];
      repeatable = order_shaping[lane] && data[7:0] == 8'h7C && data != PRIM_SATA_SOF && data != PRIM_SATA_EOF;
      if (order_slots[lane] % 256 < 2) begin
        data = PRIM_ALIGN;
      end else if (repeatable && data == order_last[lane] && order_repeats[lane] >= 2) begin
        if (!order_junk[lane]) begin
          data = PRIM_CONT;
          order_junk[lane] = 1;
        end else begin
          data = scramble_next(order_junk_state[lane]);
          k = 4'b0000;
        end
      end
    end

    // Track primitive runs, ALIGN and CONT aside
    if (valid) begin
      order_slots[lane]++;
      if (k == 4'b0001 && data != PRIM_ALIGN && data != PRIM_CONT) begin
        if (data == order_last[lane]) begin
          order_repeats[lane]++;
        end else begin
          order_last[lane] = data;
          order_repeats[lane] = 1;
          order_junk[lane] = 0;
        end
      end else if (k == 4'b0000 && !order_junk[lane]) begin
        order_last[lane] = 32'h0;
        order_repeats[lane] = 0;
      end
    end
  endfunction

  always @(posedge rx_clk0)
    if (order_driving[0]) begin
      bit valid;
      bit [3:0] k;
      bit [31:0] data;
      order_next(0, valid, k, data);
      inject_valid[0] <= valid;
      inject_k[0] <= k;
      inject_data[0] <= data;
    end

  always @(posedge rx_clk1)
    if (order_driving[1]) begin
      bit valid;
      bit [3:0] k;
      bit [31:0] data;
      order_next(1, valid, k, data);
      inject_valid[1] <= valid;
      inject_k[1] <= k;
      inject_data[1] <= data;
    end

  always @(posedge rx_clk2)
    if (order_driving[2]) begin
      bit valid;
      bit [3:0] k;
      bit [31:0] data;
      order_next(2, valid, k, data);
      inject_valid[2] <= valid;
      inject_k[2] <= k;
      inject_data[2] <= data;
    end

  always @(posedge rx_clk3)
    if (order_driving[3]) begin
      bit valid;
      bit [3:0] k;
      bit [31:0] data;
      order_next(3, valid, k, data);
      inject_valid[3] <= valid;
      inject_k[3] <= k;
      inject_data[3] <= data;
    end

  // Script building: a paced dword, a raw cycle, a framed body
  function automatic void order_raw(int lane, bit valid, bit [3:0] k, bit [31:0] data);
    order_script[lane].push_back({valid, k, data});
  endfunction

  function automatic void order_push(int lane, bit [31:0] data, bit [3:0] k = 4'b0001);
    order_raw(lane, 1'b1, k, data);
    for (int i = 1; i < order_spacing[lane]; i++)
      order_raw(lane, 1'b0, 4'h0, 32'h0);
  endfunction

  // Scrambled body and CRC of a frame; a bad CRC has its lowest bit flipped
  function automatic void order_push_body(int lane, bit [31:0] words[$], bit sas, bit bad_crc);
    bit [15:0] state;
    bit [31:0] crc;
    crc = frame_crc(sas, words);
    if (bad_crc)
      crc = crc ^ 32'h1;
    state = SCRAMBLER_SEED;
    foreach (words[i])
      order_push(lane, words[i] ^ scramble_next(state), 4'b0000);
    order_push(lane, crc ^ scramble_next(state), 4'b0000);
  endfunction

  // OPEN address frame from a target
  function automatic void order_open_words(output bit [31:0] words[$], input int protocol_code, input int rate_code,
                                           input bit [63:0] destination, input bit [63:0] source);
    bit [7:0] bytes[24];
    foreach (bytes[i])
      bytes[i] = 8'h00;
    bytes[0] = {1'b0, 3'(protocol_code), 4'h1};
    bytes[1] = {4'h0, 4'(rate_code)};
    for (int i = 0; i < 8; i++) begin
      bytes[4 + i] = destination[63 - 8 * i -: 8];
      bytes[12 + i] = source[63 - 8 * i -: 8];
    end
    words.delete();
    for (int i = 0; i < 6; i++)
      words.push_back({bytes[4 * i + 3], bytes[4 * i + 2], bytes[4 * i + 1], bytes[4 * i]});
  endfunction

  // Dwords on both buses of a lane, ALIGN and NOTIFY aside, as {k, data} with the time of the taking edge
  bit        order_logging [4] = '{default: 1'b0};
  realtime   order_tx_time [4][$];
  bit [35:0] order_tx_word [4][$];
  realtime   order_rx_time [4][$];
  bit [35:0] order_rx_word [4][$];

  function automatic void order_log(int lane, bit tx, bit [31:0] data, bit [3:0] k);
    if (!order_logging[lane] || is_deletable(data, k))
      return;
    if (tx) begin
      order_tx_time[lane].push_back($realtime);
      order_tx_word[lane].push_back({k, data});
    end else begin
      order_rx_time[lane].push_back($realtime);
      order_rx_word[lane].push_back({k, data});
    end
  endfunction

  always @(posedge tx_clk) begin
    if (phy_tx0_valid === 1'b1)
      order_log(0, 1, phy_tx0_data, phy_tx0_k);
    if (phy_tx1_valid === 1'b1)
      order_log(1, 1, phy_tx1_data, phy_tx1_k);
    if (phy_tx2_valid === 1'b1)
      order_log(2, 1, phy_tx2_data, phy_tx2_k);
    if (phy_tx3_valid === 1'b1)
      order_log(3, 1, phy_tx3_data, phy_tx3_k);
  end

  always @(posedge rx_clk0)
    if (phy_rx0_valid === 1'b1)
      order_log(0, 0, phy_rx0_data, phy_rx0_k);
  always @(posedge rx_clk1)
    if (phy_rx1_valid === 1'b1)
      order_log(1, 0, phy_rx1_data, phy_rx1_k);
  always @(posedge rx_clk2)
    if (phy_rx2_valid === 1'b1)
      order_log(2, 0, phy_rx2_data, phy_rx2_k);
  always @(posedge rx_clk3)
    if (phy_rx3_valid === 1'b1)
      order_log(3, 0, phy_rx3_data, phy_rx3_k);

  function automatic void order_clear_logs(int lane);
    order_tx_time[lane].delete();
    order_tx_word[lane].delete();
    order_rx_time[lane].delete();
    order_rx_word[lane].delete();
  endfunction

  function automatic int order_log_size(int lane, bit tx);
    return tx ? order_tx_word[lane].size() : order_rx_word[lane].size();
  endfunction

  function automatic realtime order_log_time(int lane, bit tx, int index);
    return tx ? order_tx_time[lane][index] : order_rx_time[lane][index];
  endfunction

  function automatic bit [35:0] order_log_word(int lane, bit tx, int index);
    return tx ? order_tx_word[lane][index] : order_rx_word[lane][index];
  endfunction

  // A primitive matches by its whole dword, OPEN_REJECT by its first three bytes
  function automatic bit order_is(bit [35:0] word, bit [31:0] code);
    if (word[35:32] != 4'b0001)
      return 0;
    if (code == PRIM_OPEN_REJECT)
      return word[23:0] == PRIM_OPEN_REJECT[23:0];
    return word[31:0] == code;
  endfunction

  // Primitives of a kind on one bus after a time and up to another
  function automatic int order_count(int lane, bit tx, bit [31:0] code, realtime after, realtime upto);
    int count;
    count = 0;
    for (int i = 0; i < order_log_size(lane, tx); i++)
      if (order_log_time(lane, tx, i) > after && order_log_time(lane, tx, i) <= upto
          && order_is(order_log_word(lane, tx, i), code))
        count++;
    return count;
  endfunction

  // Wait for either of two primitives on one bus after a time, up to a number of core_clk cycles
  task automatic order_wait_either(int lane, bit tx, bit [31:0] first, bit [31:0] second, realtime after, int limit,
                                   output realtime at, output bit [31:0] found);
    int index;
    index = 0;
    at = -1.0;
    found = 32'h0;
    for (int waited = 0; waited <= limit; waited++) begin
      while (index < order_log_size(lane, tx)) begin
        if (order_log_time(lane, tx, index) > after
            && (order_is(order_log_word(lane, tx, index), first) || order_is(order_log_word(lane, tx, index), second))) begin
          at = order_log_time(lane, tx, index);
          found = order_log_word(lane, tx, index)[31:0];
          return;
        end
        index++;
      end
      cycles(1);
    end
  endtask

  task automatic order_wait(int lane, bit tx, bit [31:0] code, realtime after, int limit, output realtime at);
    bit [31:0] found;
    order_wait_either(lane, tx, code, code, after, limit, at, found);
  endtask

  // Wait until the primitive that a lane sends, CONT runs included, is R_OK or R_ERR
  task automatic order_wait_status(int lane, int limit, output realtime at, output bit [31:0] status);
    bit [35:0] word;
    at = -1.0;
    status = 32'h0;
    for (int waited = 0; waited <= limit; waited++) begin
      for (int i = order_tx_word[lane].size() - 1; i >= 0; i--) begin
        word = order_tx_word[lane][i];
        if (word[35:32] == 4'b0001 && word[31:0] != PRIM_CONT) begin
          if (word[31:0] == PRIM_R_OK || word[31:0] == PRIM_R_ERR) begin
            at = $realtime;
            status = word[31:0];
            return;
          end
          break;
        end
      end
      cycles(1);
    end
  endtask

  // First whole SAS frame on one bus after a time: descrambled dwords with the CRC last
  function automatic bit order_frame_after(int lane, bit tx, realtime after, output bit [31:0] words[$],
                                           output realtime start_at, output realtime end_at);
    bit [15:0] state;
    bit open;
    words.delete();
    open = 0;
    start_at = -1.0;
    end_at = -1.0;
    for (int i = 0; i < order_log_size(lane, tx); i++)
      if (order_log_time(lane, tx, i) > after) begin
        if (!open && order_is(order_log_word(lane, tx, i), PRIM_SAS_SOF)) begin
          open = 1;
          state = SCRAMBLER_SEED;
          start_at = order_log_time(lane, tx, i);
        end else if (open && order_log_word(lane, tx, i)[35:32] == 4'b0000) begin
          words.push_back(order_log_word(lane, tx, i)[31:0] ^ scramble_next(state));
        end else if (open && order_is(order_log_word(lane, tx, i), PRIM_SAS_EOF)) begin
          end_at = order_log_time(lane, tx, i);
          return 1;
        end else if (open) begin
          return 0;
        end
      end
    return 0;
  endfunction

  function automatic bit order_frame_good(bit [31:0] words[$], bench_frame frame);
    bit [31:0] body[$];
    bit [31:0] crc;
    if (words.size() != frame.words.size() + 1)
      return 0;
    body = words;
    crc = body.pop_back();
    if (frame_crc(1, body) != crc)
      return 0;
    foreach (body[i])
      if (body[i] != frame.words[i])
        return 0;
    return 1;
  endfunction

  // Arm a BREAK from a lane's remote end a number of rx_clk cycles after one of its primitives
  bit        order_armed [4] = '{default: 1'b0};
  bit [31:0] order_arm_primitive [4];
  int        order_arm_delay [4];
  int        order_arm_count [4] = '{default: -1};

  function automatic bit order_watch(int lane, bit valid, bit [3:0] k, bit [31:0] data);
    if (!order_armed[lane])
      return 0;
    if (order_arm_count[lane] < 0) begin
      if (!(valid && k == 4'b0001 && data == order_arm_primitive[lane]))
        return 0;
      order_arm_count[lane] = order_arm_delay[lane];
    end else begin
      order_arm_count[lane]--;
    end
    if (order_arm_count[lane] > 0)
      return 0;
    order_armed[lane] = 0;
    order_arm_count[lane] = -1;
    return 1;
  endfunction

  // The remote end drives at the rising edge, so a flag set at the falling edge is taken at the next one
  // Its queued primitives are dropped with the BREAK. Left queued, the model sends one after its BREAK, takes that as
  // the end of the BREAK exchange, and answers the lane's BREAK with a second BREAK that breaks the lane's next OPEN.
  always @(negedge rx_clk0)
    if (order_watch(0, phy_rx0_valid === 1'b1, phy_rx0_k, phy_rx0_data)) begin
      u_remote0.break_now = 1;
      u_remote0.primitive_queue.delete();
    end
  always @(negedge rx_clk1)
    if (order_watch(1, phy_rx1_valid === 1'b1, phy_rx1_k, phy_rx1_data)) begin
      u_remote1.break_now = 1;
      u_remote1.primitive_queue.delete();
    end
  always @(negedge rx_clk2)
    if (order_watch(2, phy_rx2_valid === 1'b1, phy_rx2_k, phy_rx2_data)) begin
      u_remote2.break_now = 1;
      u_remote2.primitive_queue.delete();
    end
  always @(negedge rx_clk3)
    if (order_watch(3, phy_rx3_valid === 1'b1, phy_rx3_k, phy_rx3_data)) begin
      u_remote3.break_now = 1;
      u_remote3.primitive_queue.delete();
    end

  function automatic void order_arm(int lane, bit [31:0] code, int delay);
    order_arm_primitive[lane] = code;
    order_arm_delay[lane] = delay;
    order_arm_count[lane] = -1;
    order_armed[lane] = 1;
  endfunction

  // Tracker entry and remote device of any protocol and rate
  task automatic order_device(int lane, int device, int protocol, int rate);
    reg_write(REG_TRK_STAGE_LO, device_sas_address(device)[31:0]);
    reg_write(REG_TRK_STAGE_HI, device_sas_address(device)[63:32]);
    reg_write(REG_TRK_CMD, {22'h0, 2'(TRK_WRITE_ADDRESS), 8'(device)});
    reg_write(REG_TRK_STAGE_LO, {27'h0, 2'(rate), 2'(protocol), 1'b1});
    reg_write(REG_TRK_STAGE_HI, 32'h0);
    reg_write(REG_TRK_CMD, {22'h0, 2'(TRK_WRITE_STATE), 8'(device)});
    `LANE_REMOTE(lane, device_present[device] = 1)
    `LANE_REMOTE(lane, device_address[device] = device_sas_address(device))
    `LANE_REMOTE(lane, device_protocol[device] = protocol)
    `LANE_REMOTE(lane, device_rate[device] = rate)
  endtask

  // Lane modes of the cases
  bit order_sata [4] = '{default: 1'b0};
  int order_rate [4] = '{default: 0};
  bit order_scripted [4] = '{default: 1'b0};

  // Restart the script of a lane with an idle primitive
  function automatic void order_script_reset(int lane);
    order_script[lane].delete();
    order_idle[lane] = order_sata[lane] ? PRIM_SYNC : PRIM_ALIGN;
    order_spacing[lane] = 1 << order_rate[lane];
    order_shaping[lane] = order_sata[lane];
    order_repeats[lane] = 0;
    order_junk[lane] = 0;
    order_last[lane] = 32'h0;
  endfunction

  // Bring a lane up, with its receive bus scripted or from its remote end
  task automatic order_lane_up(int lane, bit sata, int rate, bit scripted);
    bit [31:0] status;
    order_sata[lane] = sata;
    order_rate[lane] = rate;
    order_scripted[lane] = scripted;
    order_script_reset(lane);
    order_driving[lane] = scripted;
    inject_on[lane] = scripted;
    `LANE_REMOTE(lane, personality = sata ? ORDER_SATA_DRIVE : SAS_EXPANDER)
    `LANE_REMOTE(lane, rate = rate)
    `LANE_REMOTE(lane, initiator_address = lane_address(lane))
    `LANE_REMOTE(lane, remote_opens = 0)
    `LANE_REMOTE(lane, paused = 1)
    `LANE_REMOTE(lane, link_ready = 1)
    reg_write(lane_reg(lane, LANE_CTRL), 32'h0);
    reg_write(lane_reg(lane, LANE_SAS_LO), lane_address(lane)[31:0]);
    reg_write(lane_reg(lane, LANE_SAS_HI), lane_address(lane)[63:32]);
    reg_write(lane_reg(lane, LANE_CTRL), {28'h0, 2'(rate), sata, 1'b1});
    lane_expected_down[lane] = 0;
    `WAIT_CYCLES(link_probe[lane] === 1'b1, 4000, $sformatf("lane %0d link_up", lane))
    cycles(12);
    lane_read(lane, LANE_STATUS, status);
    check(status[0] == 1 && status[7:4] == (sata ? 4'(ORDER_STATE_SATA) : 4'(ORDER_STATE_IDLE)),
          $sformatf("link_order: lane %0d LANE_STATUS %08h after link up", lane, status));
    `LANE_REMOTE(lane, reset_link_state())
    `LANE_REMOTE(lane, paused = scripted)
    u_host_transmit.link_down[lane] = 0;
    order_logging[lane] = 1;
  endtask

  task automatic order_lane_down(int lane);
    reg_write(lane_reg(lane, LANE_CTRL), 32'h0);
    `WAIT_CYCLES(link_probe[lane] !== 1'b1, 200, $sformatf("lane %0d link_up to fall", lane))
    lane_expected_down[lane] = 1;
    `LANE_REMOTE(lane, paused = 1)
    u_host_transmit.link_down[lane] = 1;
    order_logging[lane] = 0;
    cycles(40);
  endtask

  // Settle a case: forget what the remote end still owes, then restart the link
  task automatic order_restart(int lane);
    mark_disturbed(TO_HOST, lane);
    retire_all(TO_REMOTE, lane);
    `LANE_REMOTE(lane, outgoing.delete())
    `LANE_REMOTE(lane, smp_responses.delete())
    `LANE_REMOTE(lane, answers.delete())
    `LANE_REMOTE(lane, break_now = 0)
    `LANE_REMOTE(lane, break_after_dwords = -1)
    order_armed[lane] = 0;
    order_lane_down(lane);
    void'(drop_losable(TO_HOST, lane));
    `WAIT_CYCLES(!axis_open[lane] && taken[lane].size() == 0, 400, $sformatf("lane %0d: m_axis idle after link down", lane))
    taken[lane].delete();
    order_lane_up(lane, order_sata[lane], order_rate[lane], order_scripted[lane]);
    order_clear_logs(lane);
  endtask

  // Failure register, split
  task automatic order_failures(int lane, output int count, output int reason, output int device);
    bit [31:0] value;
    lane_read(lane, ORDER_LANE_FAIL, value);
    count = int'(value[31:16]);
    reason = int'(value[15:8]);
    device = int'(value[7:0]);
  endtask

  task automatic order_counter(int lane, bit [11:0] offset, output int count);
    bit [31:0] value;
    lane_read(lane, offset, value);
    count = int'(value[15:0]);
  endtask

  // The lane idle, with no receive reservation at the pins or in RX_LEVEL
  task automatic order_check_idle(int lane, string where);
    bit [31:0] status;
    bit [31:0] level;
    lane_read(lane, LANE_STATUS, status);
    check(status[7:4] == 4'(ORDER_STATE_IDLE), $sformatf("%s: LANE_STATUS %08h, expected idle", where, status));
    lane_read(lane, LANE_RX_LEVEL, level);
    check(level[8:0] == 0 && reservations[lane] == 0,
          $sformatf("%s: RX_LEVEL %0d with %0d reservations counted at the lane pins, expected none", where, level[8:0],
                    reservations[lane]));
  endtask

  // Case tally
  int order_cases = 0;
  int order_cases_failed = 0;

  function automatic void order_case_end(string where, int errors_before, string outcome);
    order_cases++;
    if (error_count == errors_before) begin
      note($sformatf("link_order: %s: pass, %s", where, outcome));
    end else begin
      order_cases_failed++;
      note($sformatf("link_order: %s: FAIL (%0d errors), %s", where, error_count - errors_before, outcome));
    end
  endfunction

  // Doubled SATA_SOF on a native SATA lane: the drive offers a FIS, starts it twice, then sends a later FIS
  task automatic order_sata_exchange(int lane, bench_frame fis, bit doubled, bit bad_crc, string where,
                                     output bit [31:0] answer, output realtime start_at, output realtime end_at);
    realtime offered;
    realtime ready_at;
    realtime answer_at;
    realtime sync_at;
    int limit;
    answer = 32'h0;
    start_at = -1.0;
    end_at = -1.0;
    offered = $realtime;
    order_idle[lane] = PRIM_X_RDY;
    order_wait(lane, 1, PRIM_R_RDY, offered, 2000, ready_at);
    if (ready_at < 0.0) begin
      fail($sformatf("%s: no R_RDY for the drive's X_RDY", where));
      return;
    end
    order_push(lane, PRIM_SATA_SOF);
    if (doubled)
      order_push(lane, PRIM_SATA_SOF);
    order_push_body(lane, fis.words, 0, bad_crc);
    order_push(lane, PRIM_SATA_EOF);
    order_idle[lane] = PRIM_WTRM;
    limit = (fis.words.size() + 8) * order_spacing[lane] * 3 + 400;
    order_wait(lane, 0, PRIM_SATA_SOF, ready_at, limit, start_at);
    order_wait(lane, 0, PRIM_SATA_EOF, ready_at, limit, end_at);
    if (end_at < 0.0) begin
      fail($sformatf("%s: the scripted FIS did not end on phy_rx", where));
      return;
    end
    order_wait_status(lane, 1500, answer_at, answer);
    if (answer_at < 0.0) begin
      fail($sformatf("%s: no R_OK or R_ERR after the FIS's SATA_EOF", where));
      return;
    end
    order_idle[lane] = PRIM_SYNC;
    order_wait(lane, 1, PRIM_SYNC, answer_at, 1000, sync_at);
    check(sync_at >= 0.0, $sformatf("%s: the lane did not return to SYNC after its answer", where));
  endtask

  task automatic order_sata_case(int lane, int length, bit bad_crc);
    bench_frame lone;
    bench_frame fis;
    bench_frame later;
    bit [31:0] answer;
    bit [31:0] later_answer;
    realtime start_at;
    realtime end_at;
    realtime later_start;
    realtime later_end;
    int errors;
    int aborts[2];
    int crc_errors[2];
    int early;
    string where;
    string outcome;
    errors = error_count;
    where = $sformatf("doubled SATA_SOF, lane %0d rate %0d, FIS of %0d dwords, %s CRC", lane, order_rate[lane],
                      length, bad_crc ? "bad" : "good");
    order_counter(lane, ORDER_LANE_ABORT, aborts[0]);
    order_counter(lane, ORDER_LANE_CRC, crc_errors[0]);

    // Expected on m_axis: the one-dword frame of the first start, the FIS, the later FIS
    lone = new(lane, PROTO_SATA, 255, 1, 8'h34);
    lone.bad_expected = 1;
    fis = new(lane, PROTO_SATA, 255, length, 8'h34);
    fis.bad_expected = bad_crc;
    later = new(lane, PROTO_SATA, 255, 12, 8'h34);
    to_host[lane].push_back(lone);
    to_host[lane].push_back(fis);
    to_host[lane].push_back(later);

    order_sata_exchange(lane, fis, 1, bad_crc, where, answer, start_at, end_at);
    if (end_at >= 0.0) begin
      check(answer == (bad_crc ? PRIM_R_ERR : PRIM_R_OK),
            $sformatf("%s: the lane answered the FIS with %s, its CRC is %s", where, primitive_name(answer),
                      bad_crc ? "bad" : "good"));
      early = order_count(lane, 1, PRIM_R_OK, start_at, end_at) + order_count(lane, 1, PRIM_R_ERR, start_at, end_at);
      check(early == 0, $sformatf("%s: the lane sent %0d R_OK and %0d R_ERR while the FIS arrived, R_IP is due from SATA_SOF on",
                                  where, order_count(lane, 1, PRIM_R_OK, start_at, end_at),
                                  order_count(lane, 1, PRIM_R_ERR, start_at, end_at)));
    end
    order_sata_exchange(lane, later, 0, 0, where, later_answer, later_start, later_end);
    if (later_end >= 0.0)
      check(later_answer == PRIM_R_OK, $sformatf("%s: the lane answered the later FIS with %s", where,
                                                primitive_name(later_answer)));

    // Every start yields one frame on m_axis
    `WAIT_CYCLES(to_host[lane].size() == 0 && taken[lane].size() == 0 && !axis_open[lane], 2000,
                 $sformatf("%s: the three frames on m_axis", where))
    if (to_host[lane].size() > 0)
      fail($sformatf("%s: %0d of the three frames never reached m_axis (%s first)", where, to_host[lane].size(),
                     to_host[lane][0] == lone ? "the one-dword frame" : to_host[lane][0] == fis ? "the FIS" : "the later FIS"));
    order_counter(lane, ORDER_LANE_ABORT, aborts[1]);
    order_counter(lane, ORDER_LANE_CRC, crc_errors[1]);
    check(aborts[1] - aborts[0] == 1, $sformatf("%s: ABORT rose by %0d, expected 1 for the one-dword frame", where,
                                               aborts[1] - aborts[0]));
    check(crc_errors[1] - crc_errors[0] == int'(bad_crc),
          $sformatf("%s: CRC_ERR rose by %0d", where, crc_errors[1] - crc_errors[0]));
    outcome = $sformatf("FIS answered %s, later FIS %s", primitive_name(answer), primitive_name(later_answer));
    order_case_end(where, errors, outcome);
    order_restart(lane);
  endtask

  // Crossed OPENs: the target's OPEN from a lower address, begun as the lane's SOAF or EOAF leaves (crossing), then
  // its answer to the lane's OPEN
  task automatic order_collision_case(int lane, int device, bit [31:0] answer, bit crossing, int gap);
    bench_frame frame;
    bit [31:0] words[$];
    bit [31:0] sent[$];
    realtime started;
    realtime lane_soaf;
    realtime lane_eoaf;
    realtime target_eoaf;
    realtime answer_at;
    realtime frame_start;
    realtime frame_end;
    realtime done_at;
    realtime close_at;
    realtime upto;
    int errors;
    int fails[2];
    int rejects[2];
    int reason;
    int failed_device;
    int answers_sent;
    string where;
    string outcome;
    errors = error_count;
    where = $sformatf("crossed OPENs, lane %0d, target's OPEN from the lane's %s, %s %0d dwords after its EOAF", lane,
                      crossing ? "SOAF" : "EOAF", primitive_name(answer), gap);
    order_failures(lane, fails[0], reason, failed_device);
    order_counter(lane, ORDER_LANE_REJECT, rejects[0]);
    outcome = "";

    frame = new(lane, PROTO_SSP, device, 12, 8'h10);
    frame.expect_fail = 1;
    u_host_transmit.send(frame);
    started = $realtime;
    order_wait(lane, 1, crossing ? PRIM_SOAF : PRIM_EOAF, started, 2000, lane_soaf);
    if (lane_soaf < 0.0) begin
      fail($sformatf("%s: the lane sent no OPEN", where));
      order_case_end(where, errors, "no OPEN");
      order_restart(lane);
      return;
    end

    // The target's OPEN crosses the lane's, then the answer follows its EOAF
    order_open_words(words, 2, 4'hC, lane_address(lane), device_sas_address(device));
    order_push(lane, PRIM_SOAF);
    order_push_body(lane, words, 1, 0);
    order_push(lane, PRIM_EOAF);
    for (int i = 0; i < gap; i++)
      order_push(lane, pattern_word(lane, i), 4'b0000);
    order_push(lane, answer);
    if (answer == PRIM_OPEN_ACCEPT)
      order_push(lane, PRIM_RRDY);
    order_wait(lane, 0, answer, lane_soaf, 400, answer_at);

    // The lane waits for its answer once its own EOAF has left, so the target's must come later
    order_wait(lane, 1, PRIM_EOAF, started, 0, lane_eoaf);
    order_wait(lane, 0, PRIM_EOAF, lane_soaf, 0, target_eoaf);
    check(lane_eoaf >= 0.0 && target_eoaf > lane_eoaf,
          $sformatf("%s: the target's EOAF reached phy_rx at %0.3f ns, before the lane's EOAF left at %0.3f ns", where,
                    target_eoaf, lane_eoaf));

    // In an accepted connection the target takes the frame, ACKs it and closes
    if (answer == PRIM_OPEN_ACCEPT) begin
      order_wait(lane, 1, PRIM_SAS_EOF, answer_at, 1500, frame_end);
      if (frame_end < 0.0 || !order_frame_after(lane, 1, answer_at, sent, frame_start, frame_end)) begin
        fail($sformatf("%s: the lane sent no frame in the accepted connection", where));
      end else begin
        check(order_frame_good(sent, frame), $sformatf("%s: the frame in the accepted connection differs from the host's",
                                                      where));
        order_push(lane, PRIM_ACK);
        order_push(lane, PRIM_DONE);
        order_wait(lane, 1, PRIM_DONE, frame_end, 2000, done_at);
        if (done_at < 0.0) begin
          fail($sformatf("%s: no DONE from the lane after the target's DONE", where));
        end else begin
          order_push(lane, PRIM_CLOSE);
          order_wait(lane, 1, PRIM_CLOSE, done_at, 600, close_at);
          check(close_at >= 0.0, $sformatf("%s: no CLOSE from the lane", where));
        end
      end
      cycles(300);
    end else begin
      cycles(1500);
    end

    // No answer of any kind to the discarded OPEN
    upto = $realtime;
    answers_sent = order_count(lane, 1, PRIM_OPEN_ACCEPT, started, upto);
    check(answers_sent == 0, $sformatf("%s: the lane sent %0d OPEN_ACCEPT for the OPEN it had to discard", where,
                                      answers_sent));
    answers_sent = order_count(lane, 1, PRIM_OPEN_REJECT, started, upto);
    check(answers_sent == 0, $sformatf("%s: the lane sent %0d OPEN_REJECT for the OPEN it had to discard", where,
                                      answers_sent));
    order_failures(lane, fails[1], reason, failed_device);
    order_counter(lane, ORDER_LANE_REJECT, rejects[1]);
    if (answer == PRIM_OPEN_ACCEPT) begin
      check(order_count(lane, 1, PRIM_BREAK, started, upto) == 0, $sformatf("%s: the lane sent BREAK", where));
      check(fails[1] == fails[0], $sformatf("%s: LANE_FAIL counts %0d failures, none expected", where, fails[1] - fails[0]));
    end else begin
      check(order_count(lane, 1, PRIM_RRDY, started, upto) == 0 && order_count(lane, 1, PRIM_SAS_SOF, started, upto) == 0,
            $sformatf("%s: the lane sent RRDY or a frame without a connection", where));
      check(fails[1] == fails[0] + 1 && failed_device == device
            && reason == ((answer == PRIM_BREAK) ? ORDER_FAIL_BREAK : REJECT_RETRY),
            $sformatf("%s: LANE_FAIL rose by %0d with reason %02h device %0d", where, fails[1] - fails[0], reason,
                      failed_device));
      if (answer != PRIM_BREAK)
        check(rejects[1] == rejects[0] + 1, $sformatf("%s: OPEN_REJECT counter rose by %0d", where, rejects[1] - rejects[0]));
    end
    order_check_idle(lane, where);
    outcome = $sformatf("target's EOAF %0.1f dwords after the lane's, %0d OPEN_ACCEPT and %0d OPEN_REJECT from the lane, LANE_FAIL +%0d reason %02h",
                        (target_eoaf - lane_eoaf) / ORDER_RX_PERIOD, order_count(lane, 1, PRIM_OPEN_ACCEPT, started, upto),
                        order_count(lane, 1, PRIM_OPEN_REJECT, started, upto), fails[1] - fails[0], reason);
    order_case_end(where, errors, outcome);
    order_restart(lane);
  endtask

  // A target's SSP OPEN to the lane, then BREAK a number of rx_clk cycles after its EOAF
  task automatic order_open_break_case(int lane, int device, int delay);
    bit [31:0] words[$];
    realtime eoaf_at;
    realtime accept_at;
    string timing;
    realtime started;
    realtime break_at;
    realtime answer_at;
    realtime upto;
    realtime ended;
    int errors;
    int answered;
    int crossed;
    string where;
    errors = error_count;
    where = $sformatf("BREAK behind an incoming OPEN, lane %0d rate %0d, %0d rx_clk cycles after the EOAF", lane,
                      order_rate[lane], delay);
    started = $realtime;
    order_open_words(words, 2, 12 - order_rate[lane], lane_address(lane), device_sas_address(device));
    order_push(lane, PRIM_SOAF);
    order_push_body(lane, words, 1, 0);
    order_raw(lane, 1'b1, 4'b0001, PRIM_EOAF);
    for (int i = 1; i <= delay; i++)
      order_raw(lane, i % order_spacing[lane] == 0, 4'b0000, pattern_word(lane, i));
    order_raw(lane, 1'b1, 4'b0001, PRIM_BREAK);
    order_wait(lane, 0, PRIM_BREAK, started, 400, break_at);
    answer_at = -1.0;
    if (break_at < 0.0) begin
      fail($sformatf("%s: the scripted BREAK did not reach phy_rx", where));
    end else begin
      order_wait(lane, 1, PRIM_BREAK, break_at, ORDER_BREAK_ANSWER, answer_at);
      check(answer_at >= 0.0, $sformatf("%s: no BREAK from the lane within %0d cycles of the target's BREAK", where,
                                        ORDER_BREAK_ANSWER));
    end
    cycles(800);
    upto = $realtime;

    // An answer that left ahead of the lane's own BREAK crossed the target's BREAK inside the lane
    ended = (answer_at >= 0.0) ? answer_at : started;
    crossed = order_count(lane, 1, PRIM_OPEN_ACCEPT, started, ended) + order_count(lane, 1, PRIM_RRDY, started, ended);
    answered = order_count(lane, 1, PRIM_OPEN_ACCEPT, ended, upto);
    check(answered == 0, $sformatf("%s: the lane sent %0d OPEN_ACCEPT after the request ended", where, answered));
    check(order_count(lane, 1, PRIM_OPEN_REJECT, started, upto) == 0,
          $sformatf("%s: the lane sent OPEN_REJECT after the request ended", where));
    answered = order_count(lane, 1, PRIM_RRDY, ended, upto);
    check(answered == 0, $sformatf("%s: the lane sent %0d RRDY after the request ended", where, answered));
    check(order_count(lane, 1, PRIM_DONE, started, upto) == 0 && order_count(lane, 1, PRIM_CLOSE, started, upto) == 0,
          $sformatf("%s: the lane sent DONE or CLOSE without a connection", where));
    order_check_idle(lane, where);
    order_wait(lane, 0, PRIM_EOAF, started, 0, eoaf_at);
    order_wait(lane, 1, PRIM_OPEN_ACCEPT, started, 0, accept_at);
    timing = "";
    if (answer_at >= 0.0)
      timing = $sformatf(", its BREAK %0.1f ns after the target's reached phy_rx", answer_at - break_at);
    if (accept_at >= 0.0)
      timing = $sformatf("%s, OPEN_ACCEPT %0.1f ns after the EOAF and %0.1f ns after the BREAK (%0d crossed it)", timing,
                         accept_at - eoaf_at, accept_at - break_at, crossed);
    order_case_end(where, errors, $sformatf("%0d OPEN_ACCEPT, %0d RRDY, %0d BREAK from the lane%s",
                                            order_count(lane, 1, PRIM_OPEN_ACCEPT, started, upto),
                                            order_count(lane, 1, PRIM_RRDY, started, upto),
                                            order_count(lane, 1, PRIM_BREAK, started, upto), timing));
    order_restart(lane);
  endtask

  // A frame of a 3G connection cut by the target's BREAK, with a second frame queued behind it
  task automatic order_cut_frame_case(int lane, int device, int remaining);
    bench_frame first;
    bench_frame second;
    realtime started;
    realtime break_at;
    realtime answer_at;
    realtime accept_at;
    bit open;
    bit [35:0] word;
    int errors;
    int fails[2];
    int reason;
    int failed_device;
    int rest;
    int extra;
    string sent_after;
    string where;
    string fate;
    errors = error_count;
    where = $sformatf("BREAK into a 3G frame, lane %0d, %0d dwords of 151 still to come", lane, remaining);
    order_failures(lane, fails[0], reason, failed_device);
    `LANE_REMOTE(lane, break_after_dwords = 151 - remaining)
    first = new(lane, PROTO_SSP, device, 150, 8'h10);
    first.expect_fail = 1;
    u_host_transmit.send(first);
    second = new(lane, PROTO_SSP, device, 120, 8'h10);
    u_host_transmit.send(second);
    started = $realtime;
    order_wait(lane, 0, PRIM_BREAK, started, 8000, break_at);
    if (break_at < 0.0) begin
      fail($sformatf("%s: the target sent no BREAK", where));
      order_case_end(where, errors, "no BREAK");
      order_restart(lane);
      return;
    end
    order_wait(lane, 1, PRIM_BREAK, break_at, 4000, answer_at);
    if (answer_at < 0.0) begin
      fail($sformatf("%s: no BREAK from the lane within 4000 cycles of the target's", where));
      answer_at = $realtime;
    end

    // From the BREAK's arrival to the lane's own: only the rest of the frame being sent
    open = 0;
    for (int i = 0; i < order_log_size(lane, 1) && order_log_time(lane, 1, i) <= break_at; i++)
      if (order_is(order_log_word(lane, 1, i), PRIM_SAS_SOF))
        open = 1;
      else if (order_is(order_log_word(lane, 1, i), PRIM_SAS_EOF))
        open = 0;
    check(open, $sformatf("%s: no frame was being sent when the BREAK arrived", where));
    rest = 0;
    extra = 0;
    sent_after = "";
    for (int i = 0; i < order_log_size(lane, 1); i++)
      if (order_log_time(lane, 1, i) > break_at && order_log_time(lane, 1, i) < answer_at) begin
        word = order_log_word(lane, 1, i);
        if (word[35:32] == 4'b0000 && open) begin
          rest++;
        end else if (order_is(word, PRIM_SAS_EOF) && open) begin
          open = 0;
        end else begin
          extra++;
          if (word[35:32] == 4'b0001)
            sent_after = {sent_after, " ", primitive_name(word[31:0])};
          else if (extra == 1 || order_log_word(lane, 1, i - 1)[35:32] != 4'b0000)
            sent_after = {sent_after, " data"};
        end
      end
    check(extra == 0, $sformatf("%s: after the rest of the cut frame (%0d dwords) and before its BREAK the lane sent%s",
                                where, rest, sent_after));

    // The second frame goes in a connection of its own, or is reported failed
    order_wait(lane, 0, PRIM_OPEN_ACCEPT, answer_at, 3000, accept_at);
    if (accept_at < 0.0)
      accept_at = $realtime;
    check(order_count(lane, 1, PRIM_SAS_SOF, answer_at, accept_at) == 0,
          $sformatf("%s: the lane sent a frame between its BREAK and the next OPEN_ACCEPT", where));
    fails[1] = fails[0];
    for (int waited = 0; waited < 6000 && to_remote[lane].size() > 0 && fails[1] < fails[0] + 2; waited += 50) begin
      cycles(50);
      order_failures(lane, fails[1], reason, failed_device);
    end
    cycles(100);
    order_failures(lane, fails[1], reason, failed_device);
    if (to_remote[lane].size() == 0) begin
      fate = "second frame sent in a new connection";
      check(fails[1] == fails[0] + 1 && reason == ORDER_FAIL_BREAK && failed_device == device,
            $sformatf("%s: LANE_FAIL rose by %0d with reason %02h, expected one failure with reason 14 for the cut frame",
                      where, fails[1] - fails[0], reason));
    end else begin
      fate = $sformatf("second frame not sent, LANE_FAIL +%0d reason %02h", fails[1] - fails[0], reason);
      check(fails[1] == fails[0] + 2 && failed_device == device,
            $sformatf("%s: the second frame was neither sent nor reported failed, LANE_FAIL rose by %0d", where,
                      fails[1] - fails[0]));
    end
    order_case_end(where, errors, $sformatf("%0d dwords of the cut frame after the BREAK arrived, %s", rest, fate));
    order_restart(lane);
  endtask

  // An STP FIS or SMP request whose connection the target breaks a number of rx_clk cycles after its OPEN_ACCEPT
  task automatic order_accept_break_case(int lane, int device, int protocol, int delay);
    bench_frame request;
    bench_frame response;
    bit [31:0] words[$];
    realtime started;
    realtime accept_at;
    realtime break_at;
    realtime answer_at;
    realtime frame_start;
    realtime frame_end;
    realtime upto;
    int errors;
    int fails[2];
    int reason;
    int failed_device;
    int measured;
    bit answered;
    string where;
    string kind;
    errors = error_count;
    kind = (protocol == PROTO_STP) ? "STP FIS" : "SMP request";
    where = $sformatf("BREAK after OPEN_ACCEPT, lane %0d %s, %0d rx_clk cycles", lane, kind, delay);
    order_failures(lane, fails[0], reason, failed_device);
    order_arm(lane, PRIM_OPEN_ACCEPT, delay);
    if (protocol == PROTO_SMP) begin
      response = new(lane, PROTO_SMP, device, 20, 8'h41);
      response.may_abort = 1;
      `LANE_REMOTE(lane, smp_responses.push_back(response))
      request = new(lane, PROTO_SMP, device, 8, 8'h40);
    end else begin
      request = new(lane, PROTO_STP, device, 24, 8'h27);
    end
    u_host_transmit.send(request);
    started = $realtime;
    order_wait(lane, 0, PRIM_BREAK, started, 3000, break_at);
    if (break_at < 0.0) begin
      fail($sformatf("%s: the target sent no BREAK", where));
      order_case_end(where, errors, "no BREAK");
      order_restart(lane);
      return;
    end
    order_wait(lane, 0, PRIM_OPEN_ACCEPT, started, 0, accept_at);
    measured = (accept_at < 0.0) ? -1 : int'((break_at - accept_at) / ORDER_RX_PERIOD) - 1;
    order_wait(lane, 1, PRIM_BREAK, break_at, 300, answer_at);
    check(answer_at >= 0.0, $sformatf("%s: no BREAK from the lane in answer", where));

    // Settle: a FIS or request not yet begun goes in a new connection
    cycles(2500);
    upto = $realtime;
    if (protocol == PROTO_STP)
      answered = order_count(lane, 0, PRIM_R_OK, started, upto) > 0;
    else
      answered = order_frame_after(lane, 0, started, words, frame_start, frame_end)
                 && order_count(lane, 0, PRIM_BREAK, frame_start, frame_end) == 0;
    order_failures(lane, fails[1], reason, failed_device);
    if (answered)
      check(fails[1] == fails[0], $sformatf("%s: the %s was answered, yet LANE_FAIL rose by %0d (reason %02h)", where, kind,
                                           fails[1] - fails[0], reason));
    else
      check(fails[1] == fails[0] + 1 && reason == ORDER_FAIL_BREAK && failed_device == device,
            $sformatf("%s: the %s got no answer, LANE_FAIL rose by %0d with reason %02h, expected one with reason 14",
                      where, kind, fails[1] - fails[0], reason));
    order_case_end(where, errors, $sformatf("BREAK %0d cycles after OPEN_ACCEPT, %s, LANE_FAIL +%0d reason %02h",
                                            measured, answered ? "answered" : "unanswered", fails[1] - fails[0],
                                            reason));
    order_restart(lane);
  endtask

  // An SSP frame ACKed and its connection broken as DONE falls due, with a frame for another device queued
  task automatic order_ack_break_case(int lane, int first_device, int second_device, int delay);
    bench_frame first;
    bench_frame second;
    realtime started;
    realtime ack_at;
    realtime break_at;
    realtime answer_at;
    realtime eoaf_at;
    realtime accept_at;
    realtime frame_end;
    realtime done_at;
    realtime close_at;
    realtime upto;
    int errors;
    int fails[2];
    int reason;
    int failed_device;
    int measured;
    int stray;
    string where;
    errors = error_count;
    where = $sformatf("BREAK after ACK with a frame for another device queued, lane %0d, %0d rx_clk cycles", lane, delay);
    order_failures(lane, fails[0], reason, failed_device);
    order_arm(lane, PRIM_ACK, delay);
    first = new(lane, PROTO_SSP, first_device, 20, 8'h10);
    u_host_transmit.send(first);
    second = new(lane, PROTO_SSP, second_device, 16, 8'h10);
    u_host_transmit.send(second);
    started = $realtime;
    order_wait(lane, 0, PRIM_BREAK, started, 3000, break_at);
    if (break_at < 0.0) begin
      fail($sformatf("%s: the target sent no BREAK", where));
      order_case_end(where, errors, "no BREAK");
      order_restart(lane);
      return;
    end
    order_wait(lane, 0, PRIM_ACK, started, 0, ack_at);
    measured = (ack_at < 0.0) ? -1 : int'((break_at - ack_at) / ORDER_RX_PERIOD) - 1;
    order_wait(lane, 1, PRIM_BREAK, break_at, 300, answer_at);
    if (answer_at < 0.0) begin
      fail($sformatf("%s: no BREAK from the lane in answer", where));
      answer_at = break_at;
    end

    // The next connection, opened by the lane for the second frame
    order_wait(lane, 1, PRIM_EOAF, answer_at, 2000, eoaf_at);
    order_wait(lane, 0, PRIM_OPEN_ACCEPT, (eoaf_at < 0.0) ? answer_at : eoaf_at, 2000, accept_at);
    if (accept_at < 0.0) begin
      fail($sformatf("%s: no new connection for the second frame", where));
      accept_at = $realtime;
    end
    stray = order_count(lane, 1, PRIM_DONE, answer_at, accept_at) + order_count(lane, 1, PRIM_CLOSE, answer_at, accept_at);
    check(stray == 0, $sformatf("%s: the lane sent %0d DONE or CLOSE between its BREAK and the next OPEN_ACCEPT", where,
                                stray));

    // In it: the second frame, then the lane's DONE and CLOSE, and no BREAK
    order_wait(lane, 1, PRIM_SAS_EOF, accept_at, 1500, frame_end);
    check(frame_end >= 0.0, $sformatf("%s: the lane sent no frame in the new connection", where));
    order_wait(lane, 1, PRIM_DONE, (frame_end < 0.0) ? accept_at : frame_end, 2500, done_at);
    check(done_at >= 0.0, $sformatf("%s: the lane sent no DONE after the frame in the new connection", where));
    order_wait(lane, 1, PRIM_CLOSE, accept_at, 1500, close_at);
    check(close_at >= 0.0, $sformatf("%s: the lane did not close the new connection", where));
    cycles(100);
    upto = $realtime;
    stray = order_count(lane, 1, PRIM_BREAK, accept_at, upto);
    check(stray == 0, $sformatf("%s: the lane sent %0d BREAK in the new connection", where, stray));
    `WAIT_CYCLES(to_remote[lane].size() == 0, 500, $sformatf("%s: both frames at the target", where))
    order_failures(lane, fails[1], reason, failed_device);
    check(fails[1] == fails[0], $sformatf("%s: LANE_FAIL rose by %0d (reason %02h) though the first frame was ACKed",
                                         where, fails[1] - fails[0], reason));
    order_case_end(where, errors, $sformatf("BREAK %0d cycles after ACK, new connection %s", measured,
                                            (close_at >= 0.0 && done_at >= 0.0) ? "carried the frame and DONE"
                                                                                : "incomplete"));
    order_restart(lane);
  endtask

  // Groups of cases to run (bits 0 to 5) and a lane to trace
  bit [5:0] order_groups = 6'h3F;
  int order_trace = -1;

  task automatic run_link_order();
    bit [31:0] answers[3];
    int sata_lengths[3];
    int sata_bad[3];
    int cut_points[9];
    int break_points[14];
    answers = '{PRIM_OPEN_REJECT | (32'(REJECT_RETRY) << 24), PRIM_OPEN_ACCEPT, PRIM_BREAK};
    sata_lengths = '{8, 300, 77};
    sata_bad = '{0, 0, 1};
    cut_points = '{2, 4, 7, 11, 16, 22, 29, 37, 46};
    break_points = '{0, 1, 2, 3, 5, 8, 11, 14, 17, 21, 25, 30, 35, 41};
    if ($value$plusargs("order_groups=%h", order_groups))
      ;
    if ($value$plusargs("order_trace=%d", order_trace))
      ;

    if (order_trace >= 0)
      `LANE_REMOTE(order_trace, trace = 1)

    // Native SATA: lane L at rate L, the drive scripted
    if (order_groups[0]) begin
      note("link_order: doubled SATA_SOF on native SATA lanes at rates 0 to 3");
      for (int l = 0; l < 4; l++) begin
        order_lane_up(l, 1, l, 1);
        for (int c = 0; c < 3; c++)
          order_sata_case(l, sata_lengths[c], sata_bad[c]);
        order_lane_down(l);
      end
    end

    // Crossed OPENs on lane 1, the target scripted
    if (order_groups[1]) begin
      note("link_order: crossed OPENs, the lane's source address higher");
      order_lane_up(1, 0, 0, 1);
      order_device(1, 17, PROTO_SSP, 0);
      for (int lead = 0; lead < 2; lead++)
        for (int gap = 0; gap <= 6; gap++)
          order_collision_case(1, 17, answers[0], lead, gap);
      for (int a = 1; a < 3; a++)
        for (int gap = 0; gap <= 6; gap += 3)
          order_collision_case(1, 17, answers[a], gap % 2, gap);
      order_lane_down(1);
    end

    // BREAK right behind an incoming OPEN, at full and half rate
    if (order_groups[2]) begin
      note("link_order: BREAK behind a target's OPEN at full and half rate");
      for (int rate = 0; rate < 2; rate++) begin
        order_lane_up(1, 0, rate, 1);
        for (int delay = 0; delay <= 5; delay++)
          order_open_break_case(1, 17, delay);
        order_lane_down(1);
      end
    end

    // BREAKs from the remote end model on lane 2
    if (order_groups[5:3] != 0) begin
      order_lane_up(2, 0, 0, 0);
      order_device(2, 33, PROTO_SSP, 3);
      order_device(2, 34, PROTO_STP, 0);
      order_device(2, 35, PROTO_SMP, 0);
      order_device(2, 36, PROTO_SSP, 0);
      order_device(2, 37, PROTO_SSP, 0);
    end
    if (order_groups[3]) begin
      note("link_order: BREAK into a frame of a 3G connection with a second frame queued");
      foreach (cut_points[i])
        order_cut_frame_case(2, 33, cut_points[i]);
    end
    if (order_groups[4]) begin
      note("link_order: BREAK after the OPEN_ACCEPT of an STP device and an SMP target");
      reg_write(ORDER_REG_TIMEOUT, 32'd2000);
      foreach (break_points[i])
        order_accept_break_case(2, 34, PROTO_STP, break_points[i]);
      foreach (break_points[i])
        order_accept_break_case(2, 35, PROTO_SMP, break_points[i]);
    end
    if (order_groups[5]) begin
      note("link_order: BREAK after the ACK of a frame, with a frame for another device queued");
      reg_write(ORDER_REG_TIMEOUT, 32'd1500);
      for (int delay = 0; delay <= 3; delay++)
        order_ack_break_case(2, 36, 37, delay);
    end
    if (order_groups[5:3] != 0)
      order_lane_down(2);
    reg_write(ORDER_REG_TIMEOUT, 32'h1000);

    note($sformatf("link_order: %0d cases, %0d failed", order_cases, order_cases_failed));
  endtask
