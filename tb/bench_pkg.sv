// Testbench package

`timescale 1ns / 1ps

package bench_pkg;

  // Primitive codes, byte 0 in bits 7:0
  localparam bit [31:0] PRIM_ALIGN          = 32'h7B4A4ABC;
  localparam bit [31:0] PRIM_NOTIFY         = 32'h1F1F1FBC;
  localparam bit [31:0] PRIM_SAS_SOF        = 32'h303030BC;
  localparam bit [31:0] PRIM_SAS_EOF        = 32'h313131BC;
  localparam bit [31:0] PRIM_SOAF           = 32'h323232BC;
  localparam bit [31:0] PRIM_EOAF           = 32'h333333BC;
  localparam bit [31:0] PRIM_OPEN_ACCEPT    = 32'h404040BC;
  localparam bit [31:0] PRIM_OPEN_REJECT    = 32'h004141BC;
  localparam bit [31:0] PRIM_CLOSE          = 32'h424242BC;
  localparam bit [31:0] PRIM_DONE           = 32'h434343BC;
  localparam bit [31:0] PRIM_RRDY           = 32'h444444BC;
  localparam bit [31:0] PRIM_CREDIT_BLOCKED = 32'h454545BC;
  localparam bit [31:0] PRIM_ACK            = 32'h464646BC;
  localparam bit [31:0] PRIM_NAK            = 32'h474747BC;
  localparam bit [31:0] PRIM_BREAK          = 32'h484848BC;
  localparam bit [31:0] PRIM_AIP            = 32'h494949BC;
  localparam bit [31:0] PRIM_X_RDY          = 32'h5757B57C;
  localparam bit [31:0] PRIM_R_RDY          = 32'h4A4A957C;
  localparam bit [31:0] PRIM_R_IP           = 32'h5555B57C;
  localparam bit [31:0] PRIM_R_OK           = 32'h3535B57C;
  localparam bit [31:0] PRIM_R_ERR          = 32'h5656B57C;
  localparam bit [31:0] PRIM_SATA_SOF       = 32'h3737B57C;
  localparam bit [31:0] PRIM_SATA_EOF       = 32'hD5D5B57C;
  localparam bit [31:0] PRIM_WTRM           = 32'h5858B57C;
  localparam bit [31:0] PRIM_SYNC           = 32'hB5B5957C;
  localparam bit [31:0] PRIM_HOLD           = 32'hD5D5AA7C;
  localparam bit [31:0] PRIM_HOLDA          = 32'h9595AA7C;
  localparam bit [31:0] PRIM_CONT           = 32'h9999AA7C;
  localparam bit [31:0] PRIM_DMAT           = 32'h3636B57C;

  // Open reject reasons
  localparam int REJECT_NO_DESTINATION = 1;
  localparam int REJECT_RETRY          = 2;
  localparam int REJECT_PROTOCOL       = 3;
  localparam int REJECT_RATE           = 4;
  localparam int REJECT_STP_BUSY       = 5;

  // Host protocol codes
  localparam int PROTO_SSP  = 0;
  localparam int PROTO_SMP  = 1;
  localparam int PROTO_STP  = 2;
  localparam int PROTO_SATA = 3;

  // Receive status on the host stream
  localparam int STATUS_GOOD = 0;
  localparam int STATUS_BAD  = 1;

  // Frame sizes in dwords, without CRC
  localparam int SSP_MAX_DWORDS = 262;
  localparam int SMP_MAX_DWORDS = 258;
  localparam int FIS_MAX_DWORDS = 2049;

  // Seeds
  localparam bit [15:0] SCRAMBLER_SEED = 16'hFFFF;
  localparam bit [31:0] CRC_SEED_SATA  = 32'h52325032;
  localparam bit [31:0] CRC_SEED_SAS   = 32'hFFFFFFFF;

  // Error count and reporting
  int error_count = 0;
  int check_count = 0;
  int quiet = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40)
      $display("%0.3f ns BENCH ERROR %s", $realtime, text);
    if (error_count == 40)
      $display("%0.3f ns BENCH further errors are counted but not printed", $realtime);
  endfunction

  function automatic void check(bit condition, string text);
    check_count++;
    if (!condition)
      fail(text);
  endfunction

  function automatic void note(string text);
    if (quiet == 0)
      $display("%0.3f ns bench: %s", $realtime, text);
  endfunction

  // Classify a primitive
  function automatic bit is_deletable(bit [31:0] data, bit [3:0] k);
    return k == 4'b0001 && (data == PRIM_ALIGN || data == PRIM_NOTIFY);
  endfunction

  function automatic bit is_sata_primitive(bit [31:0] data, bit [3:0] k);
    return k == 4'b0001 && data[7:0] == 8'h7C;
  endfunction

  function automatic bit is_sas_primitive(bit [31:0] data, bit [3:0] k);
    return k == 4'b0001 && data[7:0] == 8'hBC && !is_deletable(data, k);
  endfunction

  function automatic string primitive_name(bit [31:0] data);
    case (data)
      PRIM_ALIGN: return "ALIGN";
      PRIM_NOTIFY: return "NOTIFY";
      PRIM_SAS_SOF: return "SOF";
      PRIM_SAS_EOF: return "EOF";
      PRIM_SOAF: return "SOAF";
      PRIM_EOAF: return "EOAF";
      PRIM_OPEN_ACCEPT: return "OPEN_ACCEPT";
      PRIM_CLOSE: return "CLOSE";
      PRIM_DONE: return "DONE";
      PRIM_RRDY: return "RRDY";
      PRIM_CREDIT_BLOCKED: return "CREDIT_BLOCKED";
      PRIM_ACK: return "ACK";
      PRIM_NAK: return "NAK";
      PRIM_BREAK: return "BREAK";
      PRIM_AIP: return "AIP";
      PRIM_X_RDY: return "X_RDY";
      PRIM_R_RDY: return "R_RDY";
      PRIM_R_IP: return "R_IP";
      PRIM_R_OK: return "R_OK";
      PRIM_R_ERR: return "R_ERR";
      PRIM_SATA_SOF: return "SATA_SOF";
      PRIM_SATA_EOF: return "SATA_EOF";
      PRIM_WTRM: return "WTRM";
      PRIM_SYNC: return "SYNC";
      PRIM_HOLD: return "HOLD";
      PRIM_HOLDA: return "HOLDA";
      PRIM_CONT: return "CONT";
      PRIM_DMAT: return "DMAT";
      default: begin
        if (data[23:0] == PRIM_OPEN_REJECT[23:0])
          return $sformatf("OPEN_REJECT(%0d)", data[31:24]);
        return $sformatf("%08h", data);
      end
    endcase
  endfunction

  // A primitive of the table, OPEN_REJECT with a listed reason included
  function automatic bit is_known_primitive(bit [31:0] data);
    case (data)
      PRIM_ALIGN, PRIM_NOTIFY, PRIM_SAS_SOF, PRIM_SAS_EOF, PRIM_SOAF, PRIM_EOAF, PRIM_OPEN_ACCEPT, PRIM_CLOSE,
      PRIM_DONE, PRIM_RRDY, PRIM_CREDIT_BLOCKED, PRIM_ACK, PRIM_NAK, PRIM_BREAK, PRIM_AIP, PRIM_X_RDY, PRIM_R_RDY,
      PRIM_R_IP, PRIM_R_OK, PRIM_R_ERR, PRIM_SATA_SOF, PRIM_SATA_EOF, PRIM_WTRM, PRIM_SYNC, PRIM_HOLD, PRIM_HOLDA,
      PRIM_CONT, PRIM_DMAT: return 1;
      default: return data[23:0] == PRIM_OPEN_REJECT[23:0] && data[31:24] >= 8'd1 && data[31:24] <= 8'd5;
    endcase
  endfunction

  // Scrambler, one dword per call
  function automatic bit [31:0] scramble_next(ref bit [15:0] state);
    bit [31:0] word;
    bit out_bit;
    for (int i = 0; i < 32; i++) begin
      out_bit = state[15];
      state = {state[14:0], 1'b0};
      if (out_bit)
        state = state ^ 16'hA011;
      word[i] = out_bit;
    end
    return word;
  endfunction

  // CRC-32 over one dword, bit 31 first
  function automatic bit [31:0] crc_next(bit [31:0] crc, bit [31:0] data);
    bit feedback;
    for (int i = 31; i >= 0; i--) begin
      feedback = crc[31] ^ data[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ 32'h04C11DB7;
    end
    return crc;
  endfunction

  // Frame CRC: SATA sends the remainder, SAS the remainder inverted
  function automatic bit [31:0] frame_crc(bit sas, const ref bit [31:0] words[$]);
    bit [31:0] crc;
    crc = sas ? CRC_SEED_SAS : CRC_SEED_SATA;
    foreach (words[i])
      crc = crc_next(crc, words[i]);
    return sas ? ~crc : crc;
  endfunction

  // Check the bench's own scrambler and CRC against the worked values of the interface document
  function automatic void self_check();
    bit [15:0] state;
    bit [31:0] words[$];
    bit [31:0] expected[$];
    state = SCRAMBLER_SEED;
    expected = '{32'hC2D2768D, 32'h1F26B368, 32'hA508436C, 32'h3452D354};
    foreach (expected[i])
      check(scramble_next(state) == expected[i], $sformatf("bench scrambler dword %0d wrong", i));
    words = '{32'h00EC8027, 32'h0, 32'h0, 32'h0, 32'h0};
    check(frame_crc(0, words) == 32'h0BFF3CFC, "bench SATA CRC wrong");
    words = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    check(frame_crc(1, words) == 32'h045383C5, "bench SAS CRC wrong");
    words = '{32'h00070CB1, 32'h00C50050, 32'h78563412, 32'hB0050650, 32'h00010000, 32'h00000000};
    check(frame_crc(1, words) == 32'hE6AA989E, "bench address frame CRC wrong");
  endfunction

  // Payload pattern, unique for each frame identity and index
  function automatic bit [31:0] pattern_word(int identity, int index);
    bit [31:0] x;
    x = 32'(identity) * 32'h9E3779B1 + 32'(index) * 32'h85EBCA77 + 32'h2545F491;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x;
  endfunction

  // Faults the remote end builds into one of its frames
  localparam int FAULT_NONE     = 0;
  localparam int FAULT_CRC_ONLY = 1;
  localparam int FAULT_SPLIT    = 2;
  localparam int FAULT_BREAK    = 3;

  // Frame identities start high enough to stand out in a wave
  int next_identity = 16'h0100;

  function automatic int new_identity();
    next_identity++;
    if (next_identity > 16'hFFF0)
      next_identity = 16'h0100;
    return next_identity;
  endfunction

  // One frame of the scoreboard
  class bench_frame;
    int identity;
    int lane;
    int protocol;
    int device;
    bit close;
    bit [31:0] words[$];
    int bad_expected;
    bit may_lose;
    bit may_abort;
    bit expect_fail;
    bit answer_free;
    int fault;
    realtime sent_at;
    realtime first_beat_at;

    // Take the identity inside: an identity passed as a call in the argument list of new reads 0 in Verilator
    function new(int frame_lane, int frame_protocol, int frame_device, int length, int kind_byte);
      identity = new_identity();
      lane = frame_lane;
      protocol = frame_protocol;
      device = frame_device;
      close = 0;
      bad_expected = 0;
      may_lose = 0;
      may_abort = 0;
      expect_fail = 0;
      answer_free = 0;
      fault = 0;
      first_beat_at = 0.0;
      for (int i = 0; i < length; i++)
        words.push_back(pattern_word(identity, i));
      if (length > 0)
        words[0] = {16'(identity), 4'(frame_lane), 4'(frame_protocol), 8'(kind_byte)};
    endfunction

    function string describe();
      return $sformatf("frame %0d (lane %0d, protocol %0d, device %0d, %0d dwords)",
                       identity, lane, protocol, device, words.size());
    endfunction
  endclass

  // Expected frames per lane and direction
  bench_frame to_host[4][$];
  bench_frame to_remote[4][$];

  // Frames retired per lane and direction, to tell stale from unknown
  int retired_to_host[4][$];
  int retired_to_remote[4][$];

  // Frames dropped as losable that may still arrive late: aborted, or intact where allowed
  bench_frame late_to_host[4][$];
  bit late_intact_allowed[4] = '{1, 1, 1, 1};

  // Totals for the summary
  int frames_checked_to_host = 0;
  int frames_checked_to_remote = 0;
  int frames_aborted = 0;
  int frames_lost = 0;

  // Direction of a frame queue
  localparam int TO_HOST = 0;
  localparam int TO_REMOTE = 1;

  function automatic bit was_retired(int direction, int lane, int identity);
    if (direction == TO_HOST) begin
      for (int i = 0; i < retired_to_host[lane].size(); i++)
        if (retired_to_host[lane][i] == identity)
          return 1;
    end else begin
      for (int i = 0; i < retired_to_remote[lane].size(); i++)
        if (retired_to_remote[lane][i] == identity)
          return 1;
    end
    return 0;
  endfunction

  function automatic void retire(int direction, int lane, int identity);
    if (direction == TO_HOST) begin
      retired_to_host[lane].push_back(identity);
      if (retired_to_host[lane].size() > 512)
        void'(retired_to_host[lane].pop_front());
    end else begin
      retired_to_remote[lane].push_back(identity);
      if (retired_to_remote[lane].size() > 512)
        void'(retired_to_remote[lane].pop_front());
    end
  endfunction

  function automatic int queued(int direction, int lane);
    return (direction == TO_HOST) ? to_host[lane].size() : to_remote[lane].size();
  endfunction

  function automatic bench_frame queued_frame(int direction, int lane, int index);
    return (direction == TO_HOST) ? to_host[lane][index] : to_remote[lane][index];
  endfunction

  function automatic bench_frame pop_queued(int direction, int lane);
    return (direction == TO_HOST) ? to_host[lane].pop_front() : to_remote[lane].pop_front();
  endfunction

  // Match a received frame against the expected queue. Frames ahead of the match may be
  // dropped only when marked as losable; a bad frame may be any prefix of the expected one.
  function automatic void match_frame(int direction, int lane, int protocol, int device, bit [31:0] words[$],
                                      bit bad);
    int position;
    int identity;
    bench_frame frame;
    bit mismatch;
    string where;
    where = (direction == TO_HOST) ? "to host" : "to remote";

    // Find the frame by its identity dword
    position = -1;
    identity = -1;
    if (words.size() > 0) begin
      identity = int'(words[0][31:16]);
      for (int i = 0; i < queued(direction, lane); i++)
        if (position < 0 && queued_frame(direction, lane, i).identity == identity)
          position = i;
    end
    if (position < 0 && bad && queued(direction, lane) > 0)
      position = 0;

    if (position < 0 && direction == TO_HOST && words.size() > 0) begin
      for (int i = 0; i < late_to_host[lane].size(); i++)
        if (late_to_host[lane][i].identity == identity) begin
          frame = late_to_host[lane][i];
          late_to_host[lane].delete(i);
          if (!bad && !late_intact_allowed[lane])
            fail($sformatf("%s lane %0d: %s delivered intact after a reset that reached it", where, lane,
                           frame.describe()));
          foreach (words[j])
            if (j < frame.words.size() && words[j] !== frame.words[j]) begin
              fail($sformatf("%s lane %0d: late %s dword %0d is %08h, expected %08h", where, lane, frame.describe(),
                             j, words[j], frame.words[j]));
              break;
            end
          if (words.size() > frame.words.size() || (!bad && words.size() != frame.words.size()))
            fail($sformatf("%s lane %0d: late %s arrived with %0d dwords", where, lane, frame.describe(), words.size()));
          frames_aborted++;
          return;
        end
    end

    if (position < 0) begin
      if (words.size() > 0 && was_retired(direction, lane, identity))
        fail($sformatf("%s lane %0d: stale or duplicated frame %0d (%0d dwords)", where, lane, identity, words.size()));
      else if (words.size() > 0)
        fail($sformatf("%s lane %0d: unexpected frame, first dword %08h (%0d dwords, %0d frames expected)",
                       where, lane, words[0], words.size(), queued(direction, lane)));
      else
        fail($sformatf("%s lane %0d: empty frame with no frame expected", where, lane));
      return;
    end

    // Frames skipped ahead of the match
    for (int i = 0; i < position; i++) begin
      frame = pop_queued(direction, lane);
      if (!frame.may_lose)
        fail($sformatf("%s lane %0d: %s lost (frame %0d arrived after it)", where, lane, frame.describe(), identity));
      frames_lost++;
      retire(direction, lane, frame.identity);
    end
    frame = pop_queued(direction, lane);
    retire(direction, lane, frame.identity);

    // Header fields
    if (protocol >= 0 && protocol != frame.protocol)
      fail($sformatf("%s lane %0d: %s arrived with protocol %0d", where, lane, frame.describe(), protocol));
    if (device >= 0 && device != frame.device)
      fail($sformatf("%s lane %0d: %s arrived with device %0d", where, lane, frame.describe(), device));

    // Status and contents
    mismatch = 0;
    if (bad) begin
      if (!(frame.bad_expected != 0 || frame.may_abort))
        fail($sformatf("%s lane %0d: %s marked bad", where, lane, frame.describe()));
      if (words.size() > frame.words.size() && frame.bad_expected == 0)
        fail($sformatf("%s lane %0d: bad %s longer than sent (%0d dwords)", where, lane, frame.describe(), words.size()));
      frames_aborted++;
    end else begin
      if (frame.bad_expected == 1)
        fail($sformatf("%s lane %0d: %s should have been marked bad", where, lane, frame.describe()));
      if (words.size() != frame.words.size()) begin
        fail($sformatf("%s lane %0d: %s arrived with %0d dwords", where, lane, frame.describe(), words.size()));
        mismatch = 1;
      end
    end
    if (frame.bad_expected == 0 || !bad)
      foreach (words[i])
        if (!mismatch && i < frame.words.size() && words[i] !== frame.words[i]) begin
          fail($sformatf("%s lane %0d: %s dword %0d is %08h, expected %08h", where, lane, frame.describe(), i,
                         words[i], frame.words[i]));
          mismatch = 1;
        end
  endfunction

  // Find a queued frame by identity
  function automatic bench_frame find_frame(int direction, int lane, int identity);
    for (int i = 0; i < queued(direction, lane); i++)
      if (queued_frame(direction, lane, i).identity == identity)
        return queued_frame(direction, lane, i);
    return null;
  endfunction

  // Mark every queued frame as losable or abortable after a disturbance
  function automatic void mark_disturbed(int direction, int lane);
    bench_frame frame;
    for (int i = 0; i < queued(direction, lane); i++) begin
      frame = queued_frame(direction, lane, i);
      frame.may_lose = 1;
      frame.may_abort = 1;
    end
  endfunction

  // Retire every queued frame: none of them may arrive any more
  function automatic void retire_all(int direction, int lane);
    while (queued(direction, lane) > 0)
      retire(direction, lane, pop_queued(direction, lane).identity);
  endfunction

  // Drop every frame that may be lost, once a disturbance has settled
  function automatic int drop_losable(int direction, int lane);
    int dropped;
    bench_frame kept[$];
    dropped = 0;
    while (queued(direction, lane) > 0) begin
      bench_frame frame;
      frame = pop_queued(direction, lane);
      if (frame.may_lose) begin
        dropped++;
        retire(direction, lane, frame.identity);
        if (direction == TO_HOST) begin
          late_to_host[lane].push_back(frame);
          if (late_to_host[lane].size() > 64)
            void'(late_to_host[lane].pop_front());
        end
      end else
        kept.push_back(frame);
    end
    foreach (kept[i])
      if (direction == TO_HOST)
        to_host[lane].push_back(kept[i]);
      else
        to_remote[lane].push_back(kept[i]);
    return dropped;
  endfunction

endpackage
