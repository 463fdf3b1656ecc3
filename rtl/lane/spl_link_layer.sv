// Lane link and port layer

module spl_link_layer
  import spl_pkg::*;
#(
  localparam int LEVEL_WIDTH = $clog2(FRAME_FIFO_DEPTH + 1)
) (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             cfg_sata,
  input  logic [1:0]       cfg_rate,
  input  logic [63:0]      cfg_sas_addr,
  input  logic [23:0]      cfg_timeout,
  input  logic [15:0]      cfg_idle_close,
  input  logic [LEVEL_WIDTH-1:0] transmit_level,
  input  logic             open_sent,
  input  logic             frame_sent,

  input  logic             receive_valid,
  output logic             receive_ready,
  input  logic             receive_data_valid,
  input  logic             receive_sof,
  input  logic             receive_eof,
  input  frame_status_t    receive_status,
  input  frame_type_t      receive_frame_type,
  input  logic [31:0]      receive_data,
  input  primitive_class_t receive_class,
  input  logic [2:0]       receive_reject_reason,
  output logic             receive_smp,

  output logic             transmit_valid,
  input  logic             transmit_ready,
  output transmit_kind_t   transmit_kind,
  output logic             transmit_eof,
  output frame_type_t      transmit_frame_type,
  output logic             transmit_rate_change,
  output logic [1:0]       transmit_rate,
  output logic [31:0]      transmit_data,
  output logic             hold_request,
  output logic             break_flush,

  output logic             rxb_valid,
  output logic [31:0]      rxb_data,
  output logic             rxb_sof,
  output logic             rxb_eof,
  output logic [1:0]       rxb_status,
  output logic [1:0]       rxb_proto,
  output logic [7:0]       rxb_dev,
  input  logic             rxb_hold,
  output logic             rxb_credit_req,
  input  logic             rxb_credit_ack,
  output logic             rxb_credit_release,

  input  logic             txb_valid,
  output logic             txb_ready,
  input  logic [31:0]      txb_data,
  input  logic             txb_sof,
  input  logic             txb_eof,

  output logic             aff_req,
  output logic [1:0]       aff_op,
  output logic [7:0]       aff_dev,
  input  logic             aff_ack,
  input  logic             aff_grant,
  input  logic [63:0]      aff_addr,
  input  logic [1:0]       aff_rate,

  output logic [3:0]       sts_state,
  output logic             sts_frame_rx,
  output logic             sts_crc_err,
  output logic             sts_open_reject,
  output logic             sts_abort,
  output logic             sts_invalid,
  output logic             sts_fail,
  output logic [7:0]       sts_fail_reason,
  output logic [7:0]       sts_fail_dev
);

  // Connection states, one-hot
  localparam int IDLE       = 0;
  localparam int TRACKER    = 1;
  localparam int CLAIM_WAIT = 2;
  localparam int RESERVE    = 3;
  localparam int OPEN_SEND  = 4;
  localparam int OPEN_WAIT  = 5;
  localparam int ANSWER     = 6;
  localparam int CONNECTED  = 7;
  localparam int CLOSING    = 8;
  localparam int BREAKING   = 9;
  localparam int SATA       = 10;
  localparam int STATES     = 11;

  // A BREAK reaches the state register 7.6 to 9.2 ns after it arrives on phy_rx, and an OPEN's EOAF is reported
  // up to 0.8 ns before it leaves phy_tx. BREAK is not taken as the OPEN's answer for 13 cycles (10.8 ns) after
  // the report, so that one that arrived before the EOAF left is never taken. One that arrives up to 3.2 ns after
  // the EOAF is not taken either, and cannot be an answer, since the remote end has not yet received the EOAF.
  localparam int OPEN_SETTLE_CYCLES = 13;

  // SATA framing states, one-hot
  localparam int FRAMING_IDLE     = 0;
  localparam int FRAMING_REQUEST  = 1;
  localparam int FRAMING_SENDING  = 2;
  localparam int FRAMING_STATUS   = 3;
  localparam int FRAMING_OFFER    = 4;
  localparam int FRAMING_READY    = 5;
  localparam int FRAMING_RECEIVE  = 6;
  localparam int FRAMING_END      = 7;
  localparam int FRAMINGS         = 8;

  // Host frame states, one-hot
  localparam int HOST_EMPTY   = 0;
  localparam int HOST_SECOND  = 1;
  localparam int HOST_READY   = 2;
  localparam int HOST_SENDING = 3;
  localparam int HOST_DISCARD = 4;
  localparam int HOSTS        = 5;

  // Tracker operations
  localparam logic [1:0] OPERATION_LOOKUP  = 2'd0;
  localparam logic [1:0] OPERATION_CLAIM   = 2'd1;
  localparam logic [1:0] OPERATION_RELEASE = 2'd2;

  // Failure reasons beyond the OPEN_REJECT codes
  localparam logic [7:0] FAIL_INVALID_ENTRY = 8'h10;
  localparam logic [7:0] FAIL_TIMEOUT       = 8'h11;
  localparam logic [7:0] FAIL_NAK           = 8'h12;
  localparam logic [7:0] FAIL_R_ERR         = 8'h13;
  localparam logic [7:0] FAIL_BREAK         = 8'h14;
  localparam logic [7:0] FAIL_CLAIM         = 8'h15;
  localparam logic [7:0] FAIL_PROTOCOL      = 8'h16;

  // Boundary registers
  logic                lane_sata;
  logic [1:0]          lane_rate;
  logic [63:0]         lane_sas_addr;
  logic [23:0]         lane_timeout;
  logic [15:0]         lane_idle_close;
  logic                tracker_answer;
  logic                tracker_grant;
  logic [63:0]         tracker_addr;
  logic [1:0]          tracker_rate;
  logic                reservation_granted;
  logic                buffer_hold;
  logic                host_dword_valid;
  logic [31:0]         host_dword_data;
  logic                host_dword_sof;
  logic                host_dword_eof;
  logic                transmit_room;

  logic [STATES-1:0]   state;
  logic [STATES-1:0]   state_next;
  logic [FRAMINGS-1:0] framing;
  logic [FRAMINGS-1:0] framing_next;
  logic [HOSTS-1:0]    host;
  logic [HOSTS-1:0]    host_next;

  // Turn, received entry and its events
  logic        receive_turn;
  logic        receive_allowed;
  logic        take;
  logic        got_open_accept;
  logic        got_open_reject;
  logic        got_close;
  logic        got_done;
  logic        got_rrdy;
  logic        got_credit_blocked;
  logic        credit_blocked;
  logic        got_ack;
  logic        got_nak;
  logic        got_break;
  logic        got_x_rdy;
  logic        got_r_rdy;
  logic        got_r_ok;
  logic        got_r_err;
  logic        got_sync;
  logic        got_frame_start;
  logic        got_frame_end;
  logic        frame_good;

  // Host descriptor
  protocol_t   host_protocol;
  logic [7:0]  host_device;
  logic        host_close;
  logic        take_host_dword;
  logic        ssp_frame_begin;
  logic        smp_frame_begin;
  logic        frame_begin;
  logic        fis_request;
  logic        host_sas_frame;
  logic        host_mismatch;
  logic        host_served;

  // Connection
  protocol_t   connection_protocol;
  logic [7:0]  connection_device;
  logic        connection_outgoing;
  logic [1:0]  connection_rate;
  logic        rate_active;
  logic        done_sent;
  logic        done_received;
  logic        close_due;
  logic        close_received;
  logic        smp_request_sent;
  logic        smp_response_done;
  logic        close_requested;
  logic        framing_active;
  logic        stp_connection;
  logic        ssp_connection;
  logic        smp_connection;

  // Destination of the next OPEN
  logic [63:0] destination_address;
  logic [1:0]  destination_rate;
  logic [1:0]  tracker_operation;
  logic        tracker_invalid;

  // Affiliation
  logic        affiliated;
  logic [7:0]  affiliated_device;
  logic [63:0] affiliated_address;
  logic [1:0]  affiliated_rate;
  logic        release_armed;
  logic        release_due;
  logic        fis_close;
  logic        remote_ending;
  logic [7:0]  sent_device;

  // Incoming OPEN
  logic        open_decoding;
  logic        open_valid;
  logic [7:0]  open_reject_reason;
  logic        open_stp;
  logic [1:0]  open_rate;
  logic        open_source_wins;
  logic        open_pending;
  logic [7:0]  answer_reason;
  logic        answer_stp;
  logic [1:0]  answer_rate;

  // SSP credit both ways
  logic [3:0]  transmit_credit;
  logic [3:0]  unanswered;
  logic [1:0]  reservations_held;
  logic [1:0]  credit_outstanding;
  logic [1:0]  reservations_needed;
  logic        give_rrdy;
  logic        return_reservation;
  logic        receiving_sas_frame;
  logic        ssp_frame_start;
  logic        smp_frame_start;
  logic [1:0]  held_next;
  logic [1:0]  outstanding_next;
  logic        held_decrement;
  logic        outstanding_decrement;
  logic        credit_fold;
  logic [1:0]  reservations_wanted;

  // Pending transmit entries
  logic        break_pending;
  logic        flush_used;
  logic [1:0]  flush_count;
  logic        flush_settled;
  logic        flush_raise;
  logic        flush_lower;
  logic        answer_pending;
  logic        answer_accept;
  logic        done_pending;
  logic        close_pending;
  logic        close_written;
  logic [1:0]  rrdy_pending;
  logic [2:0]  reply_count;
  logic [3:0]  reply_nak;
  logic [2:0]  reply_count_next;
  logic [3:0]  reply_nak_next;
  logic        reply_push;
  logic [2:0]  address_index;
  logic [31:0] address_dword;
  logic        frame_open;
  logic [31:0] filler_wanted;
  logic [31:0] filler_sent;
  logic [1:0]  rate_sent;
  logic [1:0]  rate_wanted;
  logic        frame_status_good;
  logic        frame_cut;

  // Transmit write selection
  logic        transmit_turn;
  logic        open_turn;
  logic        write_stream;
  logic        write_address;
  logic        write_break;
  logic        write_answer;
  logic        write_reply;
  logic        write_rrdy;
  logic        write_done;
  logic        write_close;
  logic        write_filler;
  logic        stream_dword;
  logic        stream_end;

  // Timers
  logic [11:0] answer_timer_low;
  logic [11:0] answer_timer_high;
  logic        answer_low_wraps;
  logic        answer_expired;
  logic        answer_timeout;
  logic        timer_restart;
  logic        timer_event;
  logic [1:0]  opens_queued;
  logic [3:0]  open_settle;
  logic        open_left;
  logic [3:0]  frames_queued;
  logic        frame_waiting;
  logic [STATES-1:0]   state_previous;
  logic [FRAMINGS-1:0] framing_previous;
  logic        state_changed;
  logic [7:0]  idle_timer_low;
  logic [7:0]  idle_timer_high;
  logic        idle_low_wraps;
  logic        idle_expired;
  logic        idle_timeout;
  logic        claim_retry;
  logic        idle_restart;

  // Failures
  logic        fail_event;
  logic        discard_host;
  logic [7:0]  fail_reason_next;
  logic [3:0]  fail_count_next;
  logic [3:0]  fail_count;

  // Delivery
  logic        delivering;
  logic        deliver;

  // Register the static configuration and the answers of the top
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_sata <= 1'b0;
      lane_rate <= '0;
      lane_sas_addr <= '0;
      lane_timeout <= '0;
      lane_idle_close <= '0;
      tracker_answer <= 1'b0;
      tracker_grant <= 1'b0;
      tracker_addr <= '0;
      tracker_rate <= '0;
      reservation_granted <= 1'b0;
      buffer_hold <= 1'b0;
      transmit_room <= 1'b0;
    end else begin
      lane_sata <= cfg_sata;
      lane_rate <= cfg_rate;
      lane_sas_addr <= cfg_sas_addr;
      lane_timeout <= cfg_timeout;
      lane_idle_close <= cfg_idle_close;
      tracker_answer <= aff_ack;
      tracker_grant <= aff_grant;
      tracker_addr <= aff_addr;
      tracker_rate <= aff_rate;
      reservation_granted <= rxb_credit_ack;
      buffer_hold <= rxb_hold;
      transmit_room <= transmit_level < LEVEL_WIDTH'(FRAME_FIFO_DEPTH - 4);
    end
  end

  // Stage each host dword taken from the transmit buffer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      host_dword_valid <= 1'b0;
      host_dword_data <= '0;
      host_dword_sof <= 1'b0;
      host_dword_eof <= 1'b0;
    end else begin
      host_dword_valid <= txb_valid & txb_ready;
      host_dword_data <= txb_data;
      host_dword_sof <= txb_sof;
      host_dword_eof <= txb_eof;
    end
  end

  // Take a received entry on every other cycle, transmit on the others
  // Entries behind an incoming OPEN wait until the connection state has acted on the OPEN, so that
  // every entry is taken in the order in which it arrived.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      receive_turn <= 1'b0;
      receive_allowed <= 1'b0;
    end else begin
      receive_turn <= ~receive_turn;
      receive_allowed <= ~receive_turn & ~open_decoding & ~open_valid & ~open_pending;
    end
  end

  assign transmit_turn = ~receive_turn;
  assign receive_ready = receive_allowed;
  assign take = receive_allowed & receive_valid;

  // Decode the registered class of the entry
  assign got_open_accept = take & (receive_class == CLASS_OPEN_ACCEPT);
  assign got_open_reject = take & (receive_class == CLASS_OPEN_REJECT);
  assign got_close       = take & (receive_class == CLASS_CLOSE);
  assign got_done        = take & (receive_class == CLASS_DONE);
  assign got_rrdy        = take & (receive_class == CLASS_RRDY);
  assign got_credit_blocked = take & (receive_class == CLASS_CREDIT_BLOCKED);
  assign got_ack         = take & (receive_class == CLASS_ACK);
  assign got_nak         = take & (receive_class == CLASS_NAK);
  assign got_break       = take & (receive_class == CLASS_BREAK);
  assign got_x_rdy       = take & (receive_class == CLASS_X_RDY);
  assign got_r_rdy       = take & (receive_class == CLASS_R_RDY);
  assign got_r_ok        = take & (receive_class == CLASS_R_OK);
  assign got_r_err       = take & (receive_class == CLASS_R_ERR);
  assign got_sync        = take & (receive_class == CLASS_SYNC);
  assign got_frame_start = take & receive_data_valid & receive_sof & (receive_frame_type != FRAME_ADDRESS);
  assign got_frame_end   = take & receive_data_valid & receive_eof & (receive_frame_type != FRAME_ADDRESS);
  assign frame_good      = receive_status == STATUS_GOOD;

  assign ssp_connection = connection_protocol == PROTOCOL_SSP;
  assign smp_connection = connection_protocol == PROTOCOL_SMP;
  assign stp_connection = connection_protocol == PROTOCOL_STP;
  assign framing_active = state[SATA] | (state[CONNECTED] & stp_connection);

  // Check the host frame against the lane and the open connection
  assign host_sas_frame = host_protocol != PROTOCOL_SATA;
  assign host_mismatch = lane_sata ? host_sas_frame : ~host_sas_frame;
  assign host_served = host[HOST_READY]
                     & (state[SATA]
                        | (state[CONNECTED]
                           & (host_protocol == connection_protocol)
                           & (host_device == connection_device)
                           & (connection_outgoing | stp_connection)
                           & ~close_requested
                           & ~(smp_connection & smp_request_sent)));

  // Decode incoming OPEN address frames
  spl_open_decode u_open_decode (
    .clk                (clk),
    .reset_n            (reset_n),
    .take               (take),
    .data_valid         (receive_data_valid),
    .sof                (receive_sof),
    .eof                (receive_eof),
    .status             (receive_status),
    .frame_type         (receive_frame_type),
    .data               (receive_data),
    .own_address        (lane_sas_addr),
    .affiliated         (affiliated),
    .affiliated_address (affiliated_address),
    .lane_rate          (lane_rate),
    .sata_mode          (lane_sata),
    .open_decoding      (open_decoding),
    .open_valid         (open_valid),
    .reject_reason      (open_reject_reason),
    .open_stp           (open_stp),
    .open_rate          (open_rate),
    .source_wins        (open_source_wins)
  );

  // Choose the next connection state from the registered entry
  always_comb begin
    state_next = state;
    fail_event = 1'b0;
    discard_host = 1'b0;
    fail_reason_next = FAIL_TIMEOUT;
    fail_count_next = 4'd1;

    if (state[IDLE]) begin
      if (got_break & answer_pending) begin
        state_next = '0;
        state_next[BREAKING] = 1'b1;
      end else if (lane_sata) begin
        state_next = '0;
        state_next[SATA] = 1'b1;
      end else if (open_pending) begin
        state_next = '0;
        state_next[ANSWER] = 1'b1;
      end else if (release_due) begin
        state_next = '0;
        state_next[TRACKER] = 1'b1;
      end else if (host[HOST_READY] & host_mismatch) begin
        fail_event = 1'b1;
        discard_host = 1'b1;
        fail_reason_next = FAIL_PROTOCOL;
      end else if (host[HOST_READY] & (host_protocol == PROTOCOL_STP) & affiliated
                   & (affiliated_device == host_device)) begin
        state_next = '0;
        state_next[OPEN_SEND] = 1'b1;
      end else if (host[HOST_READY] & (host_protocol == PROTOCOL_STP) & release_armed) begin
        // A FIS for another device waits until the armed release is done
        state_next = state;
      end else if (host[HOST_READY]) begin
        state_next = '0;
        state_next[TRACKER] = 1'b1;
      end
    end

    if (state[TRACKER] & tracker_answer) begin
      state_next = '0;
      if (tracker_operation == OPERATION_RELEASE) begin
        state_next[IDLE] = 1'b1;
      end else if ((tracker_operation == OPERATION_LOOKUP) & ~tracker_grant) begin
        state_next[IDLE] = 1'b1;
        fail_event = 1'b1;
        discard_host = 1'b1;
        fail_reason_next = FAIL_INVALID_ENTRY;
      end else if (~tracker_grant & tracker_invalid) begin
        state_next[IDLE] = 1'b1;
        fail_event = 1'b1;
        discard_host = 1'b1;
        fail_reason_next = FAIL_INVALID_ENTRY;
      end else if (~tracker_grant & answer_timeout) begin
        state_next[IDLE] = 1'b1;
        fail_event = 1'b1;
        discard_host = 1'b1;
        fail_reason_next = FAIL_CLAIM;
      end else if (~tracker_grant) begin
        state_next[CLAIM_WAIT] = 1'b1;
      end else if (open_pending) begin
        state_next[ANSWER] = 1'b1;
      end else if (host_protocol == PROTOCOL_SMP) begin
        state_next[RESERVE] = 1'b1;
      end else begin
        state_next[OPEN_SEND] = 1'b1;
      end
    end

    if (state[CLAIM_WAIT]) begin
      if (open_pending) begin
        state_next = '0;
        state_next[ANSWER] = 1'b1;
      end else if (claim_retry) begin
        state_next = '0;
        state_next[TRACKER] = 1'b1;
      end
    end

    if (state[RESERVE]) begin
      if (open_pending) begin
        state_next = '0;
        state_next[ANSWER] = 1'b1;
      end else if (reservations_held != 2'd0) begin
        state_next = '0;
        state_next[OPEN_SEND] = 1'b1;
      end
    end

    if (state[OPEN_SEND] & write_address & (address_index == 3'd5)) begin
      state_next = '0;
      state_next[OPEN_WAIT] = 1'b1;
    end

    if (state[OPEN_WAIT]) begin
      if (got_open_accept) begin
        state_next = '0;
        state_next[CONNECTED] = 1'b1;
        end else if (got_open_reject) begin
        state_next = '0;
        state_next[IDLE] = 1'b1;
        fail_event = 1'b1;
        discard_host = 1'b1;
        fail_reason_next = {5'd0, receive_reject_reason};
      end else if (got_break & open_left) begin
        state_next = '0;
        state_next[BREAKING] = 1'b1;
        fail_event = 1'b1;
        discard_host = 1'b1;
        fail_reason_next = FAIL_BREAK;
      end else if (open_pending & open_source_wins) begin
        state_next = '0;
        state_next[ANSWER] = 1'b1;
      end else if (answer_timeout) begin
        state_next = '0;
        state_next[BREAKING] = 1'b1;
        fail_event = 1'b1;
        discard_host = 1'b1;
        fail_reason_next = FAIL_TIMEOUT;
      end
    end

    if (state[ANSWER] & got_break) begin
      state_next = '0;
      state_next[BREAKING] = 1'b1;
    end else if (state[ANSWER] & state_previous[ANSWER] & ~answer_pending) begin
      if (answer_reason != 8'h00) begin
        state_next = '0;
        state_next[IDLE] = 1'b1;
      end else if (answer_stp | (reservations_held != 2'd0)) begin
        state_next = '0;
        state_next[CONNECTED] = 1'b1;
        end else if (answer_timeout) begin
        state_next = '0;
        state_next[IDLE] = 1'b1;
      end
    end

    if (state[CONNECTED]) begin
      if (got_break) begin
        state_next = '0;
        state_next[BREAKING] = 1'b1;
        fail_event = (unanswered != 4'd0) | host[HOST_SENDING] | framing[FRAMING_STATUS]
                   | (smp_connection & smp_request_sent);
        fail_reason_next = FAIL_BREAK;
        fail_count_next = (unanswered != 4'd0) ? unanswered : 4'd1;
        discard_host = host[HOST_SENDING];
      end else if (answer_timeout & ~host[HOST_SENDING]
                   & ((unanswered != 4'd0) | done_sent
                      | framing[FRAMING_REQUEST] | framing[FRAMING_STATUS]
                      | (smp_connection & smp_request_sent))) begin
        state_next = '0;
        state_next[BREAKING] = 1'b1;
        fail_event = (unanswered != 4'd0) | framing[FRAMING_REQUEST] | framing[FRAMING_STATUS]
                   | (smp_connection & smp_request_sent);
        fail_count_next = (unanswered != 4'd0) ? unanswered : 4'd1;
        fail_reason_next = FAIL_TIMEOUT;
        discard_host = framing[FRAMING_REQUEST];
      end else if (close_due) begin
        state_next = '0;
        state_next[CLOSING] = 1'b1;
        end
    end

    if (state[CLOSING]) begin
      if (got_break) begin
        state_next = '0;
        state_next[BREAKING] = 1'b1;
      end else if (close_written & (close_received | got_close)) begin
        state_next = '0;
        state_next[IDLE] = 1'b1;
      end else if (answer_timeout) begin
        state_next = '0;
        state_next[BREAKING] = 1'b1;
      end
    end

    if (state[BREAKING] & ~break_pending & ~host[HOST_SENDING]) begin
      state_next = '0;
      state_next[IDLE] = 1'b1;
    end

    if (state[SATA]) begin
      if (host[HOST_READY] & host_mismatch) begin
        fail_event = 1'b1;
        discard_host = 1'b1;
        fail_reason_next = FAIL_PROTOCOL;
      end else if (answer_timeout & (framing[FRAMING_REQUEST] | framing[FRAMING_STATUS])) begin
        fail_event = 1'b1;
        discard_host = framing[FRAMING_REQUEST];
        fail_reason_next = FAIL_TIMEOUT;
      end
    end

  end

  // Close the connection once DONE has gone both ways, and SMP after its response
  assign close_due = (done_sent & done_received) | close_received | got_close
                   | (smp_connection & smp_response_done);


  // Choose the next SATA framing state
  always_comb begin
    framing_next = framing;
    if (!framing_active) begin
      framing_next = '0;
      framing_next[FRAMING_IDLE] = 1'b1;
    end else begin
      if (framing[FRAMING_IDLE]) begin
        if (got_x_rdy) begin
          framing_next = '0;
          framing_next[FRAMING_OFFER] = 1'b1;
        end else if (fis_request) begin
          framing_next = '0;
          framing_next[FRAMING_REQUEST] = 1'b1;
        end
      end
      if (framing[FRAMING_REQUEST]) begin
        if (got_x_rdy) begin
          framing_next = '0;
          framing_next[FRAMING_OFFER] = 1'b1;
        end else if (got_r_rdy) begin
          framing_next = '0;
          framing_next[FRAMING_SENDING] = 1'b1;
        end else if (answer_timeout & state[SATA]) begin
          framing_next = '0;
          framing_next[FRAMING_IDLE] = 1'b1;
        end
      end
      if (framing[FRAMING_SENDING] & stream_end) begin
        framing_next = '0;
        framing_next[FRAMING_STATUS] = 1'b1;
      end
      if (framing[FRAMING_STATUS]) begin
        if (got_r_ok | got_r_err | (answer_timeout & state[SATA])) begin
          framing_next = '0;
          framing_next[FRAMING_IDLE] = 1'b1;
        end
      end
      if (framing[FRAMING_OFFER]) begin
        if (got_sync) begin
          framing_next = '0;
          framing_next[FRAMING_IDLE] = 1'b1;
        end else if (~hold_request & ~buffer_hold) begin
          framing_next = '0;
          framing_next[FRAMING_READY] = 1'b1;
        end
      end
      if (framing[FRAMING_READY]) begin
        if (got_frame_start & got_frame_end) begin
          framing_next = '0;
          framing_next[FRAMING_END] = 1'b1;
        end else if (got_frame_start) begin
          framing_next = '0;
          framing_next[FRAMING_RECEIVE] = 1'b1;
        end else if (got_sync) begin
          framing_next = '0;
          framing_next[FRAMING_IDLE] = 1'b1;
        end
      end
      if (framing[FRAMING_RECEIVE] & got_frame_end) begin
        framing_next = '0;
        framing_next[FRAMING_END] = 1'b1;
      end
      if (framing[FRAMING_END]) begin
        if (got_x_rdy) begin
          framing_next = '0;
          framing_next[FRAMING_OFFER] = 1'b1;
        end else if (got_frame_start & got_frame_end) begin
          framing_next = '0;
          framing_next[FRAMING_END] = 1'b1;
        end else if (got_frame_start) begin
          framing_next = '0;
          framing_next[FRAMING_RECEIVE] = 1'b1;
        end else if (take & (receive_class != CLASS_NONE) & (receive_class != CLASS_WTRM)
                     & (receive_class != CLASS_HOLD) & (receive_class != CLASS_HOLDA)) begin
          framing_next = '0;
          framing_next[FRAMING_IDLE] = 1'b1;
        end
      end
    end
  end

  // Choose the next host frame state
  assign take_host_dword = host_dword_valid;
  assign stream_dword = host[HOST_SENDING] & take_host_dword;
  assign stream_end = stream_dword & host_dword_eof;

  // Start a host frame from registered state alone, so that credit and counts stay short
  // A frame never starts while DONE waits to be written, and DONE is never queued as one starts
  assign ssp_frame_begin = host[HOST_READY] & state[CONNECTED] & ssp_connection & host_served
                         & ~done_sent & ~done_pending & ~close_due & (transmit_credit != 4'd0)
                         & (unanswered < 4'd8);
  assign fis_request = framing_active & framing[FRAMING_IDLE] & ~got_x_rdy & host_served & ~host_mismatch
                     & ~done_sent & ~done_pending & ~remote_ending;
  assign smp_frame_begin = host[HOST_READY] & state[CONNECTED] & smp_connection & host_served;
  assign frame_begin = ssp_frame_begin | smp_frame_begin | (host[HOST_READY] & framing[FRAMING_SENDING]);

  // No frame starts in the cycle of a BREAK, and the BREAK discards the rest of the frame being sent
  always_comb begin
    host_next = host;
    if (host[HOST_EMPTY] & take_host_dword & host_dword_sof) begin
      host_next = '0;
      host_next[HOST_SECOND] = 1'b1;
    end
    if (host[HOST_SECOND] & take_host_dword) begin
      host_next = '0;
      host_next[HOST_READY] = 1'b1;
    end
    if (host[HOST_READY]) begin
      if (discard_host) begin
        host_next = '0;
        host_next[HOST_DISCARD] = 1'b1;
      end else if (frame_begin & ~got_break) begin
        host_next = '0;
        host_next[HOST_SENDING] = 1'b1;
      end
    end
    if (host[HOST_SENDING] & discard_host) begin
      host_next = '0;
      host_next[HOST_DISCARD] = 1'b1;
    end
    if (stream_end | (host[HOST_DISCARD] & take_host_dword & host_dword_eof)) begin
      host_next = '0;
      host_next[HOST_EMPTY] = 1'b1;
    end
  end

  // Keep the states
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= '0;
      state[IDLE] <= 1'b1;
      framing <= '0;
      framing[FRAMING_IDLE] <= 1'b1;
      host <= '0;
      host[HOST_EMPTY] <= 1'b1;
    end else begin
      state <= state_next;
      framing <= framing_next;
      host <= host_next;
    end
  end

  // Read the two descriptor dwords of each host frame
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      host_protocol <= PROTOCOL_SSP;
      host_device <= '0;
      host_close <= 1'b0;
    end else if (host[HOST_EMPTY] & take_host_dword & host_dword_sof) begin
      host_protocol <= protocol_t'(host_dword_data[1:0]);
      host_device <= host_dword_data[15:8];
      host_close <= host_dword_data[16];
    end
  end

  // Ask the transmit buffer for a dword only in the cycle before a transmit turn, and write it
  // to the transmit FIFO in the receive turn after, so that it never meets a primitive
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      txb_ready <= 1'b0;
    end else begin
      txb_ready <= receive_turn
                 & (host_next[HOST_EMPTY] | host_next[HOST_SECOND] | host_next[HOST_DISCARD]
                    | (host_next[HOST_SENDING] & transmit_room & ~stream_end));
    end
  end

  // Ask the tracker, holding the request until its answer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aff_req <= 1'b0;
      aff_op <= OPERATION_LOOKUP;
      aff_dev <= '0;
      tracker_operation <= OPERATION_LOOKUP;
    end else if (aff_ack) begin
      aff_req <= 1'b0;
    end else if (~state[TRACKER] & state_next[TRACKER]) begin
      aff_req <= 1'b1;
      if (release_due | (affiliated & (host_protocol == PROTOCOL_STP) & ~release_armed
                         & (affiliated_device != host_device))) begin
        aff_op <= OPERATION_RELEASE;
        aff_dev <= affiliated_device;
        tracker_operation <= OPERATION_RELEASE;
      end else if (host_protocol == PROTOCOL_STP) begin
        aff_op <= OPERATION_CLAIM;
        aff_dev <= host_device;
        tracker_operation <= OPERATION_CLAIM;
      end else begin
        aff_op <= OPERATION_LOOKUP;
        aff_dev <= host_device;
        tracker_operation <= OPERATION_LOOKUP;
      end
    end
  end

  assign tracker_invalid = tracker_addr == 64'd0;

  // Keep the answer of the tracker
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      destination_address <= '0;
      destination_rate <= '0;
      affiliated <= 1'b0;
      affiliated_device <= '0;
      affiliated_address <= '0;
      affiliated_rate <= '0;
    end else begin
      if (tracker_answer) begin
        destination_address <= tracker_addr;
        destination_rate <= (tracker_rate > lane_rate) ? tracker_rate : lane_rate;
      end else if (state[IDLE]) begin
        destination_address <= affiliated_address;
        destination_rate <= affiliated_rate;
      end
      if (state[TRACKER] & tracker_answer & tracker_grant & (tracker_operation == OPERATION_CLAIM)) begin
        affiliated <= 1'b1;
        affiliated_device <= host_device;
        affiliated_address <= tracker_addr;
        affiliated_rate <= (tracker_rate > lane_rate) ? tracker_rate : lane_rate;
      end
      if (state[TRACKER] & tracker_answer & (tracker_operation == OPERATION_RELEASE)) begin
        affiliated <= 1'b0;
      end
    end
  end

  // After a FIS, ask to transmit again only once the remote end has gone back to SYNC, since a
  // device ending a reception waits for SYNC and may miss a single one before X_RDY
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      remote_ending <= 1'b0;
    end else if (framing[FRAMING_STATUS] & (got_r_ok | got_r_err)) begin
      remote_ending <= 1'b1;
    end else if (got_sync | got_x_rdy | ~framing_active) begin
      remote_ending <= 1'b0;
    end
  end

  // Keep the device index of the frame last sent for its failure report
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sent_device <= '0;
    end else if (frame_begin) begin
      sent_device <= host_device;
    end
  end

  // Keep the affiliation after a close-bit FIS answered with R_OK until the device's next FIS has arrived
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fis_close <= 1'b0;
      release_armed <= 1'b0;
      release_due <= 1'b0;
    end else begin
      if (framing[FRAMING_REQUEST] & got_r_rdy) begin
        fis_close <= host_close & stp_connection;
      end

      // Withdraw a due release when another close-bit FIS goes to the device before the connection ends
      if (framing[FRAMING_REQUEST] & got_r_rdy & host_close & stp_connection) begin
        release_due <= 1'b0;
      end

      if (framing[FRAMING_STATUS] & got_r_ok & fis_close) begin
        release_armed <= 1'b1;
      end

      // Release at once when a close-bit FIS fails after it was committed (R_ERR, timeout or BREAK)
      if (fis_close & ((framing[FRAMING_STATUS] & got_r_err)
                       | ((framing_previous[FRAMING_SENDING] | framing_previous[FRAMING_STATUS])
                          & state_previous[CONNECTED] & state[BREAKING]))) begin
        release_due <= 1'b1;
      end

      if (release_armed & framing[FRAMING_END]) begin
        release_armed <= 1'b0;
        release_due <= 1'b1;
      end
      if (host[HOST_DISCARD] & host_close & (host_protocol == PROTOCOL_STP) & affiliated
          & ~release_armed & ~release_due) begin
        release_due <= 1'b1;
      end
      if (state[TRACKER] & tracker_answer & (tracker_operation == OPERATION_RELEASE)) begin
        release_due <= 1'b0;
      end
    end
  end

  // Hold an incoming OPEN until the connection state takes it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_pending <= 1'b0;
      answer_reason <= '0;
      answer_stp <= 1'b0;
      answer_rate <= '0;
    end else begin
      if (open_valid & (state[IDLE] | state[TRACKER] | state[CLAIM_WAIT] | state[RESERVE]
                        | state[OPEN_SEND] | state[OPEN_WAIT])) begin
        open_pending <= 1'b1;
        answer_reason <= open_reject_reason;
        answer_stp <= open_stp;
        answer_rate <= open_rate;
      end else if (state_next[ANSWER] | (state[OPEN_WAIT] & ~open_source_wins)
                   | ~(state[IDLE] | state[TRACKER] | state[CLAIM_WAIT] | state[RESERVE]
                       | state[OPEN_SEND] | state[OPEN_WAIT])) begin
        open_pending <= 1'b0;
      end
    end
  end

  // Open, track and end the connection
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      connection_protocol <= PROTOCOL_SSP;
      connection_device <= 8'hFF;
      connection_outgoing <= 1'b0;
      connection_rate <= '0;
      rate_active <= 1'b0;
      done_sent <= 1'b0;
      done_received <= 1'b0;
      close_received <= 1'b0;
      smp_request_sent <= 1'b0;
      smp_response_done <= 1'b0;
      close_requested <= 1'b0;
      credit_blocked <= 1'b0;
      receive_smp <= 1'b0;
    end else begin
      if (state[IDLE] & ~lane_sata) begin
        connection_protocol <= host_protocol;
        connection_device <= host_device;
        connection_outgoing <= 1'b1;
        done_sent <= 1'b0;
        done_received <= 1'b0;
        close_received <= 1'b0;
        smp_request_sent <= 1'b0;
        smp_response_done <= 1'b0;
        close_requested <= 1'b0;
        credit_blocked <= 1'b0;
      end
      if (state[CONNECTED] & got_credit_blocked) begin
        credit_blocked <= 1'b1;
      end
      if (stream_end & host_close & (ssp_connection | stp_connection) & state[CONNECTED]) begin
        close_requested <= 1'b1;
      end
      if (deliver & receive_eof & smp_connection) begin
        smp_response_done <= 1'b1;
      end
      if (state[SATA]) begin
        connection_protocol <= PROTOCOL_SATA;
        connection_device <= 8'hFF;
      end
      if (state[ANSWER] & ~state_previous[ANSWER]) begin
        connection_protocol <= answer_stp ? PROTOCOL_STP : PROTOCOL_SSP;
        connection_device <= answer_stp ? affiliated_device : 8'hFF;
        connection_outgoing <= 1'b0;
        connection_rate <= answer_rate;
      end
      if (state[OPEN_SEND]) begin
        connection_rate <= destination_rate;
      end
      receive_smp <= smp_connection & (state[OPEN_WAIT] | state[CONNECTED] | state[CLOSING]);
      if (state[OPEN_WAIT] & got_open_accept) begin
        rate_active <= 1'b1;
      end
      if (write_answer & answer_accept) begin
        rate_active <= 1'b1;
      end
      if (write_close | write_break) begin
        rate_active <= 1'b0;
      end
      if (write_done) begin
        done_sent <= 1'b1;
      end
      if (state[CONNECTED] & got_done) begin
        done_received <= 1'b1;
      end
      if ((state[CONNECTED] | state[CLOSING]) & got_close) begin
        close_received <= 1'b1;
      end
      if (smp_connection & stream_end) begin
        smp_request_sent <= 1'b1;
      end
      if (state[IDLE] | state[BREAKING]) begin
        close_received <= 1'b0;
      end
    end
  end

  // Count SSP credit both ways
  always_comb begin
    reservations_needed = 2'd0;
    if ((state[CONNECTED] | state[ANSWER]) & ssp_connection & ~done_received) begin
      reservations_needed = 2'd2;
    end
    if ((state[RESERVE] | state[OPEN_SEND] | state[OPEN_WAIT] | state[CONNECTED])
        & smp_connection & connection_outgoing) begin
      reservations_needed = 2'd1;
    end
  end

  assign give_rrdy = state[CONNECTED] & ssp_connection & ~done_received
                   & (reservations_held != 2'd0) & (credit_outstanding != 2'd2)
                   & (rrdy_pending == 2'd0);
  assign return_reservation = ~give_rrdy & ~credit_fold & (reservations_held != 2'd0)
                            & ({1'b0, reservations_held} + {1'b0, credit_outstanding}
                               > {1'b0, reservations_wanted});
  assign receiving_sas_frame = state[CONNECTED] & (ssp_connection | smp_connection);

  assign ssp_frame_start = got_frame_start & receiving_sas_frame & ssp_connection;
  assign smp_frame_start = got_frame_start & receiving_sas_frame & smp_connection;

  // Fold the RRDY left unused into the held reservations in the cycle after the connection ends
  assign credit_fold = (state_previous[CONNECTED] | state_previous[CLOSING]) & (state[IDLE] | state[BREAKING]);
  assign held_decrement = give_rrdy | return_reservation | (smp_frame_start & (reservations_held != 2'd0));
  assign outstanding_decrement = ssp_frame_start & (credit_outstanding != 2'd0);

  always_comb begin
    held_next = reservations_held;
    outstanding_next = credit_outstanding;
    if (credit_fold) begin
      held_next = reservations_held + credit_outstanding + {1'b0, reservation_granted};
      outstanding_next = 2'd0;
    end else begin
      if (reservation_granted & ~held_decrement) begin
        held_next = reservations_held + 2'd1;
      end else if (~reservation_granted & held_decrement) begin
        held_next = reservations_held - 2'd1;
      end
      if (give_rrdy & ~outstanding_decrement) begin
        outstanding_next = credit_outstanding + 2'd1;
      end else if (~give_rrdy & outstanding_decrement) begin
        outstanding_next = credit_outstanding - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      transmit_credit <= '0;
      unanswered <= '0;
      reservations_held <= '0;
      credit_outstanding <= '0;
      reservations_wanted <= '0;
      rxb_credit_req <= 1'b0;
      rxb_credit_release <= 1'b0;
    end else begin
      if (~state[CONNECTED]) begin
        transmit_credit <= '0;
      end else if (ssp_frame_begin) begin
        transmit_credit <= transmit_credit - 1'b1 + {3'd0, got_rrdy & ~done_sent};
      end else if (got_rrdy & ~done_sent & (transmit_credit != 4'hF)) begin
        transmit_credit <= transmit_credit + 1'b1;
      end

      if (state_next[BREAKING] | state[IDLE]) begin
        unanswered <= '0;
      end else if (ssp_frame_begin) begin
        unanswered <= unanswered + 1'b1;
      end else if ((got_ack | got_nak) & (unanswered != 4'd0)) begin
        unanswered <= unanswered - 1'b1;
      end

      if (rxb_credit_ack) begin
        rxb_credit_req <= 1'b0;
      end else if (~rxb_credit_req & ~rxb_credit_release & ~reservation_granted
                   & ({1'b0, reservations_held} + {1'b0, credit_outstanding}
                      < {1'b0, reservations_wanted})) begin
        rxb_credit_req <= 1'b1;
      end

      rxb_credit_release <= return_reservation;
      reservations_held <= held_next;
      credit_outstanding <= outstanding_next;
      reservations_wanted <= reservations_needed;
    end
  end

  // Queue the primitives the connection owes the remote end
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      break_pending <= 1'b0;
      answer_pending <= 1'b0;
      answer_accept <= 1'b0;
      done_pending <= 1'b0;
      close_pending <= 1'b0;
      close_written <= 1'b0;
      rrdy_pending <= '0;
      reply_count <= '0;
      reply_nak <= '0;
    end else begin
      if (state_next[BREAKING] & ~state[BREAKING]) begin
        break_pending <= 1'b1;
      end else if (write_break) begin
        break_pending <= 1'b0;
      end

      // Answer in the first cycle in ANSWER with a reject, or later with the decision
      if (state[ANSWER] & ~state_previous[ANSWER]) begin
        answer_pending <= answer_reason != 8'h00;
        answer_accept <= 1'b0;
      end else if (state[ANSWER] & ~answer_pending & (answer_reason == 8'h00)
                   & (answer_stp | (reservations_held != 2'd0))) begin
        answer_pending <= 1'b1;
        answer_accept <= 1'b1;
      end else if (state[ANSWER] & ~answer_pending & (answer_reason == 8'h00) & answer_timeout) begin
        answer_pending <= 1'b1;
        answer_accept <= 1'b0;
      end else if (write_answer | state[BREAKING]) begin
        answer_pending <= 1'b0;
      end

      if (state[CONNECTED] & ~done_sent & ~done_pending & ~state_next[BREAKING]
          & ~frame_begin & ~fis_request
          & (ssp_connection | stp_connection)
          & (unanswered == 4'd0) & ~host[HOST_SENDING] & (rrdy_pending == 2'd0)
          & ~(stp_connection & ~framing[FRAMING_IDLE])
          & ~(ssp_connection & delivering)
          & (close_requested
             | (host[HOST_READY] & ~host_served)
             | (done_received & ~host_served)
             | (credit_blocked & (transmit_credit == 4'd0))
             | idle_timeout)) begin
        done_pending <= 1'b1;
      end else if (write_done | state[BREAKING] | state[IDLE]) begin
        done_pending <= 1'b0;
      end

      if (~state[CLOSING] & state_next[CLOSING]) begin
        close_pending <= 1'b1;
        close_written <= 1'b0;
      end else if (write_close) begin
        close_pending <= 1'b0;
        close_written <= 1'b1;
      end else if (state[BREAKING]) begin
        close_pending <= 1'b0;
      end else if (state[IDLE]) begin
        close_written <= 1'b0;
      end

      if (~state[CONNECTED]) begin
        rrdy_pending <= '0;
      end else if (give_rrdy) begin
        rrdy_pending <= rrdy_pending + 1'b1 - {1'b0, write_rrdy};
      end else if (write_rrdy) begin
        rrdy_pending <= rrdy_pending - 1'b1;
      end

      if (~state[CONNECTED] & ~state[CLOSING]) begin
        reply_count <= '0;
        reply_nak <= '0;
      end else begin
        reply_count <= reply_count_next;
        reply_nak <= reply_nak_next;
      end
    end
  end

  // Raise the flush level before each BREAK entry and hold it for four cycles after the entry, then keep it low
  // for four cycles, so that the transmit path's synchronizer sees one rising edge for each BREAK entry
  assign flush_settled = flush_count == 2'd3;
  assign flush_raise = ~break_flush & flush_settled & (break_pending | (state_next[BREAKING] & ~state[BREAKING]));
  assign flush_lower = flush_settled & flush_used;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      break_flush <= 1'b0;
      flush_used <= 1'b0;
      flush_count <= 2'd3;
    end else if (flush_raise | flush_lower) begin
      break_flush <= flush_raise;
      flush_used <= 1'b0;
      flush_count <= 2'd0;
    end else begin
      if (write_break) begin
        flush_used <= 1'b1;
      end
      if (~flush_settled) begin
        flush_count <= flush_count + 1'b1;
      end
    end
  end

  // Answer received SSP frames in order, ACK or NAK
  assign reply_push = deliver & receive_eof & ssp_connection & (receive_frame_type == FRAME_SAS);

  always_comb begin
    reply_nak_next = reply_nak;
    reply_count_next = reply_count;
    if (write_reply) begin
      reply_nak_next = {1'b0, reply_nak[3:1]};
      reply_count_next = reply_count - 3'd1;
    end
    if (reply_push & (reply_count_next != 3'd4)) begin
      reply_nak_next[reply_count_next[1:0]] = ~frame_good;
      reply_count_next = reply_count_next + 3'd1;
    end
  end

  // Pick one transmit entry per transmit turn
  // BREAK does not wait for the end of a frame, since it ends a frame cut in the transmit FIFO. It is written
  // only under a fresh flush level, which the level's register shows a cycle ahead of the FIFO pointer.
  assign open_turn = transmit_turn & transmit_ready & ~frame_open & ~state[OPEN_SEND];
  assign write_stream  = stream_dword;
  assign write_address = transmit_turn & transmit_ready & state[OPEN_SEND];
  assign write_break   = transmit_turn & transmit_ready & ~state[OPEN_SEND]
                       & break_pending & break_flush & ~flush_used;
  assign write_answer  = open_turn
                       & ~break_pending & answer_pending;
  assign write_reply   = open_turn
                       & ~break_pending & ~answer_pending & (reply_count != 3'd0);
  assign write_rrdy    = open_turn
                       & ~break_pending & ~answer_pending & (reply_count == 3'd0)
                       & (rrdy_pending != 2'd0);
  assign write_done    = open_turn
                       & ~break_pending & ~answer_pending & (reply_count == 3'd0)
                       & (rrdy_pending == 2'd0) & done_pending;
  assign write_close   = open_turn
                       & ~break_pending & ~answer_pending & (reply_count == 3'd0)
                       & (rrdy_pending == 2'd0) & ~done_pending & close_pending;
  assign write_filler  = open_turn
                       & ~break_pending & ~answer_pending & (reply_count == 3'd0)
                       & (rrdy_pending == 2'd0) & ~done_pending & ~close_pending
                       & ((filler_wanted != filler_sent) | (rate_wanted != rate_sent));

  // Build the six OPEN address frame dwords
  always_comb begin
    case (address_index)
      3'd0: address_dword = {8'h00, host_device, 4'h0, 4'hC - {2'b00, destination_rate},
                             1'b1, (host_protocol == PROTOCOL_SMP) ? 3'd1
                                 : (host_protocol == PROTOCOL_STP) ? 3'd3 : 3'd2, 4'h1};
      3'd1: address_dword = {destination_address[39:32], destination_address[47:40],
                             destination_address[55:48], destination_address[63:56]};
      3'd2: address_dword = {destination_address[7:0], destination_address[15:8],
                             destination_address[23:16], destination_address[31:24]};
      3'd3: address_dword = {lane_sas_addr[39:32], lane_sas_addr[47:40],
                             lane_sas_addr[55:48], lane_sas_addr[63:56]};
      3'd4: address_dword = {lane_sas_addr[7:0], lane_sas_addr[15:8],
                             lane_sas_addr[23:16], lane_sas_addr[31:24]};
      default: address_dword = 32'h00000000;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address_index <= '0;
    end else if (~state[OPEN_SEND]) begin
      address_index <= '0;
    end else if (write_address) begin
      address_index <= address_index + 1'b1;
    end
  end

  // Track whether a frame is open in the transmit FIFO
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_open <= 1'b0;
    end else if (stream_end | write_break | (write_address & (address_index == 3'd5))) begin
      frame_open <= 1'b0;
    end else if (write_stream | write_address) begin
      frame_open <= 1'b1;
    end
  end

  // Choose the filler the transmitter repeats when nothing else is due
  always_comb begin
    filler_wanted = PRIMITIVE_ALIGN;
    if (framing_active) begin
      filler_wanted = PRIMITIVE_SYNC;
      if (framing[FRAMING_REQUEST]) begin
        filler_wanted = PRIMITIVE_X_RDY;
      end
      if (framing[FRAMING_SENDING]) begin
        filler_wanted = filler_sent;
      end
      if (framing[FRAMING_STATUS]) begin
        filler_wanted = PRIMITIVE_WTRM;
      end
      if (framing[FRAMING_READY]) begin
        filler_wanted = PRIMITIVE_R_RDY;
      end
      if (framing[FRAMING_RECEIVE]) begin
        filler_wanted = PRIMITIVE_R_IP;
      end
      if (framing[FRAMING_END]) begin
        filler_wanted = frame_status_good ? PRIMITIVE_R_OK : PRIMITIVE_R_ERR;
      end

      // Answer no frame that a new start cut, because the next FIS is already arriving
      if (framing[FRAMING_END] & frame_cut) begin
        filler_wanted = PRIMITIVE_R_IP;
      end
    end
    rate_wanted = rate_active ? connection_rate : lane_rate;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_status_good <= 1'b1;
      frame_cut <= 1'b0;
    end else if (got_frame_end) begin
      frame_status_good <= frame_good;
      frame_cut <= receive_class == CLASS_SATA_SOF;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      filler_sent <= PRIMITIVE_ALIGN;
      rate_sent <= '0;
    end else begin
      if (write_filler) begin
        filler_sent <= filler_wanted;
      end
      if (write_filler | write_break | write_answer | write_reply | write_rrdy | write_done | write_close) begin
        rate_sent <= transmit_rate;
      end
    end
  end

  // Drive the transmit entry
  always_comb begin
    transmit_valid = 1'b0;
    transmit_kind = TRANSMIT_PRIMITIVE;
    transmit_eof = 1'b0;
    transmit_frame_type = FRAME_SAS;
    transmit_rate_change = 1'b1;
    transmit_rate = rate_wanted;
    transmit_data = PRIMITIVE_ALIGN;
    if (write_stream) begin
      transmit_valid = 1'b1;
      transmit_kind = TRANSMIT_FRAME;
      transmit_eof = host_dword_eof;
      transmit_frame_type = (host_protocol == PROTOCOL_STP) | (host_protocol == PROTOCOL_SATA)
                          ? FRAME_SATA : FRAME_SAS;
      transmit_rate_change = 1'b0;
      transmit_data = host_dword_data;
    end else if (write_address) begin
      transmit_valid = 1'b1;
      transmit_kind = TRANSMIT_FRAME;
      transmit_eof = address_index == 3'd5;
      transmit_frame_type = FRAME_ADDRESS;
      transmit_rate_change = 1'b0;
      transmit_data = address_dword;
    end else if (write_break) begin
      transmit_valid = 1'b1;
      transmit_rate = lane_rate;
      transmit_data = PRIMITIVE_BREAK;
    end else if (write_answer) begin
      transmit_valid = 1'b1;
      if (answer_accept) begin
        transmit_rate = connection_rate;
        transmit_data = PRIMITIVE_OPEN_ACCEPT;
      end else begin
        transmit_rate = lane_rate;
        transmit_data = PRIMITIVE_OPEN_REJECT
                      | {(answer_reason == 8'h00) ? REJECT_RETRY : answer_reason, 24'h000000};
      end
    end else if (write_reply) begin
      transmit_valid = 1'b1;
      transmit_data = reply_nak[0] ? PRIMITIVE_NAK : PRIMITIVE_ACK;
    end else if (write_rrdy) begin
      transmit_valid = 1'b1;
      transmit_data = PRIMITIVE_RRDY;
    end else if (write_done) begin
      transmit_valid = 1'b1;
      transmit_data = PRIMITIVE_DONE;
    end else if (write_close) begin
      transmit_valid = 1'b1;
      transmit_rate = lane_rate;
      transmit_data = PRIMITIVE_CLOSE;
    end else if (write_filler) begin
      transmit_valid = 1'b1;
      transmit_kind = TRANSMIT_IDLE;
      transmit_data = filler_wanted;
    end
  end

  // Raise HOLD from the buffer watermark only while a FIS arrives
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_request <= 1'b0;
    end else begin
      hold_request <= rxb_hold & (framing[FRAMING_READY] | framing[FRAMING_RECEIVE]
                                  | (framing[FRAMING_END] & frame_cut));
    end
  end

  // Count time waiting for an answer and time without frames
  // The timers restart a cycle after the state changes, and a stale expiry is masked in that cycle.
  // An expiry is held until the restart, so a timer may wrap.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_previous <= '0;
      framing_previous <= '0;
      timer_event <= 1'b0;
    end else begin
      state_previous <= state;
      framing_previous <= framing;
      timer_event <= got_ack | got_nak | got_rrdy | got_frame_start | got_frame_end | stream_end
                   | write_done | write_close;
    end
  end

  // Count OPENs written into the transmit FIFO whose EOAF has not yet been sent. While one waits there, the
  // answer timer stays in restart, so the timeout counts from the cycle after the OPEN's EOAF is reported sent.
  // The transmit path drops the entries queued behind a BREAK's cut without reporting them, so the count starts
  // again in BREAKING.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      opens_queued <= '0;
    end else if (state[BREAKING]) begin
      opens_queued <= '0;
    end else if ((write_address & (address_index == 3'd5)) & ~open_sent) begin
      opens_queued <= opens_queued + {1'b0, opens_queued != 2'd3};
    end else if (open_sent & ~(write_address & (address_index == 3'd5))) begin
      opens_queued <= opens_queued - {1'b0, opens_queued != 2'd0};
    end
  end

  // Hold off a BREAK that arrived before the OPEN left, as one that crossed the lane's CLOSE
  assign open_left = (opens_queued == 2'd0) & (open_settle == 4'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_settle <= '0;
    end else if (open_sent) begin
      open_settle <= 4'(OPEN_SETTLE_CYCLES);
    end else if (open_settle != 4'd0) begin
      open_settle <= open_settle - 4'd1;
    end
  end

  // Count frames written into the transmit FIFO whose end has not yet been sent. While one waits there in a
  // connection or in native SATA, both timers stay in restart, so the wait for an answer counts from the
  // frame's end on phy_txL, also while the remote end holds the frame with HOLD. It starts again in BREAKING too.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frames_queued <= '0;
      frame_waiting <= 1'b0;
    end else begin
      if (state[BREAKING]) begin
        frames_queued <= '0;
      end else if (stream_end & ~frame_sent) begin
        frames_queued <= frames_queued + {3'd0, frames_queued != 4'hF};
      end else if (frame_sent & ~stream_end) begin
        frames_queued <= frames_queued - {3'd0, frames_queued != 4'd0};
      end
      frame_waiting <= (frames_queued != 4'd0) & (state[CONNECTED] | state[CLOSING] | state[SATA]);
    end
  end

  assign state_changed = state != state_previous;
  assign timer_restart = (state_changed
                          & ~(state_previous[TRACKER] & state[CLAIM_WAIT])
                          & ~(state_previous[CLAIM_WAIT] & state[TRACKER]))
                       | (framing != framing_previous) | timer_event | state[IDLE]
                       | (state[OPEN_WAIT] & (opens_queued != 2'd0)) | frame_waiting;
  assign answer_timeout = answer_expired & ~timer_restart;
  // Hold the idle timer while a frame arrives or waits to be sent, and while the lane's OPEN waits for its answer
  assign idle_restart = state_changed | timer_event | stream_dword | delivering | state[OPEN_WAIT] | frame_waiting;
  assign idle_timeout = idle_expired & ~idle_restart;

  // Split each timer, with the carry into the upper half registered a cycle ahead
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      answer_timer_low <= '0;
      answer_timer_high <= '0;
      answer_low_wraps <= 1'b0;
      answer_expired <= 1'b0;
      idle_timer_low <= '0;
      idle_timer_high <= '0;
      idle_low_wraps <= 1'b0;
      idle_expired <= 1'b0;
      claim_retry <= 1'b0;
    end else begin
      if (timer_restart) begin
        answer_timer_low <= '0;
        answer_timer_high <= '0;
        answer_low_wraps <= 1'b0;
        answer_expired <= 1'b0;
      end else begin
        answer_timer_low <= answer_timer_low + 1'b1;
        answer_timer_high <= answer_timer_high + {11'd0, answer_low_wraps};
        answer_low_wraps <= answer_timer_low == 12'hFFE;
        answer_expired <= answer_expired | ({answer_timer_high, answer_timer_low} >= lane_timeout);
      end
      if (idle_restart) begin
        idle_timer_low <= '0;
        idle_timer_high <= '0;
        idle_low_wraps <= 1'b0;
        idle_expired <= 1'b0;
        claim_retry <= 1'b0;
      end else begin
        idle_timer_low <= idle_timer_low + 1'b1;
        idle_timer_high <= idle_timer_high + {7'd0, idle_low_wraps};
        idle_low_wraps <= idle_timer_low == 8'hFE;
        idle_expired <= idle_expired | ({idle_timer_high, idle_timer_low} >= lane_idle_close);
        claim_retry <= (idle_timer_low[5:0] == 6'd62) & state[CLAIM_WAIT];
      end
    end
  end

  // Report failed frames one pulse at a time
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fail_count <= '0;
      sts_fail <= 1'b0;
      sts_fail_reason <= '0;
      sts_fail_dev <= '0;
    end else begin
      sts_fail <= 1'b0;
      if (fail_event) begin
        fail_count <= fail_count + fail_count_next;
        sts_fail_reason <= fail_reason_next;
        sts_fail_dev <= discard_host ? host_device : sent_device;
      end else if (fail_count != 4'd0) begin
        fail_count <= fail_count - 1'b1;
        sts_fail <= 1'b1;
      end
      if (framing[FRAMING_STATUS] & got_r_err) begin
        fail_count <= fail_count + 1'b1;
        sts_fail_reason <= FAIL_R_ERR;
        sts_fail_dev <= sent_device;
      end
      if (got_nak & (unanswered != 4'd0)) begin
        fail_count <= fail_count + 1'b1;
        sts_fail_reason <= FAIL_NAK;
        sts_fail_dev <= sent_device;
      end
    end
  end

  // Deliver frames of the open connection to the receive buffer
  assign deliver = take & receive_data_valid & (receive_frame_type != FRAME_ADDRESS)
                 & (delivering
                    | (receive_sof
                       & (((receive_frame_type == FRAME_SAS) & state[CONNECTED]
                           & (ssp_connection | smp_connection))
                          | ((receive_frame_type == FRAME_SATA)
                             & (framing[FRAMING_READY] | framing[FRAMING_END])))));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delivering <= 1'b0;
      rxb_valid <= 1'b0;
      rxb_data <= '0;
      rxb_sof <= 1'b0;
      rxb_eof <= 1'b0;
      rxb_status <= '0;
      rxb_proto <= '0;
      rxb_dev <= 8'hFF;
      sts_frame_rx <= 1'b0;
      sts_crc_err <= 1'b0;
      sts_open_reject <= 1'b0;
      sts_abort <= 1'b0;
      sts_invalid <= 1'b0;
      sts_state <= '0;
    end else begin
      if (deliver & receive_eof) begin
        delivering <= 1'b0;
      end else if (deliver) begin
        delivering <= 1'b1;
      end
      rxb_valid <= deliver;
      rxb_data <= receive_data;
      rxb_sof <= receive_sof;
      rxb_eof <= receive_eof;
      rxb_status <= receive_status;
      rxb_proto <= connection_protocol;
      rxb_dev <= connection_device;
      sts_frame_rx <= deliver & receive_eof;
      sts_crc_err <= take & receive_data_valid & receive_eof & (receive_status == STATUS_CRC_ERROR);
      sts_open_reject <= state[OPEN_WAIT] & got_open_reject;
      sts_abort <= deliver & receive_eof
                 & ((receive_status == STATUS_ABORTED) | (receive_status == STATUS_PROTOCOL_ERROR));
      sts_invalid <= take & (receive_class == CLASS_INVALID);
      if (state[SATA]) begin
        sts_state <= 4'd7;
      end else if (state[BREAKING]) begin
        sts_state <= 4'd6;
      end else if (state[CLOSING] | state[CONNECTED] & done_sent) begin
        sts_state <= 4'd5;
      end else if (state[CONNECTED]) begin
        sts_state <= 4'd4;
      end else if (state[OPEN_SEND] | state[OPEN_WAIT] | state[ANSWER]) begin
        sts_state <= 4'd3;
      end else if (state[TRACKER] | state[CLAIM_WAIT] | state[RESERVE]) begin
        sts_state <= 4'd2;
      end else begin
        sts_state <= 4'd1;
      end
    end
  end

endmodule
