// Link-layer BREAK runs

  localparam int BREAK_ANSWER_LIMIT = 600;
  localparam int BREAK_REOPEN_WAIT = 1500;
  localparam int BREAK_SLOWEST_SPACING = 8;

  // Transmit slots of each lane, numbered from the first slot after link up
  bit        break_recording [4] = '{default: 1'b0};
  longint    break_slot_next [4] = '{default: 0};
  int        break_slot_gap [4] = '{default: 99};
  longint    break_slot_index [4][$];
  realtime   break_slot_time [4][$];
  bit [35:0] break_slot_word [4][$];

  // A gap longer than the slowest slot spacing is a link down, so the next slot opens a block of 256
  function automatic void break_count_slot(int lane, logic valid, logic [31:0] data, logic [3:0] k);
    if (valid !== 1'b1) begin
      if (break_slot_gap[lane] < 99)
        break_slot_gap[lane]++;
      return;
    end
    if (break_slot_gap[lane] > BREAK_SLOWEST_SPACING)
      break_slot_next[lane] = 0;
    break_slot_gap[lane] = 1;
    if (break_recording[lane]) begin
      break_slot_index[lane].push_back(break_slot_next[lane]);
      break_slot_time[lane].push_back($realtime);
      break_slot_word[lane].push_back({k, data});
    end
    break_slot_next[lane]++;
  endfunction

  always @(posedge tx_clk) begin
    break_count_slot(0, phy_tx0_valid, phy_tx0_data, phy_tx0_k);
    break_count_slot(1, phy_tx1_valid, phy_tx1_data, phy_tx1_k);
    break_count_slot(2, phy_tx2_valid, phy_tx2_data, phy_tx2_k);
    break_count_slot(3, phy_tx3_valid, phy_tx3_data, phy_tx3_k);
  end

  function automatic void break_clear_slots(int lane);
    break_slot_index[lane].delete();
    break_slot_time[lane].delete();
    break_slot_word[lane].delete();
  endfunction

  function automatic string break_word_name(bit [35:0] word);
    if (word[35:32] == 4'b0000)
      return "data";
    if (word[35:32] == 4'b0001)
      return primitive_name(word[31:0]);
    return $sformatf("%08h/%b", word[31:0], word[35:32]);
  endfunction

  // Slot of a recorded transmit dword within its block, or -1
  function automatic int break_slot_of(int lane, realtime at);
    for (int i = break_slot_time[lane].size() - 1; i >= 0; i--)
      if (break_slot_time[lane][i] == at)
        return int'(break_slot_index[lane][i] % 256);
    return -1;
  endfunction

  // Judge every transmit slot after a time and up to another against the fill of a connection that many codes
  // slower than the lane. A dword other than ALIGN may go only in the first slot of a group, and never in the
  // ALIGN pair that opens a block, so a dword sent before the fill started fails as well.
  task automatic break_judge_fill(int lane, int slower, realtime after, realtime upto, string where,
                                  output int judged, output string sent);
    bit [35:0] word;
    int position;
    int group;
    int wrong;
    string first;
    group = 1 << slower;
    judged = 0;
    wrong = 0;
    sent = "";
    first = "";
    for (int i = 0; i < break_slot_time[lane].size(); i++)
      if (break_slot_time[lane][i] > after && break_slot_time[lane][i] <= upto) begin
        judged++;
        word = break_slot_word[lane][i];
        if (word[35:32] == 4'b0001 && word[31:0] == PRIM_ALIGN)
          continue;
        position = int'(break_slot_index[lane][i] % 256);
        if (sent.len() < 160)
          sent = {sent, $sformatf(" %s@%0d", break_word_name(word), position)};
        if (position < 2 || position % group != 0) begin
          wrong++;
          if (wrong == 1)
            first = $sformatf("%s in slot %0d of its block, groups of %0d start at %0d and %0d", break_word_name(word),
                              position, group, position - position % group, position - position % group + group);
        end
      end
    check(judged > 0, $sformatf("%s: no transmit slot recorded for the fill", where));
    check(wrong == 0, $sformatf("%s: %0d of %0d transmit slots off the fill, first %s (sent:%s)", where, wrong, judged,
                                first, sent));
  endtask

  // First whole address frame on the transmit bus after a time: six dwords descrambled, and its CRC
  function automatic bit break_open_after(int lane, realtime after, output bit [31:0] words[$], output bit crc_good,
                                          output realtime start_at, output realtime end_at);
    bit [15:0] state;
    bit [31:0] crc;
    bit open;
    words.delete();
    crc_good = 0;
    open = 0;
    start_at = -1.0;
    end_at = -1.0;
    for (int i = 0; i < order_log_size(lane, 1); i++)
      if (order_log_time(lane, 1, i) > after) begin
        if (!open && order_is(order_log_word(lane, 1, i), PRIM_SOAF)) begin
          open = 1;
          state = SCRAMBLER_SEED;
          start_at = order_log_time(lane, 1, i);
        end else if (open && order_log_word(lane, 1, i)[35:32] == 4'b0000) begin
          words.push_back(order_log_word(lane, 1, i)[31:0] ^ scramble_next(state));
        end else if (open && order_is(order_log_word(lane, 1, i), PRIM_EOAF)) begin
          end_at = order_log_time(lane, 1, i);
          if (words.size() != 7)
            return 0;
          crc = words.pop_back();
          crc_good = frame_crc(1, words) == crc;
          return 1;
        end else if (open) begin
          return 0;
        end
      end
    return 0;
  endfunction

  // Check the lane's OPEN: its CRC, destination and connection rate
  task automatic break_check_open(int lane, realtime after, int device, int device_rate, string where,
                                  output realtime start_at, output realtime end_at);
    bit [31:0] words[$];
    bit [63:0] destination;
    bit crc_good;
    int rate_field;
    if (!break_open_after(lane, after, words, crc_good, start_at, end_at)) begin
      fail($sformatf("%s: no whole OPEN address frame from the lane", where));
      return;
    end
    destination = {words[1][7:0], words[1][15:8], words[1][23:16], words[1][31:24],
                   words[2][7:0], words[2][15:8], words[2][23:16], words[2][31:24]};
    rate_field = int'(words[0][11:8]);
    check(crc_good, $sformatf("%s: the lane's OPEN has a bad CRC", where));
    check(destination == device_sas_address(device),
          $sformatf("%s: the lane's OPEN is for %016h, expected device %0d at %016h", where, destination, device,
                    device_sas_address(device)));
    check(rate_field == 12 - ((device_rate > order_rate[lane]) ? device_rate : order_rate[lane]),
          $sformatf("%s: the lane's OPEN has rate field %0h", where, rate_field));
  endtask

  // First whole FIS on the transmit bus after a time: descrambled dwords with the CRC last
  function automatic bit break_fis_after(int lane, realtime after, output bit [31:0] words[$]);
    bit [15:0] state;
    bit open;
    words.delete();
    open = 0;
    for (int i = 0; i < order_log_size(lane, 1); i++)
      if (order_log_time(lane, 1, i) > after) begin
        if (!open && order_is(order_log_word(lane, 1, i), PRIM_SATA_SOF)) begin
          open = 1;
          state = SCRAMBLER_SEED;
        end else if (open && order_log_word(lane, 1, i)[35:32] == 4'b0000) begin
          words.push_back(order_log_word(lane, 1, i)[31:0] ^ scramble_next(state));
        end else if (open && order_is(order_log_word(lane, 1, i), PRIM_SATA_EOF)) begin
          return 1;
        end else if (open) begin
          return 0;
        end
      end
    return 0;
  endfunction

  function automatic bit break_fis_good(bit [31:0] words[$], bench_frame frame);
    bit [31:0] body[$];
    bit [31:0] crc;
    if (words.size() != frame.words.size() + 1)
      return 0;
    body = words;
    crc = body.pop_back();
    if (frame_crc(0, body) != crc)
      return 0;
    foreach (body[i])
      if (body[i] != frame.words[i])
        return 0;
    return 1;
  endfunction

  // Wait for a primitive from the lane, failing at once on a BREAK in its place
  task automatic break_expect(int lane, bit [31:0] code, realtime after, int limit, string what, output realtime at);
    bit [31:0] found;
    order_wait_either(lane, 1, code, PRIM_BREAK, after, limit, at, found);
    if (at < 0.0) begin
      fail($sformatf("%s: no %s from the lane within %0d cycles", what, primitive_name(code), limit));
    end else if (found != code) begin
      fail($sformatf("%s: BREAK from the lane where %s was due", what, primitive_name(code)));
      at = -1.0;
    end
  endtask

  // Serve a connection that the lane opens after a time: accept, take the frame, answer it, and close with
  // DONE and CLOSE after the lane's DONE
  task automatic break_serve(int lane, bench_frame frame, int device_rate, realtime after, string where,
                             output bit served, output realtime close_at);
    bit [31:0] words[$];
    realtime soaf_at;
    realtime eoaf_at;
    realtime ready_at;
    realtime frame_start;
    realtime frame_end;
    realtime done_at;
    string what;
    served = 0;
    close_at = -1.0;
    what = $sformatf("%s, connection for device %0d", where, frame.device);
    break_expect(lane, PRIM_EOAF, after, 1500, what, eoaf_at);
    if (eoaf_at < 0.0)
      return;
    break_check_open(lane, after, frame.device, device_rate, where, soaf_at, eoaf_at);
    order_raw(lane, 1'b1, 4'b0001, PRIM_OPEN_ACCEPT);

    // Credit and an SSP frame, or R_RDY and a FIS
    if (frame.protocol == PROTO_STP) begin
      break_expect(lane, PRIM_X_RDY, eoaf_at, 2000, what, ready_at);
      if (ready_at < 0.0)
        return;
      order_raw(lane, 1'b1, 4'b0001, PRIM_R_RDY);
      break_expect(lane, PRIM_SATA_EOF, ready_at, 4000, what, frame_end);
      if (frame_end < 0.0)
        return;
      if (!break_fis_after(lane, ready_at, words)) begin
        fail($sformatf("%s: no whole FIS from the lane", what));
        return;
      end
      check(break_fis_good(words, frame), $sformatf("%s: the FIS on phy_tx differs from the host's", what));
      order_raw(lane, 1'b1, 4'b0001, PRIM_R_OK);
    end else begin
      order_raw(lane, 1'b1, 4'b0001, PRIM_RRDY);
      break_expect(lane, PRIM_SAS_EOF, eoaf_at, 4000, what, frame_end);
      if (frame_end < 0.0)
        return;
      if (!order_frame_after(lane, 1, eoaf_at, words, frame_start, frame_end)) begin
        fail($sformatf("%s: no whole frame from the lane", what));
        return;
      end
      check(order_frame_good(words, frame), $sformatf("%s: the frame on phy_tx differs from the host's", what));
      order_raw(lane, 1'b1, 4'b0001, PRIM_ACK);
    end

    // Close from the target's side
    order_raw(lane, 1'b1, 4'b0001, PRIM_DONE);
    break_expect(lane, PRIM_DONE, frame_end, 3000, what, done_at);
    if (done_at < 0.0)
      return;
    order_raw(lane, 1'b1, 4'b0001, PRIM_CLOSE);
    break_expect(lane, PRIM_CLOSE, done_at, 2000, what, close_at);
    served = close_at >= 0.0;
  endtask

  // Both buses of a lane after a time, printed with +break_trace=1
  bit break_trace = 0;

  function automatic void break_dump(int lane, realtime after);
    if (!break_trace)
      return;
    for (int i = 0; i < order_log_size(lane, 1); i++)
      if (order_log_time(lane, 1, i) > after)
        $display("%0.3f ns lane %0d phy_tx %s slot %0d", order_log_time(lane, 1, i), lane,
                 break_word_name(order_log_word(lane, 1, i)), break_slot_of(lane, order_log_time(lane, 1, i)));
    for (int i = 0; i < order_log_size(lane, 0); i++)
      if (order_log_time(lane, 0, i) > after)
        $display("%0.3f ns lane %0d phy_rx %s", order_log_time(lane, 0, i), lane, break_word_name(order_log_word(lane, 0, i)));
  endfunction

  // Case tally
  int break_cases = 0;
  int break_cases_failed = 0;

  function automatic void break_case_end(string where, int errors_before, string outcome);
    break_cases++;
    if (error_count == errors_before) begin
      note($sformatf("link_break: %s: pass, %s", where, outcome));
    end else begin
      break_cases_failed++;
      note($sformatf("link_break: %s: FAIL (%0d errors), %s", where, error_count - errors_before, outcome));
    end
  endfunction

  // The target breaks a connection a number of rx_clk cycles after its OPEN_ACCEPT, sending RRDY (SSP) or R_RDY
  // (STP) in the first two of those cycles. Every slot from the OPEN_ACCEPT's arrival to the lane's BREAK must keep
  // to the fill.
  task automatic break_accept_case(int lane, int device, int protocol, int slower, int delay);
    bench_frame frame;
    realtime started;
    realtime eoaf_at;
    realtime accept_at;
    realtime break_at;
    realtime answer_at;
    realtime reopen_at;
    realtime close_at;
    int errors;
    int fails[2];
    int reason;
    int failed_device;
    int judged;
    int device_rate;
    bit served;
    string where;
    string sent;
    string fate;
    errors = error_count;
    device_rate = order_rate[lane] + slower;
    where = $sformatf("BREAK after OPEN_ACCEPT, lane %0d rate %0d, %s at %0d codes slower, %0d rx_clk cycles", lane,
                      order_rate[lane], (protocol == PROTO_STP) ? "STP" : "SSP", slower, delay);
    order_failures(lane, fails[0], reason, failed_device);
    break_clear_slots(lane);
    break_recording[lane] = 1;
    frame = new(lane, protocol, device, 12, (protocol == PROTO_STP) ? 8'h27 : 8'h10);
    frame.expect_fail = 1;
    u_host_transmit.send(frame);
    started = $realtime;
    order_wait(lane, 1, PRIM_EOAF, started, 3000, eoaf_at);
    if (eoaf_at < 0.0) begin
      fail($sformatf("%s: the lane sent no OPEN", where));
      break_case_end(where, errors, "no OPEN");
      break_recording[lane] = 0;
      order_restart(lane);
      return;
    end

    // OPEN_ACCEPT, then BREAK in consecutive rx_clk cycles
    order_raw(lane, 1'b1, 4'b0001, PRIM_OPEN_ACCEPT);
    for (int i = 1; i <= delay; i++)
      order_raw(lane, 1'b1, 4'b0001, (i > 2) ? PRIM_ALIGN : (protocol == PROTO_STP) ? PRIM_R_RDY : PRIM_RRDY);
    order_raw(lane, 1'b1, 4'b0001, PRIM_BREAK);
    order_wait(lane, 0, PRIM_OPEN_ACCEPT, eoaf_at, 400, accept_at);
    order_wait(lane, 0, PRIM_BREAK, eoaf_at, 400, break_at);
    if (accept_at < 0.0 || break_at < 0.0) begin
      fail($sformatf("%s: the scripted OPEN_ACCEPT and BREAK did not reach phy_rx", where));
      break_case_end(where, errors, "no BREAK");
      break_recording[lane] = 0;
      order_restart(lane);
      return;
    end
    order_wait(lane, 1, PRIM_BREAK, break_at, BREAK_ANSWER_LIMIT, answer_at);
    check(answer_at >= 0.0, $sformatf("%s: no BREAK from the lane within %0d cycles of the target's", where,
                                      BREAK_ANSWER_LIMIT));
    if (answer_at < 0.0)
      answer_at = $realtime;
    break_judge_fill(lane, slower, accept_at, answer_at, where, judged, sent);

    // The frame fails with 0x14, or goes in a new connection if it had not begun. Once it has failed, a further
    // 300 cycles show that it is not sent again as well.
    reopen_at = -1.0;
    fails[1] = fails[0];
    for (int waited = 0; waited < BREAK_REOPEN_WAIT && reopen_at < 0.0 && fails[1] == fails[0]; waited += 25) begin
      order_wait(lane, 1, PRIM_EOAF, answer_at, 25, reopen_at);
      order_failures(lane, fails[1], reason, failed_device);
    end
    if (reopen_at < 0.0)
      order_wait(lane, 1, PRIM_EOAF, answer_at, 300, reopen_at);
    if (reopen_at >= 0.0) begin
      break_serve(lane, frame, device_rate, answer_at, where, served, close_at);
      cycles(100);
      order_failures(lane, fails[1], reason, failed_device);
      check(fails[1] == fails[0], $sformatf("%s: the frame went in a new connection, yet LANE_FAIL rose by %0d (reason %02h)",
                                           where, fails[1] - fails[0], reason));
      fate = served ? "frame sent in a new connection" : "new connection incomplete";
    end else begin
      order_failures(lane, fails[1], reason, failed_device);
      check(fails[1] == fails[0] + 1 && reason == ORDER_FAIL_BREAK && failed_device == device,
            $sformatf("%s: LANE_FAIL rose by %0d with reason %02h device %0d, expected one failure with reason 14 for device %0d",
                      where, fails[1] - fails[0], reason, failed_device, device));
      fate = $sformatf("LANE_FAIL +%0d reason %02h", fails[1] - fails[0], reason);
    end
    break_recording[lane] = 0;
    break_dump(lane, eoaf_at);
    break_case_end(where, errors, $sformatf("lane's BREAK %0.1f ns after the target's, in slot %0d of its block (groups of %0d), %0d slots judged, sent%s, %s",
                                            answer_at - break_at, break_slot_of(lane, answer_at), 1 << slower, judged,
                                            sent, fate));
    order_restart(lane);
  endtask

  // Two SSP frames, the first with the close bit. The target answers the lane's CLOSE with its own, as if the two
  // crossed, then sends BREAK a number of rx_clk cycles later while the OPEN for the second frame is queued or
  // on its way. The BREAK must go unanswered and the second connection must run as usual. A negative delay sends
  // no BREAK and measures when the second OPEN's SOAF and EOAF leave after the target's CLOSE reached phy_rx.
  task automatic break_crossed_close_case(int lane, int first_device, int second_device, int device_rate, int delay,
                                          output realtime soaf_after, output realtime eoaf_after);
    bench_frame first;
    bench_frame second;
    bit [31:0] words[$];
    realtime started;
    realtime soaf_at;
    realtime eoaf_at;
    realtime accept_at;
    realtime frame_start;
    realtime frame_end;
    realtime done_at;
    realtime close_at;
    realtime target_close_at;
    realtime break_at;
    realtime next_soaf;
    realtime next_eoaf;
    realtime next_close;
    realtime upto;
    int errors;
    int fails[2];
    int reason;
    int failed_device;
    int judged;
    int breaks;
    bit served;
    bit crc_good;
    string where;
    string sent;
    string place;
    errors = error_count;
    soaf_after = -1.0;
    eoaf_after = -1.0;
    if (delay < 0)
      where = $sformatf("CLOSE crossing the lane's CLOSE, lane %0d rate %0d, no BREAK", lane, order_rate[lane]);
    else
      where = $sformatf("BREAK crossing the lane's CLOSE, lane %0d rate %0d, %0d rx_clk cycles after the target's CLOSE",
                        lane, order_rate[lane], delay);
    order_failures(lane, fails[0], reason, failed_device);
    break_clear_slots(lane);
    break_recording[lane] = 1;
    first = new(lane, PROTO_SSP, first_device, 16, 8'h10);
    first.close = 1;
    first.expect_fail = 1;
    second = new(lane, PROTO_SSP, second_device, 12, 8'h10);
    second.expect_fail = 1;
    u_host_transmit.send(first);
    u_host_transmit.send(second);
    started = $realtime;

    // First connection, which the lane ends for the close bit
    order_wait(lane, 1, PRIM_EOAF, started, 3000, eoaf_at);
    if (eoaf_at < 0.0) begin
      fail($sformatf("%s: the lane sent no OPEN for the first frame", where));
      break_case_end(where, errors, "no first OPEN");
      break_recording[lane] = 0;
      order_restart(lane);
      return;
    end
    break_check_open(lane, started, first_device, device_rate, where, soaf_at, eoaf_at);
    order_raw(lane, 1'b1, 4'b0001, PRIM_OPEN_ACCEPT);
    order_raw(lane, 1'b1, 4'b0001, PRIM_RRDY);
    order_wait(lane, 0, PRIM_OPEN_ACCEPT, eoaf_at, 400, accept_at);
    break_expect(lane, PRIM_SAS_EOF, eoaf_at, 4000, where, frame_end);
    if (frame_end >= 0.0 && !order_frame_after(lane, 1, eoaf_at, words, frame_start, frame_end)) begin
      fail($sformatf("%s: no whole first frame from the lane", where));
      frame_end = -1.0;
    end
    if (frame_end < 0.0) begin
      break_case_end(where, errors, "no first frame");
      break_recording[lane] = 0;
      order_restart(lane);
      return;
    end
    check(order_frame_good(words, first), $sformatf("%s: the first frame on phy_tx differs from the host's", where));
    order_raw(lane, 1'b1, 4'b0001, PRIM_ACK);
    close_at = -1.0;
    break_expect(lane, PRIM_DONE, frame_end, 3000, where, done_at);
    if (done_at >= 0.0) begin
      order_raw(lane, 1'b1, 4'b0001, PRIM_DONE);
      break_expect(lane, PRIM_CLOSE, done_at, 2000, where, close_at);
    end
    if (done_at < 0.0 || close_at < 0.0) begin
      break_case_end(where, errors, "first connection not closed");
      break_recording[lane] = 0;
      order_restart(lane);
      return;
    end
    break_judge_fill(lane, device_rate - order_rate[lane], accept_at, close_at, where, judged, sent);

    // The target's CLOSE behind the lane's, then its BREAK
    order_raw(lane, 1'b1, 4'b0001, PRIM_CLOSE);
    if (delay >= 0) begin
      for (int i = 1; i <= delay; i++)
        order_raw(lane, i % order_spacing[lane] == 0, 4'b0001, PRIM_ALIGN);
      order_raw(lane, 1'b1, 4'b0001, PRIM_BREAK);
    end
    order_wait(lane, 0, PRIM_CLOSE, close_at, 400, target_close_at);
    break_at = 0.0;
    if (delay >= 0)
      order_wait(lane, 0, PRIM_BREAK, close_at, 400 + 2 * delay, break_at);
    if (target_close_at < 0.0 || break_at < 0.0) begin
      fail($sformatf("%s: the scripted CLOSE and BREAK did not reach phy_rx", where));
      break_case_end(where, errors, "no BREAK");
      break_recording[lane] = 0;
      order_restart(lane);
      return;
    end

    // The second frame's connection, which the BREAK must not touch. A BREAK that arrived after the second OPEN's
    // EOAF left would be its answer, so the case checks that its BREAK came earlier.
    break_serve(lane, second, device_rate, target_close_at, where, served, next_close);
    if (break_open_after(lane, target_close_at, words, crc_good, next_soaf, next_eoaf)) begin
      soaf_after = next_soaf - target_close_at;
      eoaf_after = next_eoaf - target_close_at;
      if (delay < 0) begin
        place = $sformatf("second OPEN's SOAF %0.1f ns and EOAF %0.1f ns after the target's CLOSE", soaf_after, eoaf_after);
      end else begin
        check(break_at < next_eoaf, $sformatf("%s: the BREAK reached phy_rx %0.1f ns after the second OPEN's EOAF left, not ahead of it",
                                              where, break_at - next_eoaf));
        if (break_at < next_soaf)
          place = $sformatf("%0.1f ns before the second OPEN's SOAF left", next_soaf - break_at);
        else
          place = $sformatf("%0.1f ns after the second OPEN's SOAF left, %0.1f ns before its EOAF", break_at - next_soaf,
                            next_eoaf - break_at);
      end
    end else begin
      place = "no second OPEN on phy_tx";
    end
    if (!served)
      place = {place, ", second connection incomplete"};
    cycles(200);
    upto = $realtime;
    breaks = order_count(lane, 1, PRIM_BREAK, started, upto);
    check(breaks == 0, $sformatf("%s: the lane sent %0d BREAK", where, breaks));
    order_failures(lane, fails[1], reason, failed_device);
    check(fails[1] == fails[0], $sformatf("%s: LANE_FAIL rose by %0d (reason %02h device %0d), no failure expected", where,
                                         fails[1] - fails[0], reason, failed_device));
    order_check_idle(lane, where);
    break_recording[lane] = 0;
    break_dump(lane, close_at);
    if (delay < 0)
      break_case_end(where, errors, $sformatf("%s, %0d BREAK from the lane, LANE_FAIL +%0d, %0d slots of the first connection judged",
                                              place, breaks, fails[1] - fails[0], judged));
    else
      break_case_end(where, errors, $sformatf("BREAK %0.1f ns after the target's CLOSE, %s, %0d BREAK from the lane, LANE_FAIL +%0d, %0d slots of the first connection judged",
                                              break_at - target_close_at, place, breaks, fails[1] - fails[0], judged));
    order_restart(lane);
  endtask

  // Groups of cases to run (bit 0 BREAK after OPEN_ACCEPT, bit 1 BREAK crossing CLOSE)
  bit [1:0] break_groups = 2'h3;

  // The crossing sweep ends this many rx_clk cycles ahead of the second OPEN's EOAF. It takes every cycle over
  // the last stretch before the EOAF and about this many steps before that.
  localparam int BREAK_DENSE_CYCLES = 12;
  int break_margin = 1;
  int break_steps = 8;

  task automatic run_link_break();
    realtime soaf_after;
    realtime eoaf_after;
    int last;
    int dense;
    int step;
    if ($value$plusargs("break_groups=%h", break_groups))
      ;
    if ($value$plusargs("break_margin=%d", break_margin))
      ;
    if ($value$plusargs("break_steps=%d", break_steps))
      ;
    if ($value$plusargs("break_trace=%d", break_trace))
      ;
    reg_write(ORDER_REG_TIMEOUT, 32'd2000);

    // BREAK after OPEN_ACCEPT, one to three codes slower, on lane 0 at full rate and lane 1 at half rate
    if (break_groups[0]) begin
      note("link_break: BREAK 0 to 20 rx_clk cycles after OPEN_ACCEPT, transmit slots judged against the fill");
      order_lane_up(0, 0, 0, 1);
      for (int slower = 1; slower <= 3; slower++) begin
        order_device(0, 64 + slower, PROTO_SSP, slower);
        order_device(0, 68 + slower, PROTO_STP, slower);
      end
      for (int slower = 1; slower <= 3; slower++)
        for (int protocol = 0; protocol < 2; protocol++)
          for (int delay = 0; delay <= 20; delay++)
            break_accept_case(0, (protocol == 0) ? 64 + slower : 68 + slower, (protocol == 0) ? PROTO_SSP : PROTO_STP,
                              slower, delay);
      order_lane_down(0);
      order_lane_up(1, 0, 1, 1);
      order_device(1, 72, PROTO_SSP, 3);
      order_device(1, 73, PROTO_STP, 3);
      for (int protocol = 0; protocol < 2; protocol++)
        for (int delay = 0; delay <= 20; delay++)
          break_accept_case(1, (protocol == 0) ? 72 : 73, (protocol == 0) ? PROTO_SSP : PROTO_STP, 2, delay);
      order_lane_down(1);
    end

    // BREAK crossing the lane's CLOSE with the next frame queued, lane L at rate L, devices at rate 3
    if (break_groups[1]) begin
      note("link_break: target's CLOSE and BREAK crossing the lane's CLOSE, next frame queued, lanes at rates 0 to 3");
      order_device(0, 6, PROTO_SSP, 3);
      order_device(0, 7, PROTO_SSP, 3);
      for (int l = 0; l < 4; l++)
        if (lanes_run[l]) begin
          order_lane_up(l, 0, l, 1);

          // Time the second OPEN without a BREAK, then sweep the BREAK from the CLOSE to near the EOAF
          break_crossed_close_case(l, 6, 7, 3, -1, soaf_after, eoaf_after);
          last = (eoaf_after > 0.0) ? int'(eoaf_after / ORDER_RX_PERIOD) - 1 - break_margin : 0;
          if (last < 0)
            last = 0;
          dense = (last > BREAK_DENSE_CYCLES) ? last - BREAK_DENSE_CYCLES + 1 : 0;
          step = (dense + break_steps - 1) / break_steps;
          if (step < 1)
            step = 1;
          note($sformatf("link_break: lane %0d: BREAK delays 0 to %0d rx_clk cycles in steps of %0d, then every cycle to %0d, the second OPEN's SOAF %0.1f ns and EOAF %0.1f ns after the target's CLOSE",
                         l, dense - 1, step, last, soaf_after, eoaf_after));
          for (int delay = 0; delay < dense; delay += step)
            break_crossed_close_case(l, 6, 7, 3, delay, soaf_after, eoaf_after);
          for (int delay = dense; delay <= last; delay++)
            break_crossed_close_case(l, 6, 7, 3, delay, soaf_after, eoaf_after);
          order_lane_down(l);
        end
    end
    reg_write(ORDER_REG_TIMEOUT, 32'h1000);

    note($sformatf("link_break: %0d cases, %0d failed", break_cases, break_cases_failed));
  endtask
