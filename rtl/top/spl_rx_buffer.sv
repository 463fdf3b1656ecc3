// Receive frame buffer

module spl_rx_buffer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         link_up,

  input  logic         rxb_valid,
  input  logic [31:0]  rxb_data,
  input  logic         rxb_sof,
  input  logic         rxb_eof,
  input  logic [1:0]   rxb_status,
  input  logic [1:0]   rxb_proto,
  input  logic [7:0]   rxb_dev,
  output logic         rxb_hold,
  input  logic         rxb_credit_req,
  output logic         rxb_credit_ack,
  input  logic         rxb_credit_release,

  output logic         word_ready,
  input  logic         grant,
  output logic         send_valid,
  output logic [63:0]  send_beat,
  output logic         send_last,
  output logic         send_upper,
  output logic         send_bad,
  output logic         send_lone,

  output logic [8:0]   level_words,
  output logic         empty
);

  localparam int RESERVATION_WORDS = 66;
  localparam int HOLD_USED_DWORDS = 896;

  // Frame end record, kept in descriptor dword 1 while a frame sits in the memory:
  // [7:0] last word address, [9:8] last dword slot, [10] bad, [11] record valid
  localparam int END_VALID_BIT = 11;

  // Memory port
  logic         sram_enable;
  logic         sram_write_enable;
  logic [7:0]   sram_address;
  logic [127:0] assembly;
  logic [127:0] sram_read_data;

  // Write side
  logic         frame_open;
  logic [1:0]   slot;
  logic         first_in_assembly;
  logic         frame_dropped;
  logic         frame_bad;
  logic         frame_reserved;
  logic         claimed;
  logic [7:0]   frame_first_address;
  logic [31:0]  descriptor_low;
  logic [63:0]  first_copy;
  logic [7:0]   write_pointer;
  logic [8:0]   words_stored;

  // Frame end records outside the memory
  logic         rewrite_pending;
  logic [11:0]  rewrite_record;
  logic         active_valid;
  logic [7:0]   active_address;
  logic [1:0]   active_slot;
  logic         active_bad;

  // Head word, sent as two beats from head_low
  logic         head_valid;
  logic         head_second;
  logic [63:0]  head_low;
  logic [63:0]  head_high;
  logic         head_last;
  logic [1:0]   head_last_slot;
  logic         head_bad;
  logic         head_single;
  logic         head_pop;
  logic         grant_taken;
  logic         send_first;

  // Read side
  logic [7:0]   read_pointer;
  logic         read_stage1;
  logic         read_stage2;
  logic [7:0]   stage1_address;
  logic [7:0]   stage2_address;
  logic         capture_in_frame;
  logic         record_from_descriptor;
  logic [7:0]   record_address;
  logic [1:0]   record_slot;
  logic         record_bad;

  // Reservations
  logic [1:0]   reservations;
  logic [8:0]   reserved_words;

  // Combinational terms
  logic         accept;
  logic         new_frame;
  logic         dropped_now;
  logic         reserved_now;
  logic [2:0]   reservations_next;
  logic [1:0]   incoming_slot;
  logic         word_complete;
  logic         abort;
  logic         abort_on_previous;
  logic         abort_write;
  logic         tail_hold;
  logic [7:0]   end_address;
  logic         frame_end;
  logic         word_write;
  logic         end_in_first_word;
  logic         room_normal;
  logic         write_allowed;
  logic [1:0]   end_slot;
  logic         end_bad;
  logic [11:0]  end_record;
  logic [127:0] assembly_next;
  logic         write_now;
  logic         read_issue;
  logic         claim_now;
  logic         head_free;
  logic         consume_reservation;
  logic [8:0]   words_in_use;
  logic [11:0]  used_dwords;
  logic         room_for_reservation;
  logic         acknowledge;

  logic         capture_first;
  logic         capture_from_descriptor;
  logic [7:0]   capture_record_address;
  logic [1:0]   capture_record_slot;
  logic         capture_record_bad;
  logic         capture_last;
  logic [1:0]   capture_slot;
  logic         capture_bad;

  spl_sram_256x128 u_sram (
    .clk          (clk),
    .enable       (sram_enable),
    .write_enable (sram_write_enable),
    .address      (sram_address),
    .write_data   (assembly),
    .read_data    (sram_read_data)
  );

  // Classify the incoming dword
  assign accept = rxb_valid & link_up & (rxb_sof | frame_open);
  assign incoming_slot = rxb_sof ? 2'd2 : slot;
  assign word_complete = accept & ((incoming_slot == 2'd3) | rxb_eof);
  assign abort = frame_open & ~link_up;
  assign frame_end = (accept & rxb_eof) | abort;

  // End an aborted frame on its last written word when the assembly register is empty
  assign abort_on_previous = abort & (slot == 2'd0);
  assign abort_write = abort & (slot != 2'd0);

  // Keep one word for the end of a frame, so a frame is always closed in the memory
  assign new_frame = accept & rxb_sof;
  assign room_normal = words_stored < 9'd255;
  assign end_in_first_word = new_frame | first_in_assembly;
  assign dropped_now = frame_dropped & ~new_frame;
  assign write_allowed = ~dropped_now & (room_normal | (frame_end & ~end_in_first_word));
  assign word_write = (word_complete | abort_write) & write_allowed;

  // Build the end record
  assign end_slot = abort_on_previous ? 2'd3 : (abort ? ((slot == 2'd0) ? 2'd0 : slot - 2'd1) : incoming_slot);
  assign end_address = abort_on_previous ? write_pointer - 8'd1 : write_pointer;
  assign end_bad = abort | (frame_bad & ~new_frame) | (accept & (rxb_status != 2'd0));
  assign end_record = {1'b1, end_bad, end_slot, end_address};

  // Place the dword in the assembly register and clear the unused slots at the end
  always_comb begin
    assembly_next = assembly;
    if (rewrite_pending) begin
      assembly_next = {first_copy, 20'd0, rewrite_record, descriptor_low};
    end else if (new_frame) begin
      assembly_next[31:0] = {16'd0, rxb_dev, 6'd0, rxb_proto};
      assembly_next[63:32] = rxb_eof ? {20'd0, end_record} : 32'd0;
      assembly_next[95:64] = rxb_data;
      assembly_next[127:96] = 32'd0;
    end else if (accept) begin
      for (int i = 0; i < 4; i++) begin
        if (2'(i) == incoming_slot) begin
          assembly_next[32*i +: 32] = rxb_data;
        end else if (rxb_eof && 2'(i) > incoming_slot) begin
          assembly_next[32*i +: 32] = 32'd0;
        end
      end
      if (rxb_eof && first_in_assembly) begin
        assembly_next[63:32] = {20'd0, end_record};
      end
    end else if (abort_write) begin
      for (int i = 0; i < 4; i++) begin
        if (2'(i) >= slot) begin
          assembly_next[32*i +: 32] = 32'd0;
        end
      end
      if (first_in_assembly) begin
        assembly_next[63:32] = {20'd0, end_record};
      end
    end
  end

  // Give writes the memory port and let reads wait
  assign write_now = word_write | rewrite_pending;
  assign head_free = ~head_valid | head_pop;
  // Keep the newest word of an open frame until the next one is written, so that a link down with
  // an empty assembly register can still mark it as the frame's end
  assign tail_hold = (words_stored == 9'd1) & frame_open & ~first_in_assembly & ~frame_dropped;
  assign read_issue = ~write_now & (words_stored != 9'd0) & ~tail_hold & ~read_stage1 & ~read_stage2 & head_free;
  assign claim_now = read_issue & frame_open & ~first_in_assembly & ~claimed & (read_pointer == frame_first_address);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sram_enable <= 1'b0;
      sram_write_enable <= 1'b0;
      sram_address <= 8'd0;
    end else begin
      sram_enable <= write_now | read_issue;
      sram_write_enable <= write_now;
      if (rewrite_pending) begin
        sram_address <= frame_first_address;
      end else if (word_write) begin
        sram_address <= write_pointer;
      end else begin
        sram_address <= read_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    assembly <= assembly_next;
  end

  // Track the frame being written
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_open <= 1'b0;
      slot <= 2'd0;
      first_in_assembly <= 1'b0;
      frame_dropped <= 1'b0;
      frame_bad <= 1'b0;
      frame_reserved <= 1'b0;
      claimed <= 1'b0;
      frame_first_address <= 8'd0;
      descriptor_low <= 32'd0;
      first_copy <= 64'd0;
      write_pointer <= 8'd0;
    end else begin
      if (new_frame) begin
        frame_first_address <= write_pointer;
        descriptor_low <= {16'd0, rxb_dev, 6'd0, rxb_proto};
        frame_reserved <= ~rxb_proto[1];
        frame_bad <= 1'b0;
        claimed <= 1'b0;
        frame_dropped <= 1'b0;
      end

      if (frame_end) begin
        frame_open <= 1'b0;
        slot <= 2'd0;
        first_in_assembly <= 1'b0;
        claimed <= 1'b0;
      end else if (accept) begin
        frame_open <= 1'b1;
        slot <= incoming_slot + 2'd1;
        if (new_frame) begin
          first_in_assembly <= 1'b1;
        end
      end

      if (claim_now) begin
        claimed <= 1'b1;
      end

      // Drop a frame whose first word finds no room, and mark one that loses a later word
      if (word_complete & ~frame_end & ~write_allowed) begin
        if (first_in_assembly) begin
          frame_dropped <= 1'b1;
        end else begin
          frame_bad <= 1'b1;
        end
      end

      if (word_complete & ~frame_end & first_in_assembly) begin
        first_in_assembly <= 1'b0;
        first_copy <= {rxb_data, assembly[95:64]};
      end

      if (word_write) begin
        write_pointer <= write_pointer + 8'd1;
      end
    end
  end

  // Place the end record where the reader will find it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rewrite_pending <= 1'b0;
      rewrite_record <= 12'd0;
    end else begin
      rewrite_pending <= frame_end & write_allowed & ~end_in_first_word & ~claimed;
      rewrite_record <= end_record;
    end
  end

  // Count the words held in the memory
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      words_stored <= 9'd0;
    end else begin
      words_stored <= words_stored + {8'd0, word_write} - {8'd0, read_issue};
    end
  end

  // Read words into the head register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= 8'd0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      stage1_address <= 8'd0;
      stage2_address <= 8'd0;
    end else begin
      read_stage1 <= read_issue;
      read_stage2 <= read_stage1;
      stage2_address <= stage1_address;
      if (read_issue) begin
        stage1_address <= read_pointer;
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

  // Find the end of the frame for the captured word
  assign capture_first = ~capture_in_frame;
  assign capture_from_descriptor = capture_first ? sram_read_data[32 + END_VALID_BIT] : record_from_descriptor;
  assign capture_record_address = capture_first ? sram_read_data[39:32] : record_address;
  assign capture_record_slot = capture_first ? sram_read_data[41:40] : record_slot;
  assign capture_record_bad = capture_first ? sram_read_data[42] : record_bad;
  assign capture_last = capture_from_descriptor ? (capture_record_address == stage2_address)
                                                : (active_valid & (active_address == stage2_address));
  assign capture_slot = capture_from_descriptor ? capture_record_slot : active_slot;
  assign capture_bad = capture_from_descriptor ? capture_record_bad : active_bad;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_in_frame <= 1'b0;
      record_from_descriptor <= 1'b0;
      record_address <= 8'd0;
      record_slot <= 2'd0;
      record_bad <= 1'b0;
    end else if (read_stage2) begin
      capture_in_frame <= ~capture_last;
      if (capture_first) begin
        record_from_descriptor <= capture_from_descriptor;
        record_address <= capture_record_address;
        record_slot <= capture_record_slot;
        record_bad <= capture_record_bad;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      head_second <= 1'b0;
      head_last <= 1'b0;
      head_last_slot <= 2'd0;
      head_bad <= 1'b0;
    end else if (read_stage2) begin
      head_valid <= 1'b1;
      head_second <= 1'b0;
      head_last <= capture_last;
      head_last_slot <= capture_last ? capture_slot : 2'd3;
      head_bad <= capture_last & capture_bad;
    end else if (head_pop) begin
      head_valid <= 1'b0;
      head_second <= 1'b0;
    end else if (send_first) begin
      head_second <= 1'b1;
    end
  end

  // Send the granted head word one beat a cycle, each straight from a register
  assign send_first = grant_taken;
  assign head_single = head_last & ~head_last_slot[1];
  assign head_pop = (send_first & head_single) | head_second;
  assign send_beat = head_low;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_taken <= 1'b0;
      send_valid <= 1'b0;
      send_last <= 1'b0;
      send_upper <= 1'b0;
      send_bad <= 1'b0;
      send_lone <= 1'b0;
    end else begin
      grant_taken <= grant;
      send_valid <= send_first | head_second;
      if (head_second) begin
        send_last <= head_last;
        send_upper <= ~(head_last & (head_last_slot == 2'd2));
        send_bad <= head_bad & head_last;
        send_lone <= 1'b0;
      end else begin
        send_last <= head_single;
        send_upper <= ~(head_last & (head_last_slot == 2'd0));
        send_bad <= head_bad & head_single;
        send_lone <= head_single;
      end
    end
  end

  // Clear the end record from the descriptor before it leaves, and move the high beat down once the low one is out
  always_ff @(posedge clk) begin
    if (read_stage2) begin
      head_low[31:0] <= sram_read_data[31:0];
      head_low[63:32] <= capture_first ? 32'd0 : sram_read_data[63:32];
      head_high <= sram_read_data[127:64];
    end else if (head_second) begin
      head_low <= head_high;
    end
  end

  assign word_ready = read_stage1;

  // Hold the end record of a frame that the reader entered before it ended
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_valid <= 1'b0;
      active_address <= 8'd0;
      active_slot <= 2'd0;
      active_bad <= 1'b0;
    end else if (frame_end & write_allowed & ~end_in_first_word & claimed) begin
      active_valid <= 1'b1;
      active_address <= end_record[7:0];
      active_slot <= end_record[9:8];
      active_bad <= end_record[10];
    end else if (read_stage2 & capture_last & ~capture_from_descriptor) begin
      active_valid <= 1'b0;
    end
  end

  // Grant and return reservations
  assign reserved_now = new_frame ? ~rxb_proto[1] : frame_reserved;
  assign consume_reservation = frame_end & reserved_now;
  assign reserved_words = {1'b0, reservations, 6'd0} + {6'd0, reservations, 1'b0};
  assign words_in_use = words_stored + {8'd0, frame_open & (slot != 2'd0)};
  assign room_for_reservation = (words_in_use + reserved_words) <= 9'(256 - RESERVATION_WORDS);
  assign acknowledge = link_up & rxb_credit_req & ~rxb_credit_ack & room_for_reservation & (reservations != 2'd3);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reservations <= 2'd0;
      rxb_credit_ack <= 1'b0;
    end else begin
      rxb_credit_ack <= acknowledge;
      if (!link_up) begin
        reservations <= 2'd0;
      end else begin
        reservations <= reservations_next[1:0];
      end
    end
  end

  // Count a grant up and a release or a received frame down, never below zero
  always_comb begin
    reservations_next = {1'b0, reservations} + {2'd0, rxb_credit_ack};
    if (rxb_credit_release && reservations_next != 3'd0) begin
      reservations_next = reservations_next - 3'd1;
    end
    if (consume_reservation && reservations_next != 3'd0) begin
      reservations_next = reservations_next - 3'd1;
    end
  end

  // Raise the watermark from every dword held, the assembly register included
  assign used_dwords = {1'b0, words_stored, 2'd0} + {10'd0, frame_open ? slot : 2'd0} + {1'b0, reserved_words, 2'd0};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rxb_hold <= 1'b0;
      level_words <= 9'd0;
      empty <= 1'b1;
    end else begin
      rxb_hold <= used_dwords > 12'(HOLD_USED_DWORDS);
      level_words <= words_in_use + reserved_words;
      empty <= ~frame_open & (words_stored == 9'd0) & ~read_stage1 & ~read_stage2 & ~head_valid
             & ~grant_taken & ~send_valid & ~rewrite_pending & ~active_valid & (reservations == 2'd0)
             & ~rxb_credit_ack & ~rxb_hold;
    end
  end

  // Check that a grant finds the head word and never overlaps a send
  grant_finds_head: assert property (@(posedge clk) disable iff (!reset_n) grant_taken |-> head_valid & ~head_second);

endmodule
