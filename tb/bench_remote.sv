// Remote end of one lane

`timescale 1ns / 1ps

module bench_remote
  import bench_pkg::*;
(
  input  logic        rx_clock,
  input  logic        tx_clock,
  output logic [31:0] phy_rx_data,
  output logic [3:0]  phy_rx_k,
  output logic        phy_rx_valid,
  output logic        phy_rx_ready,
  input  logic [31:0] phy_tx_data,
  input  logic [3:0]  phy_tx_k,
  input  logic        phy_tx_valid
);

  // Personalities
  localparam int SAS_EXPANDER = 0;
  localparam int SATA_DRIVE   = 1;

  // Link states on the SAS side
  localparam int LINK_IDLE      = 0;
  localparam int LINK_OPEN_SENT = 1;
  localparam int LINK_ANSWERING = 2;
  localparam int LINK_CONNECTED = 3;
  localparam int LINK_CLOSING   = 4;
  localparam int LINK_BREAKING  = 5;

  // SATA transport states, drive side
  localparam int SATA_IDLE      = 0;
  localparam int SATA_SEND_XRDY = 1;
  localparam int SATA_SEND_DATA = 2;
  localparam int SATA_SEND_WTRM = 3;
  localparam int SATA_RECV_RRDY = 4;
  localparam int SATA_RECV_DATA = 5;
  localparam int SATA_RECV_END  = 6;
  localparam int SATA_SEND_SYNC = 7;

  // Configuration
  int lane = 0;
  int personality = SAS_EXPANDER;
  int rate = 0;
  bit link_ready = 0;
  bit paused = 0;
  bit [63:0] initiator_address = 64'h0;
  bit [63:0] device_address[256];
  int device_protocol[256];
  int device_rate[256];
  bit device_present[256];
  bit [63:0] device_alias[256];
  int reject_reason[256];
  bit no_answer[256];
  int aip_count = 2;
  int rrdy_initial = 4;
  bit use_cont = 1;
  int holda_delay = 4;
  bit remote_opens = 1;
  int answer_limit = 20000;
  int receive_valid_percent = 100;

  // Test controls
  int nak_count = 0;
  bit corrupt_next_crc = 0;
  bit stop_credit = 0;
  bit send_credit_blocked = 0;
  int hold_receive_at = -1;
  int hold_receive_slots = 0;
  int hold_receive_gap = 0;
  int hold_send_at = -1;
  int hold_send_slots = 0;
  bit answer_r_err = 0;
  bit break_now = 0;
  int break_after_dwords = -1;
  bit interleave_primitives = 0;
  int frames_ignored = 0;
  bit collide_xrdy = 0;
  bit invalid_in_next_frame = 0;
  int oversize_next_frame = 0;
  bit open_bad_crc = 0;
  bit [63:0] open_destination_override = 64'h0;
  int open_protocol_override = -1;
  int open_rate_override = -1;
  bit collide_open = 0;
  bit break_on_open[256];
  bit withhold_ack = 0;
  bit withhold_done = 0;
  bit withhold_close = 0;
  bit withhold_status = 0;
  int false_offer = 0;
  bit empty_next_fis = 0;
  int split_at = -1;
  int break_at = -1;
  bit awaiting_primitive = 1;
  bit expect_no_answer = 0;
  bit unknown_destination_is_error = 0;
  bit ignore_xrdy = 0;
  int extra_credit = 0;
  realtime last_smp_open_at = 0.0;

  // Receive watermark check: the design must send HOLD within hold_deadline of the threshold dword
  int hold_threshold = -1;
  realtime hold_deadline = 0.0;
  longint fis_dwords_sent = 0;
  realtime threshold_time = 0.0;
  bit threshold_passed = 0;
  bit design_hold_seen = 0;
  realtime hold_latency_worst = 0.0;

  // Frames to the initiator, SMP responses, and FISes sent only in answer to a FIS from the lane
  bench_frame outgoing[$];
  bench_frame smp_responses[$];
  bench_frame answers[$];

  // Statistics
  int frames_received = 0;
  int frames_sent = 0;
  int opens_accepted = 0;
  int opens_rejected = 0;
  int design_holds = 0;
  bit hold_run_open = 0;
  int holds_sent = 0;
  int holdas_during_own_fis = 0;
  int max_dwords_after_hold = 0;
  int connections = 0;
  int breaks_received = 0;
  int last_open_tag = -1;
  int last_reject_reason = 0;

  // Design stream decode
  bit rx_in_frame = 0;
  int rx_frame_kind = 0;
  bit [15:0] rx_scrambler = 16'hFFFF;
  bit [31:0] rx_words[$];
  bit rx_cont_active = 0;
  bit [31:0] seen = PRIM_SYNC;
  bit [31:0] rx_events[$];
  bit [31:0] rx_frame_words[$][$];
  int rx_frame_kinds[$];
  bit rx_frame_crc_ok[$];
  bit holda_counting = 0;
  int holda_count = 0;

  // Connection state
  int link_state = LINK_IDLE;
  int connection_protocol = PROTO_SSP;
  int connection_device = -1;
  bit connection_from_remote = 0;
  int connection_ratio = 1;
  int group_slot = 0;
  int wait_count = 0;
  int answer_countdown = 0;
  int answer_reason = 0;
  int open_device = -1;
  bit done_sent = 0;
  bit done_received = 0;
  bit close_sent = 0;
  bit close_received = 0;
  int credit_from_initiator = 0;
  int credit_given = 0;
  int awaiting_ack = 0;
  bench_frame sent_unanswered[$];
  bit [31:0] primitive_queue[$];
  bit smp_request_seen = 0;
  int retry_wait = 0;
  int connection_idle = 0;

  // Outgoing frame in progress
  bit [31:0] frame_words[$];
  int frame_index = -1;
  int frame_kind_out = 0;
  bit frame_active = 0;
  bit [15:0] tx_scrambler = 16'hFFFF;
  bench_frame frame_current;
  int invalid_at = -1;

  // SATA transport
  int sata_state = SATA_IDLE;
  bit sata_frame_done = 0;
  bit sata_frame_crc_ok = 1;
  int holda_wait = 0;
  int hold_timer = 0;
  bit hold_done = 0;
  int hold_gap_left = 0;

  // Output shaping
  longint slot_count = 0;
  bit [31:0] last_sent = 32'h0;
  bit [3:0] last_sent_k = 4'h0;
  int repeat_count = 0;
  bit junk_active = 0;
  bit plain_next = 0;
  bit [15:0] junk_scrambler = 16'h1234;
  int junk_sent = 0;
  localparam bit [31:0] JUNK_LOOKALIKES[12] = '{PRIM_R_OK, PRIM_X_RDY, PRIM_SATA_SOF, PRIM_HOLD, PRIM_SYNC, PRIM_CONT,
                                                PRIM_R_ERR, PRIM_SATA_EOF, PRIM_ALIGN, PRIM_WTRM, PRIM_HOLDA, PRIM_BREAK};

  // Return to an idle link, as after link up
  task automatic reset_link_state();
    link_state = LINK_IDLE;
    connection_device = -1;
    connection_ratio = 1;
    done_sent = 0;
    done_received = 0;
    close_sent = 0;
    close_received = 0;
    credit_from_initiator = 0;
    credit_given = 0;
    awaiting_ack = 0;
    sent_unanswered.delete();
    primitive_queue.delete();
    frame_index = -1;
    frame_active = 0;
    frame_words.delete();
    sata_state = SATA_IDLE;
    sata_frame_done = 0;
    rx_in_frame = 0;
    rx_cont_active = 0;
    awaiting_primitive = 1;
    rx_events.delete();
    rx_frame_words.delete();
    rx_frame_kinds.delete();
    rx_frame_crc_ok.delete();
    seen = (personality == SATA_DRIVE) ? PRIM_SYNC : PRIM_ALIGN;
    open_device = -1;
    smp_request_seen = 0;
    holda_counting = 0;
    slot_count = 0;
    repeat_count = 0;
    junk_active = 0;
    retry_wait = 0;
  endtask

  // Find a device by address
  function automatic int find_device(bit [63:0] address);
    for (int d = 0; d < 256; d++)
      if (device_present[d] && (device_address[d] == address || (device_alias[d] != 0 && device_alias[d] == address)))
        return d;
    return -1;
  endfunction

  // OPEN rate code of a device on this lane
  function automatic int rate_code(int device);
    int slower;
    slower = (device_rate[device] > rate) ? device_rate[device] : rate;
    return 12 - slower;
  endfunction

  // Address frame words
  function automatic void build_open(ref bit [31:0] words[$], input int protocol, input int code,
                                     input bit [63:0] destination, input bit [63:0] source);
    bit [7:0] bytes[24];
    int protocol_code;
    protocol_code = (protocol == PROTO_SMP) ? 1 : (protocol == PROTO_STP) ? 3 : 2;
    foreach (bytes[i])
      bytes[i] = 8'h00;
    bytes[0] = {1'b0, 3'(protocol_code), 4'h1};
    bytes[1] = {4'h0, 4'(code)};
    for (int i = 0; i < 8; i++) begin
      bytes[4 + i] = destination[63 - 8 * i -: 8];
      bytes[12 + i] = source[63 - 8 * i -: 8];
    end
    words.delete();
    for (int i = 0; i < 6; i++)
      words.push_back({bytes[4 * i + 3], bytes[4 * i + 2], bytes[4 * i + 1], bytes[4 * i]});
  endfunction

  function automatic bit [7:0] frame_byte(const ref bit [31:0] words[$], input int index);
    return words[index / 4][8 * (index % 4) +: 8];
  endfunction

  function automatic bit [63:0] frame_address(const ref bit [31:0] words[$], input int start);
    bit [63:0] address;
    for (int i = 0; i < 8; i++)
      address[63 - 8 * i -: 8] = frame_byte(words, start + i);
    return address;
  endfunction

  // Start a frame: 0 SAS frame, 1 address frame, 2 FIS
  task automatic start_frame(bit [31:0] words[$], int kind);
    bit [31:0] crc;
    frame_words = words;
    for (int i = 0; i < oversize_next_frame; i++)
      frame_words.push_back(pattern_word(7, i));
    oversize_next_frame = 0;
    crc = frame_crc(kind != 2, frame_words);
    if (corrupt_next_crc && kind != 1) begin
      crc = ~crc;
      corrupt_next_crc = 0;
    end
    if (open_bad_crc && kind == 1) begin
      crc = ~crc;
      open_bad_crc = 0;
    end
    if (frame_current != null && frame_current.fault == FAULT_CRC_ONLY && kind == 0) begin
      frame_words.delete();
      crc = frame_crc(1, frame_words);
    end
    frame_words.push_back(crc);
    split_at = -1;
    if (frame_current != null && frame_current.fault == FAULT_SPLIT && kind == 0)
      split_at = words.size() / 2;
    break_at = -1;
    if (frame_current != null && frame_current.fault == FAULT_BREAK && kind == 0)
      break_at = words.size() / 2;
    if (empty_next_fis && kind == 2) begin
      frame_words.delete();
      empty_next_fis = 0;
    end
    invalid_at = -1;
    if (invalid_in_next_frame && kind != 1) begin
      invalid_at = words.size() / 2;
      invalid_in_next_frame = 0;
    end
    frame_index = -1;
    frame_kind_out = kind;
    frame_active = 1;
  endtask

  // Next dword of the frame in progress
  function automatic void frame_next(output bit [31:0] data, output bit [3:0] k, output bit finished);
    finished = 0;
    k = 4'b0001;
    if (frame_index < 0) begin
      data = (frame_kind_out == 1) ? PRIM_SOAF : (frame_kind_out == 2) ? PRIM_SATA_SOF : PRIM_SAS_SOF;
      tx_scrambler = SCRAMBLER_SEED;
      frame_index = 0;
    end else if (frame_index == invalid_at) begin
      data = 32'h12345678;
      k = 4'b0011;
      invalid_at = -1;
    end else if (frame_index == break_at) begin
      // Cut the frame with BREAK: the lane must deliver it aborted and answer BREAK
      data = PRIM_BREAK;
      break_at = -1;
      frame_index = -1;
      frame_active = 0;
      frame_words.delete();
      link_state = LINK_BREAKING;
      primitive_queue.delete();
    end else if (frame_index == split_at) begin
      data = PRIM_SAS_SOF;
      tx_scrambler = SCRAMBLER_SEED;
      split_at = -1;
    end else if (frame_index < frame_words.size()) begin
      data = frame_words[frame_index] ^ scramble_next(tx_scrambler);
      k = 4'b0000;
      if (frame_kind_out == 2 && frame_index < frame_words.size() - 1) begin
        fis_dwords_sent++;
        if (hold_threshold >= 0 && fis_dwords_sent == hold_threshold) begin
          threshold_time = $realtime;
          threshold_passed = 1;
        end
      end
      frame_index++;
    end else begin
      data = (frame_kind_out == 1) ? PRIM_EOAF : (frame_kind_out == 2) ? PRIM_SATA_EOF : PRIM_SAS_EOF;
      frame_index = -1;
      frame_active = 0;
      frame_words.delete();
      finished = 1;
    end
  endfunction

  // SATA framing runs on a native link and inside an STP connection until it ends
  function automatic bit sata_framing();
    return personality == SATA_DRIVE || (connection_protocol == PROTO_STP && link_state != LINK_IDLE
                                         && link_state != LINK_OPEN_SENT && link_state != LINK_ANSWERING);
  endfunction

  // Decode one dword of the design's transmit stream
  task automatic consume(bit [31:0] data, bit [3:0] k);
    bit [31:0] plain;
    bit [31:0] crc_word;
    bit [31:0] body[$];
    bit crc_ok;

    if (k == 4'b0001 && is_deletable(data, k))
      return;
    if (k != 4'b0000 && (k != 4'b0001 || !is_known_primitive(data))) begin
      fail($sformatf("lane %0d: design sent an invalid character %08h k %b", lane, data, k));
      return;
    end

    // Primitives
    if (k == 4'b0001) begin
      awaiting_primitive = 0;
      if (data == PRIM_CONT) begin
        if (!sata_framing())
          fail($sformatf("lane %0d: design sent CONT outside SATA framing", lane));
        rx_cont_active = 1;
        return;
      end
      rx_cont_active = 0;
      case (data)
        PRIM_SAS_SOF, PRIM_SOAF, PRIM_SATA_SOF: begin
          if (rx_in_frame)
            fail($sformatf("lane %0d: design started a frame inside a frame", lane));
          rx_in_frame = 1;
          seen = data;
          rx_frame_kind = (data == PRIM_SOAF) ? 1 : (data == PRIM_SATA_SOF) ? 2 : 0;
          rx_scrambler = SCRAMBLER_SEED;
          rx_words.delete();
        end
        PRIM_SAS_EOF, PRIM_EOAF, PRIM_SATA_EOF: begin
          if (!rx_in_frame) begin
            fail($sformatf("lane %0d: design sent %s outside a frame", lane, primitive_name(data)));
          end else begin
            if ((data == PRIM_EOAF) != (rx_frame_kind == 1) || (data == PRIM_SATA_EOF) != (rx_frame_kind == 2))
              fail($sformatf("lane %0d: frame of kind %0d ended by %s", lane, rx_frame_kind, primitive_name(data)));
            rx_in_frame = 0;
            seen = data;
            holda_counting = 0;
            crc_ok = 0;
            body = rx_words;
            if (body.size() >= 1) begin
              crc_word = body.pop_back();
              crc_ok = (frame_crc(rx_frame_kind != 2, body) == crc_word);
            end
            rx_frame_words.push_back(body);
            rx_frame_kinds.push_back(rx_frame_kind);
            rx_frame_crc_ok.push_back(crc_ok);
          end
        end
        default: begin
          if (rx_in_frame && rx_frame_kind != 2)
            fail($sformatf("lane %0d: design sent %s inside a SAS frame", lane, primitive_name(data)));
          if (rx_in_frame && rx_frame_kind == 2 && data != PRIM_HOLD && data != PRIM_HOLDA)
            fail($sformatf("lane %0d: design sent %s inside a FIS", lane, primitive_name(data)));
          if (is_sata_primitive(data, k) && !sata_framing())
            fail($sformatf("lane %0d: design sent %s outside SATA framing", lane, primitive_name(data)));
          if (data == PRIM_HOLDA && frame_active && frame_kind_out == 2)
            holdas_during_own_fis++;
          if (data == PRIM_HOLDA && holda_counting) begin
            if (holda_count > max_dwords_after_hold)
              max_dwords_after_hold = holda_count;
            holda_counting = 0;
          end
          if (data == PRIM_HOLD && !hold_run_open)
            take_design_hold();
          hold_run_open = (data == PRIM_HOLD);
          seen = data;
          rx_events.push_back(data);
        end
      endcase
      return;
    end

    // Data dwords; a frame dword ends a HOLD run, and outside a frame only junk after CONT may appear
    if (rx_cont_active)
      return;
    hold_run_open = 0;
    if (!rx_in_frame) begin
      if (!awaiting_primitive)
        fail($sformatf("lane %0d: design sent data %08h outside a frame and outside a CONT run", lane, data));
      return;
    end
    plain = data ^ scramble_next(rx_scrambler);
    rx_words.push_back(plain);
    if (holda_counting) begin
      holda_count++;
      if (holda_count == 21)
        fail($sformatf("lane %0d: design sent more than 20 FIS dwords after the remote HOLD", lane));
    end
  endtask

  // A HOLD from the design while the remote end sends a FIS
  task automatic take_design_hold();
    realtime latency;
    design_holds++;
    if (threshold_passed && !design_hold_seen) begin
      latency = $realtime - threshold_time;
      if (latency > hold_latency_worst)
        hold_latency_worst = latency;
      note($sformatf("lane %0d: design HOLD %0.3f ns after the watermark threshold dword", lane, latency));
    end
    design_hold_seen = 1;
  endtask

  // Sample the design's transmit bus
  int tx_valid_gap = 0;
  bit tx_valid_seen = 0;
  bit trace = 0;

  // Junk after the design's CONT follows its own register, seeded at every restart of its transmit path
  bit [15:0] design_junk = SCRAMBLER_SEED;
  bit design_junk_run = 0;
  int junk_checked = 0;

  task automatic check_junk(bit restarted);
    bit [31:0] expected;
    if (restarted) begin
      design_junk = SCRAMBLER_SEED;
      void'(scramble_next(design_junk));
      design_junk_run = 0;
    end
    if (phy_tx_k == 4'b0001 && phy_tx_data == PRIM_CONT) begin
      design_junk_run = 1;
    end else if (phy_tx_k == 4'b0001 && !is_deletable(phy_tx_data, phy_tx_k)) begin
      design_junk_run = 0;
    end else if (phy_tx_k == 4'b0000 && design_junk_run) begin
      expected = scramble_next(design_junk);
      junk_checked++;
      if (phy_tx_data != expected)
        fail($sformatf("lane %0d: junk dword %08h after CONT, expected %08h", lane, phy_tx_data, expected));
    end
  endtask

  always @(posedge tx_clock) begin
    if (trace && phy_tx_valid === 1'b1)
      $display("%0.3f ns lane %0d design  %08h %b %s", $realtime, lane, phy_tx_data, phy_tx_k,
               phy_tx_k == 4'b0001 ? primitive_name(phy_tx_data) : "");
    if (phy_tx_valid === 1'b1) begin
      if (tx_valid_seen && link_ready && !paused && tx_valid_gap != (1 << rate))
        fail($sformatf("lane %0d: design transmit slots %0d cycles apart at rate %0d", lane, tx_valid_gap, rate));
      if (^phy_tx_data !== 1'bx && ^phy_tx_k !== 1'bx)
        check_junk(!tx_valid_seen);
      tx_valid_seen = 1;
      tx_valid_gap = 1;
      if (^phy_tx_data === 1'bx || ^phy_tx_k === 1'bx)
        fail($sformatf("lane %0d: unknown dword on the transmit bus", lane));
      else if (link_ready && !paused)
        consume(phy_tx_data, phy_tx_k);
    end else begin
      if (phy_tx_valid !== 1'b0 && link_ready)
        fail($sformatf("lane %0d: transmit valid unknown", lane));
      tx_valid_gap++;
      if (tx_valid_gap > 8)
        tx_valid_seen = 0;
    end
  end

  // Check that no SATA primitive goes out three times in a row, because the third is CONT
  bit [31:0] design_run_primitive = 0;
  int design_run_length = 0;

  always @(posedge tx_clock) begin
    if (!link_ready || paused) begin
      design_run_length = 0;
    end else if (phy_tx_valid === 1'b1 && !is_deletable(phy_tx_data, phy_tx_k)) begin
      if (is_sata_primitive(phy_tx_data, phy_tx_k) && phy_tx_data != PRIM_CONT && phy_tx_data != PRIM_SATA_SOF
          && phy_tx_data != PRIM_SATA_EOF) begin
        if (design_run_length > 0 && phy_tx_data == design_run_primitive) begin
          design_run_length++;
        end else begin
          design_run_primitive = phy_tx_data;
          design_run_length = 1;
        end
        if (design_run_length == 3)
          fail($sformatf("lane %0d: design sent %s three times in a row, not twice and CONT", lane,
                         primitive_name(phy_tx_data)));
      end else begin
        design_run_length = 0;
      end
    end
  end

  // Check the slot pattern of a slower connection, up to the design's own BREAK after a BREAK from here
  int since_dword = 0;
  bit rate_checking = 0;

  // In a connection at the lane's own rate, a frame carries no ALIGN beyond the pairs of the 256-slot blocks
  int frame_window_slots = 0;
  int frame_window_aligns = 0;

  always @(posedge tx_clock) begin
    if (phy_tx_valid === 1'b1 && link_ready && !paused) begin
      frame_window_slots++;
      if (rx_in_frame && connection_ratio == 1 && phy_tx_k == 4'b0001 && phy_tx_data == PRIM_ALIGN)
        frame_window_aligns++;
      if (frame_window_slots == 256) begin
        if (frame_window_aligns > 4)
          fail($sformatf("lane %0d: design sent %0d ALIGNs inside frames in 256 slots of a connection at the lane rate",
                         lane, frame_window_aligns));
        frame_window_slots = 0;
        frame_window_aligns = 0;
      end
    end
  end

  always @(posedge tx_clock) begin
    if ((link_state != LINK_CONNECTED && link_state != LINK_BREAKING) || connection_ratio == 1 || paused) begin
      rate_checking = 0;
    end else if (phy_tx_valid === 1'b1) begin
      since_dword++;
      if (!is_deletable(phy_tx_data, phy_tx_k)) begin
        if (rate_checking && since_dword < connection_ratio)
          fail($sformatf("lane %0d: design sent dwords %0d slots apart in a connection at 1/%0d of the lane rate",
                         lane, since_dword, connection_ratio));
        rate_checking = 1;
        since_dword = 0;
      end
    end
  end

  // Keep the slower connection's slot pattern after the remote CLOSE or BREAK, until the design's own CLOSE or BREAK
  int fill_ratio = 1;
  int fill_since = 0;
  bit fill_ended = 1;
  int fill_state = LINK_IDLE;
  int fill_checked = 0;

  always @(posedge tx_clock) begin
    if (link_state == LINK_CONNECTED && fill_state != LINK_CONNECTED)
      fill_ended = 0;
    if (link_state == LINK_CONNECTED)
      fill_ratio = connection_ratio;
    fill_state = link_state;
    if (!link_ready || paused)
      fill_ended = 1;
    if (phy_tx_valid === 1'b1) begin
      fill_since++;
      if (!is_deletable(phy_tx_data, phy_tx_k)) begin
        if (!fill_ended && fill_ratio > 1 && (link_state == LINK_CLOSING || link_state == LINK_BREAKING)) begin
          fill_checked++;
          if (fill_since < fill_ratio)
            fail($sformatf("lane %0d: design sent dwords %0d slots apart before its CLOSE or BREAK, in a connection at 1/%0d of the lane rate",
                           lane, fill_since, fill_ratio));
        end
        fill_since = 0;
        if (phy_tx_k == 4'b0001 && (phy_tx_data == PRIM_CLOSE || phy_tx_data == PRIM_BREAK))
          fill_ended = 1;
      end
    end
  end

  // Frames from the design
  task automatic take_frame(bit [31:0] body[$], int kind, bit crc_ok);
    int device;
    int protocol;
    int code;
    bit [63:0] destination;
    bit [63:0] source;

    // OPEN address frames
    if (kind == 1) begin
      if (personality == SATA_DRIVE)
        fail($sformatf("lane %0d: design sent an address frame on a native SATA link", lane));
      if (!crc_ok || body.size() != 6) begin
        fail($sformatf("lane %0d: address frame with %0d dwords, CRC %s", lane, body.size(), crc_ok ? "good" : "bad"));
        return;
      end
      protocol = int'(frame_byte(body, 0) >> 4) & 7;
      protocol = (protocol == 1) ? PROTO_SMP : (protocol == 3) ? PROTO_STP : PROTO_SSP;
      code = int'(frame_byte(body, 1));
      destination = frame_address(body, 4);
      source = frame_address(body, 12);
      device = find_device(destination);
      last_open_tag = int'(frame_byte(body, 2));
      check(frame_byte(body, 0)[7] == 1 && frame_byte(body, 0)[3:0] == 1,
            $sformatf("lane %0d: OPEN byte 0 is %02h", lane, frame_byte(body, 0)));
      check(source == initiator_address,
            $sformatf("lane %0d: OPEN source %016h, the lane is %016h", lane, source, initiator_address));
      check(frame_byte(body, 3) == 0 && body[5] == 0,
            $sformatf("lane %0d: OPEN reserved bytes not zero", lane));
      if (protocol == PROTO_SMP)
        last_smp_open_at = $realtime;
      if (device < 0 && unknown_destination_is_error)
        fail($sformatf("lane %0d: OPEN to %016h, no such device", lane, destination));
      if (device >= 0) begin
        check(last_open_tag == device, $sformatf("lane %0d: OPEN tag %0d for device %0d", lane, last_open_tag, device));
        check(code == rate_code(device), $sformatf("lane %0d: OPEN rate %h for device %0d, expected %h", lane, code,
                                                   device, rate_code(device)));
      end
      note($sformatf("lane %0d: OPEN %s to %016h (device %0d) rate %h", lane,
                     protocol == PROTO_SMP ? "SMP" : protocol == PROTO_STP ? "STP" : "SSP", destination, device, code));
      if (link_state == LINK_OPEN_SENT) begin
        if (source >= device_address[open_device]) begin
          note($sformatf("lane %0d: OPEN collision, the remote end gives way", lane));
        end else begin
          note($sformatf("lane %0d: OPEN collision, the remote end wins", lane));
          return;
        end
      end else if (link_state != LINK_IDLE) begin
        fail($sformatf("lane %0d: OPEN received in link state %0d", lane, link_state));
        return;
      end
      answer_reason = 0;
      if (device < 0)
        answer_reason = REJECT_NO_DESTINATION;
      else if (reject_reason[device] != 0)
        answer_reason = reject_reason[device];
      else if (device_protocol[device] != protocol)
        answer_reason = REJECT_PROTOCOL;
      connection_device = device;
      connection_protocol = protocol;
      connection_from_remote = 0;
      connection_ratio = (device >= 0) ? (1 << (12 - rate - code)) : 1;
      answer_countdown = aip_count;
      link_state = LINK_ANSWERING;
      return;
    end

    // Frames and FISes
    if (paused)
      return;

    // Ignore a frame that the design finishes after the remote BREAK, as a receiver does until the answering BREAK
    if (personality == SAS_EXPANDER && link_state == LINK_BREAKING && kind != 1) begin
      frames_ignored++;
      note($sformatf("lane %0d: frame of %0d dwords ignored after the remote BREAK", lane, body.size()));
      return;
    end
    if (personality == SAS_EXPANDER && link_state != LINK_CONNECTED && link_state != LINK_CLOSING) begin
      fail($sformatf("lane %0d: design sent a frame outside a connection", lane));
      return;
    end
    frames_received++;
    connection_idle = 0;
    if (personality == SAS_EXPANDER && done_received && connection_protocol != PROTO_SMP)
      fail($sformatf("lane %0d: design sent a frame after its DONE", lane));
    if (kind == 0 && connection_protocol == PROTO_SSP) begin
      if (credit_given <= 0)
        fail($sformatf("lane %0d: design sent an SSP frame without RRDY credit", lane));
      credit_given--;
      if (!withhold_ack)
        primitive_queue.push_back((nak_count > 0 || !crc_ok) ? PRIM_NAK : PRIM_ACK);
      if (nak_count > 0)
        nak_count--;
      if (!stop_credit) begin
        primitive_queue.push_back(PRIM_RRDY);
        credit_given++;
      end
    end
    if (kind == 2) begin
      sata_frame_done = 1;
      sata_frame_crc_ok = crc_ok;
      if (personality == SAS_EXPANDER && connection_protocol != PROTO_STP)
        fail($sformatf("lane %0d: design sent a FIS in a connection of protocol %0d", lane, connection_protocol));
    end
    if (kind == 0 && (personality == SATA_DRIVE || connection_protocol == PROTO_STP))
      fail($sformatf("lane %0d: design sent a SAS frame in SATA framing", lane));
    if (kind == 0 && connection_protocol == PROTO_SMP) begin
      if (smp_request_seen)
        fail($sformatf("lane %0d: design sent a second SMP request in one connection", lane));
      smp_request_seen = 1;
    end
    if (!crc_ok)
      fail($sformatf("lane %0d: design sent a frame with a bad CRC (%0d dwords)", lane, body.size()));
    protocol = (personality == SATA_DRIVE) ? PROTO_SATA : connection_protocol;
    match_frame(TO_REMOTE, lane, protocol, (personality == SATA_DRIVE) ? -1 : connection_device, body, 0);
    frames_checked_to_remote++;
    if (kind == 2 && answers.size() > 0)
      outgoing.push_back(answers.pop_front());
  endtask

  // Device index the host sees for a frame sent now
  function automatic int host_device();
    if (personality == SATA_DRIVE)
      return 255;
    if (connection_protocol == PROTO_SSP && connection_from_remote)
      return 255;
    return connection_device;
  endfunction

  // Send one frame to the initiator
  task automatic send_frame(bench_frame frame, int kind);
    frame_current = frame;
    frame.sent_at = $realtime;
    frame.device = host_device();
    if (kind == 2)
      frame.protocol = (personality == SATA_DRIVE) ? PROTO_SATA : PROTO_STP;
    if (corrupt_next_crc || invalid_in_next_frame || oversize_next_frame > 0 || (empty_next_fis && kind == 2)
        || (frame.fault != FAULT_NONE && kind == 0)) begin
      frame.bad_expected = 1;
      frame.answer_free = 1;
    end
    to_host[lane].push_back(frame);
    frames_sent++;
    connection_idle = 0;
    if (frame.fault == FAULT_SPLIT && kind == 0) begin
      bench_frame rest;
      rest = new(lane, frame.protocol, frame.device, 1, 8'h06);
      rest.bad_expected = 1;
      rest.answer_free = 1;
      to_host[lane].push_back(rest);
      sent_unanswered.push_back(rest);
      awaiting_ack++;
    end
    start_frame(frame.words, kind);
  endtask

  // Frames waiting for this connection
  function automatic bit outgoing_ready();
    if (outgoing.size() == 0)
      return 0;
    if (personality == SATA_DRIVE)
      return 1;
    return outgoing[0].device == connection_device;
  endfunction

  // Drive side of SATA framing
  task automatic sata_step(output bit [31:0] data, output bit [3:0] k);
    bit finished;
    k = 4'b0001;
    data = PRIM_SYNC;
    case (sata_state)
      SATA_IDLE: begin
        if (seen == PRIM_X_RDY && !ignore_xrdy && !(collide_xrdy && outgoing_ready())) begin
          sata_state = SATA_RECV_RRDY;
          sata_frame_done = 0;
          hold_done = 0;
          data = PRIM_R_RDY;
        end else if (false_offer != 0) begin
          data = PRIM_X_RDY;
          if (false_offer > 0)
            false_offer--;
          if (false_offer == 0 || (false_offer < 0 && seen == PRIM_R_RDY)) begin
            false_offer = 0;
            sata_state = SATA_SEND_SYNC;
            data = PRIM_SYNC;
          end
        end else if (outgoing_ready() && !done_sent && !break_now) begin
          sata_state = SATA_SEND_XRDY;
          data = PRIM_X_RDY;
        end
      end
      SATA_SEND_XRDY: begin
        if (seen == PRIM_R_RDY) begin
          collide_xrdy = 0;
          send_frame(outgoing.pop_front(), 2);
          holda_wait = 0;
          hold_timer = 0;
          hold_done = 0;
          threshold_passed = 0;
          design_hold_seen = 0;
          sata_state = SATA_SEND_DATA;
          frame_next(data, k, finished);
        end else begin
          data = PRIM_X_RDY;
        end
      end
      SATA_SEND_DATA: begin
        if (seen == PRIM_HOLD && frame_index > 0 && holda_wait >= holda_delay) begin
          data = PRIM_HOLDA;
        end else if (hold_send_at >= 0 && !hold_done && frame_index >= hold_send_at) begin
          data = PRIM_HOLD;
          hold_timer++;
          if (hold_timer >= hold_send_slots)
            hold_done = 1;
        end else if (junk_active) begin
          // End a CONT run with its primitive once more, since the receiver drops data after CONT
          data = last_sent;
          plain_next = 1;
        end else begin
          if (seen == PRIM_HOLD)
            holda_wait++;
          else
            holda_wait = 0;
          frame_next(data, k, finished);
          if (finished) begin
            sata_state = SATA_SEND_WTRM;
            if (threshold_passed && !design_hold_seen && hold_threshold >= 0)
              fail($sformatf("lane %0d: the FIS passed the watermark threshold and no HOLD came", lane));
          end
        end
      end
      SATA_SEND_WTRM: begin
        data = PRIM_WTRM;
        if (seen == PRIM_R_OK || seen == PRIM_R_ERR) begin
          if (seen == PRIM_R_ERR && frame_current.bad_expected == 0)
            fail($sformatf("lane %0d: design answered R_ERR to %s", lane, frame_current.describe()));
          if (seen == PRIM_R_OK && frame_current.bad_expected == 1)
            fail($sformatf("lane %0d: design answered R_OK to the bad %s", lane, frame_current.describe()));
          sata_state = SATA_SEND_SYNC;
          data = PRIM_SYNC;
        end
      end
      SATA_SEND_SYNC: begin
        data = PRIM_SYNC;
        if (seen != PRIM_R_OK && seen != PRIM_R_ERR)
          sata_state = SATA_IDLE;
      end
      SATA_RECV_RRDY: begin
        data = PRIM_R_RDY;
        if (rx_in_frame || sata_frame_done) begin
          sata_state = SATA_RECV_DATA;
          data = PRIM_R_IP;
        end
      end
      SATA_RECV_DATA: begin
        if (sata_frame_done && withhold_status) begin
          data = PRIM_R_IP;
          if (seen == PRIM_SYNC || seen == PRIM_X_RDY) begin
            sata_state = SATA_IDLE;
            sata_frame_done = 0;
            withhold_status = 0;
          end
        end else if (sata_frame_done) begin
          sata_state = SATA_RECV_END;
          data = (sata_frame_crc_ok && !answer_r_err) ? PRIM_R_OK : PRIM_R_ERR;
        end else if (hold_gap_left > 0) begin
          // Lift HOLD for the gap, then hold once more
          data = PRIM_R_IP;
          hold_gap_left--;
          if (hold_gap_left == 0)
            hold_done = 0;
        end else if (hold_receive_at >= 0 && !hold_done && rx_words.size() >= hold_receive_at) begin
          data = PRIM_HOLD;
          if (hold_timer == 0) begin
            holds_sent++;
            holda_counting = 1;
            holda_count = 0;
          end
          hold_timer++;
          if (hold_timer >= hold_receive_slots) begin
            hold_done = 1;
            hold_timer = 0;
            hold_gap_left = hold_receive_gap;
            hold_receive_gap = 0;
          end
        end else if (seen == PRIM_HOLD) begin
          data = PRIM_HOLDA;
        end else begin
          data = PRIM_R_IP;
        end
      end
      SATA_RECV_END: begin
        data = (sata_frame_crc_ok && !answer_r_err) ? PRIM_R_OK : PRIM_R_ERR;
        // The lane leaves WTRM once it has the answer, and may show SYNC for a single slot only
        if (seen != PRIM_WTRM && seen != PRIM_SATA_EOF) begin
          sata_state = SATA_IDLE;
          sata_frame_done = 0;
          data = PRIM_SYNC;
        end
      end
      default: data = PRIM_SYNC;
    endcase
  endtask

  // Inside a connection
  task automatic connected_step(output bit [31:0] data, output bit [3:0] k);
    bit finished;
    bit [31:0] open_words[$];
    k = 4'b0001;
    data = PRIM_ALIGN;

    // Frame in progress first, then single primitives
    if (frame_active && connection_protocol != PROTO_STP) begin

      // Put a queued ACK, NAK or RRDY between the frame's dwords
      if (interleave_primitives && frame_kind_out == 0 && connection_protocol == PROTO_SSP && frame_index > 0
          && frame_index < frame_words.size() && primitive_queue.size() > 0
          && (primitive_queue[0] == PRIM_ACK || primitive_queue[0] == PRIM_NAK || primitive_queue[0] == PRIM_RRDY)
          && frame_current != null && frame_current.fault == FAULT_NONE) begin
        data = primitive_queue.pop_front();
        return;
      end
      frame_next(data, k, finished);
      return;
    end
    if (extra_credit > 0 && connection_protocol == PROTO_SSP && !done_sent) begin
      extra_credit--;
      credit_given++;
      primitive_queue.push_back(PRIM_RRDY);
    end
    if (primitive_queue.size() > 0) begin
      data = primitive_queue.pop_front();
      return;
    end

    // Both DONEs: CLOSE
    if (done_sent && done_received && !close_sent && !withhold_close) begin
      data = PRIM_CLOSE;
      close_sent = 1;
      link_state = close_received ? LINK_IDLE : LINK_CLOSING;
      if (close_received)
        end_connection();
      return;
    end

    connection_idle++;
    case (connection_protocol)
      PROTO_SSP: begin
        if (outgoing_ready() && credit_from_initiator > ((outgoing[0].fault == FAULT_SPLIT) ? 1 : 0) && !done_sent
            && awaiting_ack < 7) begin
          // A frame cut by a second SOF counts as two frames against the lane's credit
          if (outgoing[0].fault == FAULT_SPLIT)
            credit_from_initiator--;
          credit_from_initiator--;
          awaiting_ack++;
          sent_unanswered.push_back(outgoing[0]);
          send_frame(outgoing.pop_front(), 0);
          frame_next(data, k, finished);
        end else if (!done_sent && !withhold_done && awaiting_ack == 0 && !rx_in_frame
                     && (!outgoing_ready() || (done_received && credit_from_initiator == 0 && connection_idle > 64))
                     && (done_received || connection_from_remote)) begin
          data = PRIM_DONE;
          done_sent = 1;
        end else if (send_credit_blocked) begin
          data = PRIM_CREDIT_BLOCKED;
          send_credit_blocked = 0;
        end
      end
      PROTO_SMP: begin
        if (smp_request_seen && smp_responses.size() > 0) begin
          send_frame(smp_responses.pop_front(), 0);
          smp_request_seen = 0;
          frame_next(data, k, finished);
        end
      end
      PROTO_STP: begin
        if (done_received && !done_sent && !withhold_done && sata_state == SATA_IDLE && !frame_active
            && !outgoing_ready()) begin
          data = PRIM_DONE;
          done_sent = 1;
        end else begin
          sata_step(data, k);
          if (is_sata_primitive(data, k) && data != PRIM_SYNC)
            connection_idle = 0;
        end
      end
      default: ;
    endcase
  endtask

  task automatic end_connection();
    if (frame_active && frame_kind_out != 1 && frame_current != null) begin
      frame_current.may_abort = 1;
      frame_current.may_lose = 1;
    end
    frame_active = 0;
    frame_index = -1;
    frame_words.delete();
    link_state = LINK_IDLE;
    connection_device = -1;
    connection_ratio = 1;
    connections++;
    sent_unanswered.delete();
    retry_wait = 8;
  endtask

  // Primitives from the design on a SAS link
  task automatic take_primitive(bit [31:0] data);
    bench_frame answered;
    if (data == PRIM_BREAK) begin
      breaks_received++;
      note($sformatf("lane %0d: design sent BREAK", lane));
      if (link_state != LINK_BREAKING)
        primitive_queue = {PRIM_BREAK};
      link_state = LINK_BREAKING;
      return;
    end
    case (link_state)
      LINK_OPEN_SENT: begin
        if (data == PRIM_OPEN_ACCEPT) begin
          connection_device = open_device;
          connection_protocol = device_protocol[open_device];
          connection_from_remote = 1;
          connection_ratio = 1 << (12 - rate - rate_code(open_device));
          opens_accepted++;
          enter_connection();
        end else if (data[23:0] == PRIM_OPEN_REJECT[23:0]) begin
          last_reject_reason = int'(data[31:24]);
          note($sformatf("lane %0d: design rejected the remote OPEN with reason %0d", lane, data[31:24]));
          link_state = LINK_IDLE;
          retry_wait = 400;
          if (outgoing.size() > 0 && outgoing[0].may_lose) begin
            void'(outgoing.pop_front());
          end
        end
      end
      LINK_CONNECTED, LINK_CLOSING: begin
        if (connection_protocol == PROTO_SMP && (data == PRIM_RRDY || data == PRIM_ACK || data == PRIM_NAK))
          fail($sformatf("lane %0d: design sent %s in an SMP connection", lane, primitive_name(data)));
        case (data)
          PRIM_RRDY: begin
            credit_from_initiator++;
            if (credit_from_initiator > 2 && connection_protocol == PROTO_SSP)
              fail($sformatf("lane %0d: design holds out %0d receive credits", lane, credit_from_initiator));
          end
          PRIM_ACK, PRIM_NAK: begin
            if (sent_unanswered.size() == 0) begin
              fail($sformatf("lane %0d: %s with no frame outstanding", lane, primitive_name(data)));
            end else begin
              answered = sent_unanswered.pop_front();
              awaiting_ack--;
              if (data == PRIM_ACK) begin
                if (answered.bad_expected == 1 && !answered.answer_free)
                  fail($sformatf("lane %0d: design answered ACK to the bad %s", lane, answered.describe()));
              end else begin
                if (answered.bad_expected == 0 && !answered.answer_free)
                  fail($sformatf("lane %0d: design answered NAK to %s", lane, answered.describe()));
              end
            end
          end
          PRIM_DONE: begin
            foreach (primitive_queue[i])
              if (primitive_queue[i] == PRIM_ACK || primitive_queue[i] == PRIM_NAK)
                fail($sformatf("lane %0d: design sent DONE before its frames were answered", lane));
            if (connection_protocol == PROTO_STP && (sata_state == SATA_RECV_RRDY || sata_state == SATA_RECV_DATA))
              fail($sformatf("lane %0d: design sent DONE while a FIS was in flight", lane));
            if (done_received)
              ;
            else if (connection_protocol == PROTO_SMP)
              fail($sformatf("lane %0d: design sent DONE in an SMP connection", lane));
            done_received = 1;
            connection_idle = 0;
          end
          PRIM_CLOSE: begin
            close_received = 1;
            if (connection_protocol != PROTO_SMP && !(done_sent && done_received))
              fail($sformatf("lane %0d: design sent CLOSE before both DONEs", lane));
            if (connection_protocol == PROTO_SMP && !close_sent) begin
              primitive_queue.push_back(PRIM_CLOSE);
              close_sent = 1;
              done_sent = 1;
              done_received = 1;
              link_state = LINK_CLOSING;
            end else if (close_sent) begin
              end_connection();
            end
          end
          default: ;
        endcase
      end
      default: ;
    endcase
  endtask

  // Enter a connection on either side's OPEN
  task automatic enter_connection();
    link_state = LINK_CONNECTED;
    done_sent = 0;
    done_received = 0;
    close_sent = 0;
    close_received = 0;
    credit_from_initiator = 0;
    credit_given = 0;
    awaiting_ack = 0;
    sent_unanswered.delete();
    smp_request_seen = 0;
    sata_state = SATA_IDLE;
    sata_frame_done = 0;
    connection_idle = 0;
    group_slot = 0;
    primitive_queue.delete();
    if (connection_protocol == PROTO_SSP && !stop_credit)
      for (int i = 0; i < rrdy_initial; i++) begin
        primitive_queue.push_back(PRIM_RRDY);
        credit_given++;
      end
  endtask

  // SAS side, one slot
  task automatic sas_step(output bit [31:0] data, output bit [3:0] k);
    bit finished;
    bit [31:0] open_words[$];
    int device;
    k = 4'b0001;
    data = PRIM_ALIGN;

    // Address frame in progress
    if (frame_active && frame_kind_out == 1) begin
      frame_next(data, k, finished);
      if (finished && link_state == LINK_OPEN_SENT)
        wait_count = 0;
      return;
    end

    case (link_state)
      LINK_IDLE: begin
        if (retry_wait > 0) begin
          retry_wait--;
        end else if ((remote_opens || (collide_open && rx_in_frame && rx_frame_kind == 1)) && outgoing.size() > 0
                     && device_present[outgoing[0].device]) begin
          collide_open = 0;
          device = outgoing[0].device;
          open_device = device;
          build_open(open_words, (open_protocol_override >= 0) ? open_protocol_override : device_protocol[device],
                     (open_rate_override >= 0) ? open_rate_override : rate_code(device),
                     (open_destination_override != 0) ? open_destination_override : initiator_address,
                     device_address[device]);
          open_protocol_override = -1;
          open_rate_override = -1;
          open_destination_override = 0;
          start_frame(open_words, 1);
          frame_next(data, k, finished);
          link_state = LINK_OPEN_SENT;
          wait_count = 0;
        end
      end
      LINK_OPEN_SENT: begin
        wait_count++;
        if (wait_count > answer_limit || (expect_no_answer && wait_count > 700)) begin
          if (!expect_no_answer)
            fail($sformatf("lane %0d: no answer to the remote OPEN", lane));
          else
            note($sformatf("lane %0d: no answer to the remote OPEN, as expected", lane));
          expect_no_answer = 0;
          link_state = LINK_IDLE;
          retry_wait = 400;
          if (outgoing.size() > 0 && outgoing[0].may_lose)
            void'(outgoing.pop_front());
        end
      end
      LINK_ANSWERING: begin
        if (connection_device >= 0 && no_answer[connection_device]) begin
          data = PRIM_ALIGN;
        end else if (connection_device >= 0 && break_on_open[connection_device] && answer_countdown == 0) begin
          data = PRIM_BREAK;
          link_state = LINK_BREAKING;
          primitive_queue.delete();
          connection_device = -1;
          connection_ratio = 1;
        end else if (answer_countdown > 0) begin
          answer_countdown--;
          data = PRIM_AIP;
        end else if (answer_reason != 0) begin
          data = {8'(answer_reason), PRIM_OPEN_REJECT[23:0]};
          opens_rejected++;
          link_state = LINK_IDLE;
          connection_device = -1;
          connection_ratio = 1;
        end else begin
          data = PRIM_OPEN_ACCEPT;
          opens_accepted++;
          enter_connection();
        end
      end
      LINK_CONNECTED: begin
        if (break_now || (break_after_dwords >= 0 && rx_in_frame && rx_frame_kind == 0
                          && rx_words.size() >= break_after_dwords)) begin
          break_now = 0;
          break_after_dwords = -1;
          data = PRIM_BREAK;
          link_state = LINK_BREAKING;
          wait_count = 0;
        end else begin
          connected_step(data, k);
        end
      end
      LINK_CLOSING: begin
        if (primitive_queue.size() > 0)
          data = primitive_queue.pop_front();
        else if (close_received)
          end_connection();
        wait_count++;
      end
      LINK_BREAKING: begin
        if (primitive_queue.size() > 0) begin
          data = primitive_queue.pop_front();
          end_connection();
        end else if (seen == PRIM_BREAK) begin
          end_connection();
        end
      end
      default: ;
    endcase
  endtask

  // One transmit slot
  task automatic produce(output bit [31:0] data, output bit [3:0] k);
    bit [31:0] body[$];
    int kind;
    bit crc_ok;

    // Take the design's frames and primitives
    if (paused) begin
      rx_frame_words.delete();
      rx_frame_kinds.delete();
      rx_frame_crc_ok.delete();
      rx_events.delete();
    end
    while (rx_frame_words.size() > 0) begin
      body = rx_frame_words.pop_front();
      kind = rx_frame_kinds.pop_front();
      crc_ok = rx_frame_crc_ok.pop_front();
      take_frame(body, kind, crc_ok);
    end
    while (rx_events.size() > 0) begin
      data = rx_events.pop_front();
      if (personality == SAS_EXPANDER && !paused)
        take_primitive(data);
    end

    // Late HOLD
    if (threshold_passed && !design_hold_seen && hold_threshold >= 0 && $realtime > threshold_time + hold_deadline) begin
      fail($sformatf("lane %0d: no HOLD %0.3f ns after the watermark threshold", lane, hold_deadline));
      design_hold_seen = 1;
    end

    // ALIGN pair at the start of every 256 slots
    k = 4'b0001;
    data = (personality == SATA_DRIVE) ? PRIM_SYNC : PRIM_ALIGN;
    slot_count++;
    if (slot_count % 256 == 1 || slot_count % 256 == 2) begin
      data = PRIM_ALIGN;
      return;
    end
    if (paused)
      return;

    // One dword in the first slot of each group in a slower connection
    if (connection_ratio > 1 && link_state == LINK_CONNECTED) begin
      group_slot = (group_slot + 1) % connection_ratio;
      if (group_slot != 1 % connection_ratio) begin
        data = PRIM_ALIGN;
        return;
      end
    end

    if (personality == SATA_DRIVE)
      sata_step(data, k);
    else
      sas_step(data, k);
  endtask

  // Suppress repeated SATA primitives with CONT and junk
  task automatic shape(inout bit [31:0] data, inout bit [3:0] k);
    bit repeatable;
    if (k == 4'b0001 && is_deletable(data, k))
      return;
    if (plain_next) begin
      plain_next = 0;
      repeat_count = 0;
      junk_active = 0;
      last_sent = data;
      last_sent_k = k;
      return;
    end
    repeatable = use_cont && k == 4'b0001 && data[7:0] == 8'h7C && data != PRIM_SATA_SOF && data != PRIM_SATA_EOF;
    if (repeatable && last_sent_k == 4'b0001 && data == last_sent)
      repeat_count++;
    else
      repeat_count = 0;
    last_sent = data;
    last_sent_k = k;
    if (!repeatable || repeat_count < 2) begin
      junk_active = 0;
      return;
    end
    if (!junk_active) begin
      junk_active = 1;
      data = PRIM_CONT;
      return;
    end
    // Make every fifth junk dword look like a primitive, which the lane must still discard
    data = scramble_next(junk_scrambler);
    k = 4'b0000;
    junk_sent++;
    if (junk_sent % 5 == 3)
      data = JUNK_LOOKALIKES[(junk_sent / 5) % $size(JUNK_LOOKALIKES)];
  endtask

  // Drive the receive bus
  int rate_count = 0;
  bit link_was_ready = 0;

  always @(posedge rx_clock) begin
    bit [31:0] data;
    bit [3:0] k;
    phy_rx_ready <= link_ready;
    if (link_ready && !link_was_ready)
      reset_link_state();
    link_was_ready = link_ready;
    rate_count = (rate_count + 1) % (1 << rate);
    if (rate_count == 0 && link_ready && $urandom_range(99) < receive_valid_percent) begin
      produce(data, k);
      if (personality == SATA_DRIVE || (link_state == LINK_CONNECTED && connection_protocol == PROTO_STP))
        shape(data, k);
      else
        repeat_count = 0;
      phy_rx_valid <= 1'b1;
      phy_rx_data <= data;
      phy_rx_k <= k;
      if (trace)
        $display("%0.3f ns lane %0d remote  %08h %b %s", $realtime, lane, data, k,
                 k == 4'b0001 ? primitive_name(data) : "");
    end else begin
      phy_rx_valid <= 1'b0;
      phy_rx_data <= 32'h0;
      phy_rx_k <= 4'h0;
    end
  end

  initial begin
    phy_rx_data = 32'h0;
    phy_rx_k = 4'h0;
    phy_rx_valid = 1'b0;
    phy_rx_ready = 1'b0;
    for (int d = 0; d < 256; d++) begin
      device_present[d] = 0;
      reject_reason[d] = 0;
      no_answer[d] = 0;
      break_on_open[d] = 0;
      device_protocol[d] = PROTO_SSP;
      device_rate[d] = 0;
      device_address[d] = 64'h0;
      device_alias[d] = 64'h0;
    end
  end

endmodule
