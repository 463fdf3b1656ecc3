// Lane transmit path

module spl_tx_path
  import spl_pkg::*;
#(
  localparam int LEVEL_WIDTH = $clog2(FRAME_FIFO_DEPTH + 1)
) (
  input  logic                   tx_clk,
  input  logic                   tx_rst_n,
  input  logic                   core_clk,
  input  logic                   core_reset_n,
  input  logic                   link_reset_n,
  input  logic                   test_mode,

  input  logic                   cfg_sata,
  input  logic [1:0]             cfg_rate,
  input  logic                   transmit_valid,
  output logic                   transmit_ready,
  input  transmit_kind_t         transmit_kind,
  input  logic                   transmit_eof,
  input  frame_type_t            transmit_frame_type,
  input  logic                   transmit_rate_change,
  input  logic [1:0]             transmit_rate,
  input  logic [31:0]            transmit_data,
  output logic [LEVEL_WIDTH-1:0] transmit_level,

  input  logic                   hold_request,
  input  logic                   break_flush,
  input  logic                   remote_hold,
  input  logic                   receive_fifo_hold,
  output logic                   frame_sent,
  output logic                   frame_end_sent,
  output logic                   address_sent,
  output logic                   hold_sent,

  output logic [31:0]            phy_tx_data,
  output logic [3:0]             phy_tx_k,
  output logic                   phy_tx_valid
);

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_DATA,
    SEND_CRC,
    SEND_END
  } send_state_t;

  logic            tx_reset_n;
  logic            event_reset_n;
  logic            core_side_reset_n;
  logic [1:0]      lane_rate;
  logic            lane_sata;
  logic            request_seen;
  logic            fifo_hold_seen;
  logic            remote_hold_seen;
  logic            local_hold;
  logic            flush_seen;
  logic            flush_last;
  logic            flush_rise;
  logic [1:0]      breaks_owed;
  logic            flushing;
  logic            head_break;
  logic            drop;
  logic            head_kept;

  transmit_entry_t write_entry;
  transmit_entry_t head;
  logic            head_valid;
  logic            pop;

  logic [1:0]      rate_settled;
  logic [2:0]      rate_counter;
  logic [2:0]      rate_mask;
  logic            slot;
  logic [7:0]      slot_count;
  logic [1:0]      connection_rate;
  logic            rate_ahead;
  logic [1:0]      slot_rate;
  logic [1:0]      fill_shift;
  logic [2:0]      fill_mask;
  logic            align_slot;
  logic            real_slot;

  typedef enum logic [2:0] {
    DUE_FILLER,
    DUE_HEAD,
    DUE_HOLD,
    DUE_HOLDA,
    DUE_START,
    DUE_END,
    DUE_ALIGN
  } due_source_t;

  typedef enum logic [2:0] {
    SEND_ALIGN,
    SEND_PRIMITIVE,
    SEND_CONT,
    SEND_JUNK,
    SEND_SCRAMBLED
  } send_kind_t;

  send_state_t     state;
  send_state_t     state_next;
  frame_type_t     frame_type;
  logic [31:0]     filler;
  logic            filler_named;
  logic [31:0]     idle_filler;
  logic [31:0]     last_primitive;
  logic [1:0]      run_count;
  logic            cont_sent;
  logic            frame_toggle;
  logic            address_toggle;
  logic            hold_toggle;
  logic            frame_toggle_seen;
  logic            address_toggle_seen;
  logic            hold_toggle_seen;
  logic            frame_toggle_last;
  logic            address_toggle_last;
  logic            hold_toggle_last;

  due_source_t     due_source;
  logic [31:0]     due_primitive;
  logic            due_same;
  logic            due_sata;
  logic [31:0]     start_primitive;
  logic [31:0]     end_primitive;
  logic            filler_same;
  logic            head_same;
  logic            last_is_hold;
  logic            last_is_holda;
  logic            filler_sata;
  logic            head_sata;
  logic            filler_receiving;
  logic            send_scrambled;
  logic [31:0]     scrambled_value;
  logic            start_frame;
  logic            take_frame_data;
  logic            set_filler;
  logic            apply_rate;
  logic            end_delimiter;
  logic            repeating;
  logic            send_cont;
  logic            send_junk;
  logic            end_run;
  logic            scramble_slot;
  logic [31:0]     frame_mask;
  logic            stage_valid;
  send_kind_t      stage_kind;
  logic [31:0]     stage_primitive;
  logic [31:0]     stage_scrambled;
  logic [31:0]     junk_mask;
  logic [31:0]     remainder;
  logic [31:0]     crc_dword;

  // Reset the path with the shared transmit reset or on link down
  spl_reset_sync u_tx_reset_sync (
    .clk           (tx_clk),
    .async_reset_n (tx_rst_n & link_reset_n),
    .test_mode     (test_mode),
    .reset_n       (tx_reset_n)
  );

  // Clear the sent-frame and HOLD events on both sides only with the link reset, which also
  // follows a transmit reset, so that tx_rst_n reaches no core_clk register
  spl_reset_sync u_event_reset_sync (
    .clk           (tx_clk),
    .async_reset_n (link_reset_n),
    .test_mode     (test_mode),
    .reset_n       (event_reset_n)
  );

  spl_reset_sync u_core_reset_sync (
    .clk           (core_clk),
    .async_reset_n (core_reset_n & link_reset_n),
    .test_mode     (test_mode),
    .reset_n       (core_side_reset_n)
  );

  // Bring the static rate and mode and the HOLD requests into tx_clk
  spl_sync #(
    .WIDTH (2)
  ) u_rate_sync (
    .clk      (tx_clk),
    .reset_n  (tx_reset_n),
    .data_in  (cfg_rate),
    .data_out (lane_rate)
  );

  spl_sync u_sata_sync (
    .clk      (tx_clk),
    .reset_n  (tx_reset_n),
    .data_in  (cfg_sata),
    .data_out (lane_sata)
  );

  spl_sync #(
    .WIDTH (3)
  ) u_hold_sync (
    .clk      (tx_clk),
    .reset_n  (tx_reset_n),
    .data_in  ({hold_request, receive_fifo_hold, remote_hold}),
    .data_out ({request_seen, fifo_hold_seen, remote_hold_seen})
  );

  assign local_hold = request_seen | fifo_hold_seen;

  // Bring the link layer's flush level into tx_clk
  spl_sync u_flush_sync (
    .clk      (tx_clk),
    .reset_n  (tx_reset_n),
    .data_in  (break_flush),
    .data_out (flush_seen)
  );

  // Queue the link layer's entries
  assign write_entry.kind = transmit_kind;
  assign write_entry.eof = transmit_eof;
  assign write_entry.frame_type = transmit_frame_type;
  assign write_entry.rate_change = transmit_rate_change;
  assign write_entry.rate = transmit_rate;
  assign write_entry.data = transmit_data;

  spl_frame_fifo #(
    .WIDTH      ($bits(transmit_entry_t)),
    .READ_LEADS (1'b1)
  ) u_transmit_fifo (
    .test_mode     (test_mode),
    .flush_n       (link_reset_n),
    .write_clk     (core_clk),
    .write_reset_n (core_reset_n),
    .write_valid   (transmit_valid),
    .write_ready   (transmit_ready),
    .write_data    (write_entry),
    .write_level   (transmit_level),
    .read_clk      (tx_clk),
    .read_reset_n  (tx_rst_n),
    .read_valid    (head_valid),
    .read_ready    (pop),
    .read_data     (head)
  );

  // Drop every entry queued behind the frame being sent, up to the BREAK that the flush level announced
  // The rising edge counts at once, since the BREAK's pointer may cross a tx_clk cycle after the level.
  assign flush_rise = flush_seen & ~flush_last;
  assign flushing = (breaks_owed != 2'd0) | flush_rise;
  assign head_break = (head.kind == TRANSMIT_PRIMITIVE) & (head.data == PRIMITIVE_BREAK);
  assign drop = flushing & head_valid & ~head_break & (state == SEND_IDLE);
  assign head_kept = head_valid & ~drop;

  always_ff @(posedge tx_clk) begin
    if (!tx_reset_n) begin
      flush_last <= 1'b0;
      breaks_owed <= '0;
    end else begin
      flush_last <= flush_seen;
      breaks_owed <= breaks_owed + {1'b0, flush_rise} - {1'b0, flushing & pop & head_break};
    end
  end

  // Pace the slots by the lane rate, from the cycle its synchronizer has filled after reset
  assign rate_mask = {lane_rate == 2'd3, lane_rate[1], lane_rate != 2'd0};
  assign slot = rate_settled[1] & ((rate_counter & rate_mask) == 3'd0);

  always_ff @(posedge tx_clk) begin
    if (!tx_reset_n) begin
      rate_settled <= '0;
      rate_counter <= '0;
      slot_count <= '0;
    end else begin
      rate_settled <= {rate_settled[0], 1'b1};
      if (rate_settled[1]) begin
        rate_counter <= rate_counter + 1'b1;
      end
      if (slot) begin
        slot_count <= slot_count + 1'b1;
      end
    end
  end

  // Fill all but the first slot of each group with ALIGN at a slower connection rate
  // An entry that slows the connection is itself held to the slower grid, one that speeds it up is not.
  assign rate_ahead = (state == SEND_IDLE) & head_valid & (head.kind != TRANSMIT_FRAME) & head.rate_change
                    & (head.rate > connection_rate);
  assign slot_rate = rate_ahead ? head.rate : connection_rate;
  assign fill_shift = (slot_rate > lane_rate) ? slot_rate - lane_rate : 2'd0;
  assign fill_mask = {fill_shift == 2'd3, fill_shift[1], fill_shift != 2'd0};

  // Send an ALIGN pair at the start of every 256 slots
  assign align_slot = (slot_count[7:1] == 7'd0) | ((slot_count[2:0] & fill_mask) != 3'd0);
  assign real_slot = slot & ~align_slot;

  spl_scrambler u_frame_scrambler (
    .clk     (tx_clk),
    .reset_n (tx_reset_n),
    .restart (start_frame),
    .advance (scramble_slot),
    .mask    (frame_mask)
  );

  spl_scrambler u_junk_scrambler (
    .clk     (tx_clk),
    .reset_n (tx_reset_n),
    .restart (1'b0),
    .advance (send_junk),
    .mask    (junk_mask)
  );

  spl_crc32 u_crc (
    .clk       (tx_clk),
    .reset_n   (tx_reset_n),
    .start     (start_frame),
    .seed      ((head.frame_type == FRAME_SATA) ? CRC_SEED_SATA : CRC_SEED_SAS),
    .advance   (take_frame_data),
    .data      (head.data),
    .remainder (remainder)
  );

  assign crc_dword = (frame_type == FRAME_SATA) ? remainder : ~remainder;

  // Idle in SATA framing on a native SATA lane, in SAS otherwise
  assign idle_filler = lane_sata ? PRIMITIVE_SYNC : PRIMITIVE_ALIGN;

  // Compare every candidate with the last primitive alongside the choice, not after it
  // HOLD and HOLDA replace R_IP only as the filler, whose flag is registered when it is set
  assign filler_same = filler == last_primitive;
  assign head_same = head.data == last_primitive;
  assign last_is_hold = last_primitive == PRIMITIVE_HOLD;
  assign last_is_holda = last_primitive == PRIMITIVE_HOLDA;
  assign filler_sata = filler[7:0] == K28_3;
  assign head_sata = head.data[7:0] == K28_3;

  // Name the delimiters
  always_comb begin
    case (head.frame_type)
      FRAME_ADDRESS: start_primitive = PRIMITIVE_SOAF;
      FRAME_SATA:    start_primitive = PRIMITIVE_SATA_SOF;
      default:       start_primitive = PRIMITIVE_SOF;
    endcase
    case (frame_type)
      FRAME_ADDRESS: end_primitive = PRIMITIVE_EOAF;
      FRAME_SATA:    end_primitive = PRIMITIVE_SATA_EOF;
      default:       end_primitive = PRIMITIVE_EOF;
    endcase
  end

  // Choose the source of the dword due in a slot that is not an ALIGN slot
  always_comb begin
    due_source = DUE_FILLER;
    send_scrambled = 1'b0;
    scrambled_value = head.data;
    start_frame = 1'b0;
    take_frame_data = 1'b0;
    set_filler = 1'b0;
    apply_rate = 1'b0;
    end_delimiter = 1'b0;
    pop = 1'b0;
    state_next = state;
    case (state)
      SEND_IDLE: begin
        if (head_kept & (head.kind == TRANSMIT_FRAME)) begin
          due_source = DUE_START;
          start_frame = real_slot;
          state_next = SEND_DATA;
        end else if (head_kept) begin
          due_source = DUE_HEAD;
          set_filler = head.kind == TRANSMIT_IDLE;
          apply_rate = real_slot & head.rate_change;
          pop = real_slot;
        end else if (filler_receiving & local_hold) begin
          due_source = DUE_HOLD;
        end else if (filler_receiving & remote_hold_seen) begin
          due_source = DUE_HOLDA;
        end
      end
      SEND_DATA: begin
        if ((frame_type == FRAME_SATA) & remote_hold_seen) begin
          due_source = DUE_HOLDA;
        end else if (head_valid & (head.kind != TRANSMIT_FRAME)) begin
          // A primitive behind a cut frame: close the frame with an inverted CRC, so that no receiver takes it
          send_scrambled = 1'b1;
          scrambled_value = ~crc_dword;
          state_next = SEND_END;
        end else if (head_valid) begin
          send_scrambled = 1'b1;
          take_frame_data = real_slot;
          pop = real_slot;
          if (head.eof) begin
            state_next = SEND_CRC;
          end
        end else if (frame_type == FRAME_SATA) begin
          due_source = DUE_HOLD;
        end else begin
          due_source = DUE_ALIGN;
        end
      end
      SEND_CRC: begin
        send_scrambled = 1'b1;
        scrambled_value = crc_dword;
        state_next = SEND_END;
      end
      default: begin
        due_source = DUE_END;
        end_delimiter = 1'b1;
        state_next = SEND_IDLE;
      end
    endcase

    // Close a CONT run with one more copy of its primitive before a frame dword, because the
    // receiver discards every k = 0 dword after CONT until the next primitive
    end_run = 1'b0;
    if (send_scrambled & cont_sent) begin
      end_run = 1'b1;
      pop = 1'b0;
      take_frame_data = 1'b0;
      state_next = state;
    end

    // Drop a flushed entry in any cycle, not only in a slot
    if (drop) begin
      pop = 1'b1;
    end
  end

  // Select the due primitive and what is known of it
  always_comb begin
    case (due_source)
      DUE_HEAD: begin
        due_primitive = head.data;
        due_same = head_same;
        due_sata = head_sata;
      end
      DUE_HOLD: begin
        due_primitive = PRIMITIVE_HOLD;
        due_same = last_is_hold;
        due_sata = 1'b1;
      end
      DUE_HOLDA: begin
        due_primitive = PRIMITIVE_HOLDA;
        due_same = last_is_holda;
        due_sata = 1'b1;
      end
      DUE_START: begin
        due_primitive = start_primitive;
        due_same = 1'b0;
        due_sata = 1'b0;
      end
      DUE_END: begin
        due_primitive = end_primitive;
        due_same = 1'b0;
        due_sata = 1'b0;
      end
      DUE_ALIGN: begin
        due_primitive = PRIMITIVE_ALIGN;
        due_same = 1'b0;
        due_sata = 1'b0;
      end
      default: begin
        due_primitive = filler;
        due_same = filler_same;
        due_sata = filler_sata;
      end
    endcase
  end

  // Replace the third and later copies of a SATA primitive with CONT and junk
  assign scramble_slot = real_slot & send_scrambled & ~cont_sent;
  assign repeating = due_sata & due_same & (run_count == 2'd2);
  assign send_cont = ~send_scrambled & repeating & ~cont_sent;
  assign send_junk = real_slot & ~send_scrambled & repeating & cont_sent;

  always_ff @(posedge tx_clk) begin
    if (!tx_reset_n) begin
      state <= SEND_IDLE;
      frame_type <= FRAME_SAS;
      filler <= PRIMITIVE_ALIGN;
      filler_named <= 1'b0;
      filler_receiving <= 1'b0;
      connection_rate <= '0;
      last_primitive <= '0;
      run_count <= '0;
      cont_sent <= 1'b0;
    end else begin
      // Send the protocol's idle filler until the link layer names one
      if (~filler_named) begin
        filler <= idle_filler;
      end

      // Keep the filler that a dropped entry names, as the link layer counts it written
      if (drop & (head.kind == TRANSMIT_IDLE)) begin
        filler <= head.data;
        filler_named <= 1'b1;
        filler_receiving <= head.data == PRIMITIVE_R_IP;
      end
      // Keep a slower rate that a dropped entry carries, as the link layer counts it written, so that the BREAK
      // behind it keeps to the fill. A faster rate comes only with a CLOSE or OPEN_REJECT, and the fill does not
      // end on one that was dropped, so the BREAK sets the lane rate when it is sent.
      if (drop & (head.kind != TRANSMIT_FRAME) & head.rate_change & (head.rate > connection_rate)) begin
        connection_rate <= head.rate;
      end
      if (real_slot) begin
        state <= state_next;
        if (start_frame) begin
          frame_type <= head.frame_type;
        end
        if (set_filler) begin
          filler <= head.data;
          filler_named <= 1'b1;
          filler_receiving <= head.data == PRIMITIVE_R_IP;
        end
        if (end_delimiter & (frame_type == FRAME_SATA)) begin
          filler <= PRIMITIVE_WTRM;
          filler_named <= 1'b1;
          filler_receiving <= 1'b0;
        end
        if (apply_rate) begin
          connection_rate <= head.rate;
        end
        if (end_run) begin
          cont_sent <= 1'b0;
        end else if (send_scrambled) begin
          last_primitive <= '0;
          run_count <= '0;
          cont_sent <= 1'b0;
        end else begin
          last_primitive <= due_primitive;
          if (due_same) begin
            if (run_count != 2'd2) begin
              run_count <= run_count + 1'b1;
            end
            if (send_cont) begin
              cont_sent <= 1'b1;
            end
          end else begin
            run_count <= 2'd1;
            cont_sent <= 1'b0;
          end
        end
      end
    end
  end

  // Toggle once per sent frame, sent address frame and HOLD run, and hold the toggles through a transmit reset
  always_ff @(posedge tx_clk) begin
    if (!event_reset_n) begin
      frame_toggle <= 1'b0;
      address_toggle <= 1'b0;
      hold_toggle <= 1'b0;
    end else if (tx_reset_n & real_slot) begin
      if (end_delimiter & (frame_type != FRAME_ADDRESS)) begin
        frame_toggle <= ~frame_toggle;
      end
      if (end_delimiter & (frame_type == FRAME_ADDRESS)) begin
        address_toggle <= ~address_toggle;
      end
      if (~send_scrambled & (due_source == DUE_HOLD) & ~last_is_hold) begin
        hold_toggle <= ~hold_toggle;
      end
    end
  end

  // Hold the slot's choice for one cycle, so that the bus register only selects among flops
  always_ff @(posedge tx_clk) begin
    if (!tx_reset_n) begin
      stage_valid <= 1'b0;
      stage_kind <= SEND_ALIGN;
      stage_primitive <= '0;
      stage_scrambled <= '0;
    end else begin
      stage_valid <= slot;
      if (slot) begin
        if (align_slot) begin
          stage_kind <= SEND_ALIGN;
        end else if (end_run) begin
          stage_kind <= SEND_PRIMITIVE;
        end else if (send_scrambled) begin
          stage_kind <= SEND_SCRAMBLED;
        end else if (send_junk) begin
          stage_kind <= SEND_JUNK;
        end else if (send_cont) begin
          stage_kind <= SEND_CONT;
        end else begin
          stage_kind <= SEND_PRIMITIVE;
        end
        stage_primitive <= end_run ? last_primitive : due_primitive;
        stage_scrambled <= scrambled_value ^ frame_mask;
      end
    end
  end

  // Register the bus
  always_ff @(posedge tx_clk) begin
    if (!tx_reset_n) begin
      phy_tx_valid <= 1'b0;
      phy_tx_data <= '0;
      phy_tx_k <= '0;
    end else begin
      phy_tx_valid <= stage_valid;
      if (stage_valid) begin
        case (stage_kind)
          SEND_ALIGN: begin
            phy_tx_data <= PRIMITIVE_ALIGN;
            phy_tx_k <= PRIMITIVE_K;
          end
          SEND_CONT: begin
            phy_tx_data <= PRIMITIVE_CONT;
            phy_tx_k <= PRIMITIVE_K;
          end
          SEND_JUNK: begin
            phy_tx_data <= junk_mask;
            phy_tx_k <= 4'b0000;
          end
          SEND_SCRAMBLED: begin
            phy_tx_data <= stage_scrambled;
            phy_tx_k <= 4'b0000;
          end
          default: begin
            phy_tx_data <= stage_primitive;
            phy_tx_k <= PRIMITIVE_K;
          end
        endcase
      end
    end
  end

  // Report sent frames, sent address frames (their EOAF) and HOLD runs as core_clk pulses
  // The link layer takes its own copy of the frame pulse, so that the status register drives only its port.
  spl_sync #(
    .WIDTH (3)
  ) u_event_sync (
    .clk      (core_clk),
    .reset_n  (core_side_reset_n),
    .data_in  ({frame_toggle, address_toggle, hold_toggle}),
    .data_out ({frame_toggle_seen, address_toggle_seen, hold_toggle_seen})
  );

  // Register the sent-frame pulse twice, so that the FRAME_TX port's register drives the port alone and the
  // link layer's count reads its own copy
  always_ff @(posedge core_clk) begin
    if (!core_side_reset_n) begin
      frame_toggle_last <= 1'b0;
      address_toggle_last <= 1'b0;
      hold_toggle_last <= 1'b0;
      frame_sent <= 1'b0;
      frame_end_sent <= 1'b0;
      address_sent <= 1'b0;
      hold_sent <= 1'b0;
    end else begin
      frame_toggle_last <= frame_toggle_seen;
      address_toggle_last <= address_toggle_seen;
      hold_toggle_last <= hold_toggle_seen;
      frame_sent <= frame_toggle_seen ^ frame_toggle_last;
      frame_end_sent <= frame_toggle_seen ^ frame_toggle_last;
      address_sent <= address_toggle_seen ^ address_toggle_last;
      hold_sent <= hold_toggle_seen ^ hold_toggle_last;
    end
  end

endmodule
