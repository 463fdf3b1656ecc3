// Transmit frame buffer

module spl_tx_buffer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        link_up,

  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_upper_valid,
  input  logic        beat_last,
  output logic        credit_return,
  output logic        discard_frame,

  output logic        txb_valid,
  input  logic        txb_ready,
  output logic [31:0] txb_data,
  output logic        txb_sof,
  output logic        txb_eof,

  output logic        empty
);

  localparam int EARLY_START_WORDS = 32;

  // Frame end record, kept in descriptor dword 1 while a frame sits in the memory:
  // [7:0] last word address, [9:8] last dword slot, [11] record valid
  localparam int END_VALID_BIT = 11;

  // Beat captured from the steering
  logic         beat_in_valid;
  logic [63:0]  beat_in_data;
  logic         beat_in_upper;
  logic         beat_in_last;

  // Memory port
  logic         sram_enable;
  logic         sram_write_enable;
  logic [7:0]   sram_address;
  logic [127:0] write_data;
  logic [127:0] sram_read_data;

  // Write side
  logic         frame_open;
  logic         discarding;
  logic         beat_high;
  logic         first_pending;
  logic [1:0]   frame_protocol;
  logic [8:0]   frame_fields;
  logic [31:0]  descriptor_low;
  logic [63:0]  first_copy;
  logic [7:0]   frame_first_address;
  logic [5:0]   frame_words;
  logic         released;
  logic         claimed;
  logic [7:0]   write_pointer;
  logic         rewrite_pending;
  logic         rewrite_release;
  logic [11:0]  rewrite_record;
  logic         active_valid;
  logic [7:0]   active_address;
  logic [1:0]   active_slot;

  // Accounting
  logic [8:0]   words_held;
  logic [8:0]   words_unread;
  logic [8:0]   credit_due;
  logic [9:0]   credit_total;
  logic [9:0]   discard_total;
  logic [8:0]   frames_held;
  logic [8:0]   discard_due;
  logic [8:0]   frames_ready;

  // Read side, one half word at a time
  logic [7:0]   read_pointer;
  logic         read_half;
  logic         frame_reading;
  logic         first_wait;
  logic         using_active;
  logic [7:0]   end_address;
  logic [1:0]   end_slot;
  logic         stage1_valid;
  logic         stage1_first;
  logic         stage1_last;
  logic         stage1_half;
  logic [1:0]   stage1_count;
  logic         stage2_valid;
  logic         stage2_first;
  logic         stage2_last;
  logic         stage2_half;
  logic [1:0]   stage2_count;

  // Dwords waiting for the lane
  logic [63:0]  pending_data;
  logic [1:0]   pending_count;
  logic         pending_position;
  logic         pending_first;
  logic         pending_last;

  // Combinational terms
  logic         flush;
  logic         take_descriptor;
  logic         take_payload;
  logic         take_word;
  logic         discard_beat;
  logic         discard_word;
  logic         discard_start;
  logic         word_write;
  logic         frame_end;
  logic [1:0]   last_slot;
  logic [11:0]  end_record;
  logic         early_start;
  logic         frame_release;
  logic         write_now;
  logic         pending_leaving;
  logic         start_issue;
  logic         stream_issue;
  logic         read_issue;
  logic [7:0]   issue_end_address;
  logic [1:0]   issue_end_slot;
  logic         issue_last;
  logic         word_freed;
  logic [63:0]  read_dwords;
  logic         record_valid;
  logic         output_advance;
  logic         output_from_pending;
  logic         output_from_landing;
  logic         eof_taken;

  spl_sram_256x128 u_sram (
    .clk          (clk),
    .enable       (sram_enable),
    .write_enable (sram_write_enable),
    .address      (sram_address),
    .write_data   (write_data),
    .read_data    (sram_read_data)
  );

  // Capture the steering's beat before any logic
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_in_valid <= 1'b0;
    end else begin
      beat_in_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_in_data <= beat_data;
    beat_in_upper <= beat_upper_valid;
    beat_in_last <= beat_last;
  end

  // Classify the incoming beat
  assign flush = ~link_up;
  assign take_descriptor = beat_in_valid & link_up & ~frame_open & ~discarding & ~beat_in_last;
  assign take_payload = beat_in_valid & link_up & frame_open;
  assign take_word = take_descriptor | (take_payload & ~beat_high);
  assign discard_beat = beat_in_valid & ~take_descriptor & ~take_payload;
  assign discard_word = discard_beat & ~((frame_open | discarding) & beat_high);
  assign discard_start = beat_in_valid & ~link_up & ~frame_open & ~discarding;

  // Write a pair of beats, or a lone last beat
  assign word_write = take_payload & (beat_high | beat_in_last);
  assign frame_end = take_payload & beat_in_last;
  assign last_slot = {beat_high, beat_in_upper};
  assign end_record = {1'b1, 1'b0, last_slot, write_pointer};
  assign early_start = word_write & ~beat_in_last & frame_protocol[1] & ~released
                     & (frame_words == 6'(EARLY_START_WORDS - 1));
  assign descriptor_low = {15'd0, frame_fields, 6'd0, frame_protocol};

  // Build the word in the write register, which drives the memory directly
  always_ff @(posedge clk) begin
    if (rewrite_pending) begin
      write_data <= {first_copy, 20'd0, rewrite_record, descriptor_low};
    end else if (take_payload & beat_high & first_pending) begin
      write_data <= {beat_in_data, beat_in_last ? {20'd0, end_record} : 32'd0, descriptor_low};
    end else if (take_payload & beat_high) begin
      write_data[127:64] <= beat_in_data;
    end else if (take_payload) begin
      write_data[63:0] <= beat_in_data;
    end
  end

  // Track the frame being written
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_open <= 1'b0;
      discarding <= 1'b0;
      beat_high <= 1'b0;
      first_pending <= 1'b0;
      frame_protocol <= 2'd0;
      frame_fields <= 9'd0;
      first_copy <= 64'd0;
      frame_first_address <= 8'd0;
      frame_words <= 6'd0;
      released <= 1'b0;
      claimed <= 1'b0;
      write_pointer <= 8'd0;
    end else begin
      if (beat_in_valid) begin
        beat_high <= ~beat_high & ~beat_in_last;
      end

      if (take_descriptor) begin
        frame_open <= 1'b1;
        first_pending <= 1'b1;
        frame_protocol <= beat_in_data[1:0];
        frame_fields <= beat_in_data[16:8];
        frame_first_address <= write_pointer;
        frame_words <= 6'd0;
        released <= 1'b0;
        claimed <= 1'b0;
      end

      if (take_payload & beat_high & first_pending) begin
        first_copy <= beat_in_data;
        first_pending <= 1'b0;
      end

      if (word_write) begin
        write_pointer <= write_pointer + 8'd1;
        if (frame_words != 6'(EARLY_START_WORDS)) begin
          frame_words <= frame_words + 6'd1;
        end
      end

      if (early_start) begin
        released <= 1'b1;
      end

      if (read_issue & start_issue & frame_open & (read_pointer == frame_first_address)) begin
        claimed <= 1'b1;
      end

      if (frame_end) begin
        frame_open <= 1'b0;
      end

      // Discard the rest of a frame cut by link down, and any frame that starts while the link is down
      if (flush) begin
        frame_open <= 1'b0;
        first_pending <= 1'b0;
        write_pointer <= 8'd0;
        if (frame_open & ~(beat_in_valid & beat_in_last)) begin
          discarding <= 1'b1;
        end
        if (discard_start & ~beat_in_last) begin
          discarding <= 1'b1;
        end
      end
      if (discarding & beat_in_valid & beat_in_last) begin
        discarding <= 1'b0;
      end
    end
  end

  // Place the end record where the reader will find it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rewrite_pending <= 1'b0;
      rewrite_release <= 1'b0;
      rewrite_record <= 12'd0;
      active_valid <= 1'b0;
      active_address <= 8'd0;
      active_slot <= 2'd0;
    end else begin
      rewrite_pending <= frame_end & ~first_pending & ~claimed;
      rewrite_release <= ~released;
      rewrite_record <= end_record;
      if (flush) begin
        rewrite_pending <= 1'b0;
        active_valid <= 1'b0;
      end else if (frame_end & ~first_pending & claimed) begin
        active_valid <= 1'b1;
        active_address <= write_pointer;
        active_slot <= last_slot;
      end else if (read_issue & using_active & issue_last) begin
        active_valid <= 1'b0;
      end
    end
  end

  // Give writes the memory port and let reads wait
  assign write_now = word_write | (rewrite_pending & link_up);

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

  // Release a frame to the reader once its end record is in the memory, or early for a long FIS
  assign frame_release = (frame_end & first_pending) | (rewrite_pending & link_up & rewrite_release) | early_start;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frames_ready <= 9'd0;
    end else if (flush) begin
      frames_ready <= 9'd0;
    end else begin
      frames_ready <= frames_ready + {8'd0, frame_release} - {8'd0, read_issue & start_issue};
    end
  end

  // Read a half word only when the pending dwords will be gone as it lands
  assign pending_leaving = (pending_count == 2'd0) | ((pending_count == 2'd1) & output_advance);
  assign start_issue = ~frame_reading & (frames_ready != 9'd0);
  assign stream_issue = frame_reading & ~first_wait & (~using_active | active_valid | (words_unread != 9'd0));
  assign read_issue = link_up & ~write_now & ~stage1_valid & ~stage2_valid & pending_leaving & (start_issue | stream_issue);
  assign issue_end_address = using_active ? active_address : end_address;
  assign issue_end_slot = using_active ? active_slot : end_slot;
  assign issue_last = ~start_issue & (~using_active | active_valid)
                    & (read_pointer == issue_end_address) & (read_half == issue_end_slot[1]);
  assign word_freed = read_issue & (read_half | issue_last);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= 8'd0;
      read_half <= 1'b0;
      frame_reading <= 1'b0;
      first_wait <= 1'b0;
      using_active <= 1'b0;
      end_address <= 8'd0;
      end_slot <= 2'd0;
      stage1_valid <= 1'b0;
      stage1_first <= 1'b0;
      stage1_last <= 1'b0;
      stage1_half <= 1'b0;
      stage1_count <= 2'd0;
      stage2_valid <= 1'b0;
      stage2_first <= 1'b0;
      stage2_last <= 1'b0;
      stage2_half <= 1'b0;
      stage2_count <= 2'd0;
    end else if (flush) begin
      read_pointer <= 8'd0;
      read_half <= 1'b0;
      frame_reading <= 1'b0;
      first_wait <= 1'b0;
      using_active <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= read_issue;
      stage2_valid <= stage1_valid;
      stage2_first <= stage1_first;
      stage2_last <= stage1_last;
      stage2_half <= stage1_half;
      stage2_count <= stage1_count;

      if (read_issue) begin
        stage1_first <= start_issue;
        stage1_last <= issue_last;
        stage1_half <= read_half;
        stage1_count <= issue_last ? {1'b0, issue_end_slot[0]} + 2'd1 : 2'd2;
        if (read_half | issue_last) begin
          read_pointer <= read_pointer + 8'd1;
          read_half <= 1'b0;
        end else begin
          read_half <= 1'b1;
        end
      end

      if (read_issue & start_issue) begin
        frame_reading <= 1'b1;
        first_wait <= 1'b1;
      end else if (read_issue & issue_last) begin
        frame_reading <= 1'b0;
      end

      // Learn where the frame ends from its descriptor
      if (stage2_valid & stage2_first) begin
        first_wait <= 1'b0;
        using_active <= ~record_valid;
        end_address <= sram_read_data[39:32];
        end_slot <= sram_read_data[41:40];
      end
    end
  end

  // Clear the end record from the descriptor before it leaves
  assign record_valid = sram_read_data[32 + END_VALID_BIT];
  assign read_dwords[31:0] = stage2_half ? sram_read_data[95:64] : sram_read_data[31:0];
  assign read_dwords[63:32] = stage2_first ? 32'd0 : (stage2_half ? sram_read_data[127:96] : sram_read_data[63:32]);

  // Hand the lane one dword at a time, straight from the memory when nothing waits
  assign output_advance = ~txb_valid | txb_ready;
  assign output_from_pending = output_advance & (pending_count != 2'd0);
  assign output_from_landing = output_advance & (pending_count == 2'd0) & stage2_valid;
  assign eof_taken = txb_valid & txb_ready & txb_eof;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_count <= 2'd0;
      pending_position <= 1'b0;
      pending_first <= 1'b0;
      pending_last <= 1'b0;
      txb_valid <= 1'b0;
      txb_sof <= 1'b0;
      txb_eof <= 1'b0;
    end else if (flush) begin
      pending_count <= 2'd0;
      txb_valid <= 1'b0;
    end else begin
      if (output_from_pending) begin
        pending_count <= pending_count - 2'd1;
        pending_position <= 1'b1;
      end
      if (stage2_valid) begin
        pending_first <= stage2_first;
        pending_last <= stage2_last;
        if (output_from_landing) begin
          pending_count <= stage2_count - 2'd1;
          pending_position <= 1'b1;
        end else begin
          pending_count <= stage2_count;
          pending_position <= 1'b0;
        end
      end

      if (output_from_pending) begin
        txb_valid <= 1'b1;
        txb_sof <= pending_first & ~pending_position;
        txb_eof <= pending_last & (pending_count == 2'd1);
      end else if (output_from_landing) begin
        txb_valid <= 1'b1;
        txb_sof <= stage2_first;
        txb_eof <= stage2_last & (stage2_count == 2'd1);
      end else if (output_advance) begin
        txb_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      pending_data <= read_dwords;
    end
    if (output_from_pending) begin
      txb_data <= pending_position ? pending_data[63:32] : pending_data[31:0];
    end else if (output_from_landing) begin
      txb_data <= read_dwords[31:0];
    end
  end

  // Count the words written and not yet read, since the pointers meet both when the memory is empty and
  // when a long FIS fills it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      words_unread <= 9'd0;
    end else if (flush) begin
      words_unread <= 9'd0;
    end else begin
      words_unread <= words_unread + {8'd0, word_write} - {8'd0, word_freed};
    end
  end

  // Return one credit per word freed or discarded, the cycle after it, and count discarded frames
  // credit_return leaves a cycle earlier than it used to, because the steering now captures it before use.
  assign credit_total = {1'b0, credit_due} + (flush ? {1'b0, words_held} : {9'd0, word_freed}) + {9'd0, discard_word};
  assign discard_total = {1'b0, discard_due} + (flush ? {1'b0, frames_held} + {9'd0, discard_start} : 10'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      words_held <= 9'd0;
      credit_due <= 9'd0;
      credit_return <= 1'b0;
      frames_held <= 9'd0;
      discard_due <= 9'd0;
      discard_frame <= 1'b0;
    end else begin
      credit_return <= credit_total != 10'd0;
      credit_due <= 9'(credit_total - {9'd0, credit_total != 10'd0});
      discard_frame <= discard_due != 9'd0;
      if (flush) begin
        words_held <= 9'd0;
        frames_held <= 9'd0;
        discard_due <= 9'(discard_total - {9'd0, discard_due != 9'd0});
      end else begin
        words_held <= words_held + {8'd0, take_word} - {8'd0, word_freed};
        frames_held <= frames_held + {8'd0, take_descriptor} - {8'd0, eof_taken};
        discard_due <= discard_due - {8'd0, discard_due != 9'd0};
      end
    end
  end

  // Count the captured beat as held, because a beat taken now raises the credit and discard pulses at the next
  // edge and the steering's busy no longer covers it by then.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      empty <= 1'b1;
    end else begin
      empty <= ~beat_in_valid & ~frame_open & ~discarding & (words_held == 9'd0) & (frames_held == 9'd0)
             & (credit_due == 9'd0) & ~credit_return & (discard_due == 9'd0) & ~discard_frame
             & ~txb_valid & (pending_count == 2'd0) & ~stage1_valid & ~stage2_valid & ~rewrite_pending;
    end
  end

endmodule
