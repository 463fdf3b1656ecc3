-- Lane link messages

const
  LANE_COUNT: 2;
  JOB_COUNT: 3;
  CHANNEL_DEPTH: 3;
  DATA_DWORDS: 2;
  BUFFER_SIZE: 4;
  HOLD_WATERMARK: 2;
  HOLD_LATE_DWORDS: 1;
  FRAME_LIMIT: 3;

  -- design choices, each 1 as built; make model sets each to 0 once and expects a failure
  RELEASE_AFTER_ANSWER: 1;
  READY_BELOW_WATERMARK: 1;
  RRDY_AFTER_DONE_IGNORED: 1;
  LOSER_GIVES_WAY: 1;

  -- source addresses ranked for OPEN arbitration
  INITIATOR_ADDRESS: 2;
  TARGET_ADDRESS: 1;
  DEVICE_ADDRESS: 3;
  EXPANDER_ADDRESS: 0;

type
  lane_t: 0..LANE_COUNT-1;
  script_t: 0..1;
  owner_t: 0..LANE_COUNT;
  job_t: 0..JOB_COUNT;
  frame_t: 0..FRAME_LIMIT;
  peer_t: enum { SSP_TARGET, STP_DEVICE, SMP_TARGET };
  reason_t: enum { REASON_RETRY, REASON_STP_BUSY };
  kind_t: enum { OPEN, OPEN_ACCEPT, OPEN_REJECT, AIP, RRDY, FRAME, ACK, DONE,
                 CLOSE, X_RDY, R_RDY, SOF, DATA, EOF, R_OK, HOLD, HOLDA, R_IP };
  connection_t: enum { IDLE, OPENING, ANSWERING, CONNECTED, CLOSING };
  phase_t: enum { WAITING, CLAIMING, READY, SENT };
  transmit_t: enum { TX_IDLE, TX_ASKED, TX_SENDING, TX_WAITING };

  message_t: record
    kind: kind_t;
    peer: peer_t;
    reason: reason_t;
    number: frame_t;
  end;

  channel_t: record
    count: 0..CHANNEL_DEPTH;
    slot: array [0..CHANNEL_DEPTH-1] of message_t;
  end;

  -- state kept by both ends of one link
  end_t: record
    connection: connection_t;
    peer: peer_t;
    done_sent: boolean;
    done_received: boolean;
    credit_given: 0..1;
    credit_received: 0..1;
    ack_pending: boolean;
    transmit: transmit_t;
    data_left: 0..DATA_DWORDS;
    held: boolean;
    receiving: boolean;
    hold_sent: boolean;
  end;

  lane_state_t: record
    link: end_t;
    job: job_t;
    phase: phase_t;
    claim_pending: boolean;
    release_pending: boolean;
    reserve_pending: boolean;
    reserved: 0..2;
    ready_owed: boolean;
    opened_here: boolean;
    close_sent: boolean;
    release_armed: boolean;
    release_due: boolean;
  end;

  remote_state_t: record
    link: end_t;
    aip_sent: boolean;
    response_owed: boolean;
    hold_used: boolean;
  end;

  buffer_t: record
    level: 0..BUFFER_SIZE;
    reservations: 0..BUFFER_SIZE;
  end;

  flow_t: array [peer_t] of frame_t;

var
  script: script_t;
  lanes: array [lane_t] of lane_state_t;
  remotes: array [lane_t] of remote_state_t;
  to_remote: array [lane_t] of channel_t;
  to_lane: array [lane_t] of channel_t;
  buffers: array [lane_t] of buffer_t;

  -- abstract tracker: affiliation owner of the one STP device, and the link it is opening or connected on
  owner: owner_t;
  device_lane: owner_t;

  -- work the targets owe each lane
  target_owes: array [lane_t] of 0..JOB_COUNT;
  device_owes: array [lane_t] of 0..JOB_COUNT;

  -- frames counted at both ends of every flow
  lane_sent: array [lane_t] of flow_t;
  peer_received: array [lane_t] of flow_t;
  peer_sent: array [lane_t] of flow_t;
  lane_received: array [lane_t] of flow_t;

  hold_late: array [lane_t] of 0..HOLD_LATE_DWORDS;

-- host work per lane, in order, for each script
--   script 0: lane 0 SSP then STP with close, lane 1 STP with close
--   script 1: lane 0 three STP frames, the last with close, lane 1 SMP
function job_total(l: lane_t): job_t;
begin
  if script = 0 then
    if l = 0 then
      return 2;
    endif;
    return 1;
  endif;
  if l = 0 then
    return 3;
  endif;
  return 1;
end;

function job_peer(l: lane_t; j: job_t): peer_t;
begin
  if script = 0 then
    if l = 0 & j = 0 then
      return SSP_TARGET;
    endif;
    return STP_DEVICE;
  endif;
  if l = 0 then
    return STP_DEVICE;
  endif;
  return SMP_TARGET;
end;

-- the descriptor's close bit
function job_closes(l: lane_t; j: job_t): boolean;
begin
  if script = 1 & l = 0 then
    return j = 2;
  endif;
  return true;
end;

function address_of(p: peer_t): 0..3;
begin
  switch p
  case SSP_TARGET:
    return TARGET_ADDRESS;
  case STP_DEVICE:
    return DEVICE_ADDRESS;
  else
    return EXPANDER_ADDRESS;
  endswitch;
end;

function has_job(l: lane_t): boolean;
begin
  return lanes[l].job < job_total(l);
end;

-- the next host frame is served by the open connection
function has_work_for(l: lane_t; p: peer_t): boolean;
begin
  return has_job(l)
       & job_peer(l, lanes[l].job) = p
       & (lanes[l].phase = CLAIMING | lanes[l].phase = READY)
       & !lanes[l].close_sent
       & (p != SSP_TARGET | lanes[l].opened_here);
end;

function job_is_stp(l: lane_t): boolean;
begin
  return has_job(l) & job_peer(l, lanes[l].job) = STP_DEVICE;
end;

-- reservations the lane must hold or have given as RRDY
function reservations_needed(l: lane_t): 0..2;
var
  count: 0..2;
begin
  count := 0;
  if has_job(l)
   & job_peer(l, lanes[l].job) = SMP_TARGET
   & (lanes[l].phase = READY | lanes[l].phase = SENT) then
    count := count + 1;
  endif;
  if (lanes[l].link.connection = ANSWERING | lanes[l].link.connection = CONNECTED)
   & lanes[l].link.peer = SSP_TARGET
   & !lanes[l].link.done_received then
    count := count + 1;
  endif;
  return count;
end;

function has_room(c: channel_t): boolean;
begin
  return c.count < CHANNEL_DEPTH;
end;

-- unsolicited sends leave one slot for replies
function has_spare_room(c: channel_t): boolean;
begin
  return c.count + 1 < CHANNEL_DEPTH;
end;

procedure send(var c: channel_t; k: kind_t);
begin
  assert c.count < CHANNEL_DEPTH "channel overflow";
  c.slot[c.count].kind := k;
  c.count := c.count + 1;
end;

procedure send_peer(var c: channel_t; k: kind_t; p: peer_t);
begin
  c.slot[c.count].peer := p;
  send(c, k);
end;

procedure send_reason(var c: channel_t; k: kind_t; r: reason_t);
begin
  c.slot[c.count].reason := r;
  send(c, k);
end;

procedure send_number(var c: channel_t; k: kind_t; n: frame_t);
begin
  c.slot[c.count].number := n;
  send(c, k);
end;

procedure pop(var c: channel_t);
begin
  for i: 0..CHANNEL_DEPTH-2 do
    c.slot[i] := c.slot[i+1];
  endfor;
  undefine c.slot[CHANNEL_DEPTH-1];
  c.count := c.count - 1;
end;

procedure clear_end(var e: end_t);
begin
  e.connection := IDLE;
  undefine e.peer;
  e.done_sent := false;
  e.done_received := false;
  e.credit_given := 0;
  e.credit_received := 0;
  e.ack_pending := false;
  e.transmit := TX_IDLE;
  undefine e.data_left;
  e.held := false;
  e.receiving := false;
  e.hold_sent := false;
end;

procedure open_end(var e: end_t);
var
  p: peer_t;
begin
  p := e.peer;
  clear_end(e);
  e.peer := p;
  e.connection := CONNECTED;
end;

procedure next_job(l: lane_t);
begin
  if job_closes(l, lanes[l].job) then
    lanes[l].close_sent := true;
  endif;
  lanes[l].job := lanes[l].job + 1;
  lanes[l].phase := WAITING;
end;

-- a failed close-bit STP frame still gives up the affiliation
procedure fail_job(l: lane_t);
begin
  if job_is_stp(l) & job_closes(l, lanes[l].job) & owner = l then
    lanes[l].release_due := true;
  endif;
  lanes[l].job := lanes[l].job + 1;
  lanes[l].phase := WAITING;
end;

procedure check_frame(var received: frame_t; n: frame_t);
begin
  assert n = received "frame lost, duplicated or out of order";
  received := received + 1;
end;

-- close the lane side and give the unused RRDY back to the pool
procedure lane_closed(l: lane_t);
begin
  lanes[l].reserved := lanes[l].reserved + lanes[l].link.credit_given;
  lanes[l].opened_here := false;
  lanes[l].close_sent := false;
  clear_end(lanes[l].link);
end;

procedure remote_closed(l: lane_t);
begin
  if remotes[l].link.peer = STP_DEVICE then
    device_lane := LANE_COUNT;
  endif;
  clear_end(remotes[l].link);
  remotes[l].aip_sent := false;
  remotes[l].response_owed := false;
  remotes[l].hold_used := false;
end;

-- store one receive dword or frame in the lane's receive buffer
procedure buffer_write(l: lane_t; from_reservation: boolean);
begin
  if from_reservation then
    assert buffers[l].reservations > 0 "frame arrived without a reservation";
    buffers[l].reservations := buffers[l].reservations - 1;
  endif;
  assert buffers[l].level + buffers[l].reservations < BUFFER_SIZE "receive buffer overflow";
  buffers[l].level := buffers[l].level + 1;
end;

-- send HOLD in the step that passes the watermark
procedure lane_hold_check(l: lane_t);
begin
  if !lanes[l].link.hold_sent
   & buffers[l].level + buffers[l].reservations >= HOLD_WATERMARK then
    lanes[l].link.hold_sent := true;
    hold_late[l] := 0;
    send(to_remote[l], HOLD);
  endif;
end;

-- lane: one message from the remote end
procedure lane_receive(l: lane_t);
var
  m: message_t;
begin
  m := to_lane[l].slot[0];
  pop(to_lane[l]);
  alias lane: lanes[l]; link: lanes[l].link; out: to_remote[l] do

  switch m.kind

  case OPEN:
    if link.connection = IDLE then
      link.peer := m.peer;
      link.connection := ANSWERING;
    elsif link.connection = OPENING then
      -- the higher source address wins, so the lane gives up its own OPEN
      if address_of(m.peer) > INITIATOR_ADDRESS & LOSER_GIVES_WAY = 1 then
        link.peer := m.peer;
        link.connection := ANSWERING;
      endif;
    else
      error "lane: OPEN during a connection";
    endif;

  case OPEN_ACCEPT:
    if link.connection != OPENING then
      error "lane: unexpected OPEN_ACCEPT";
    endif;
    open_end(link);
    lane.opened_here := true;

  case OPEN_REJECT:
    if link.connection != OPENING then
      error "lane: unexpected OPEN_REJECT";
    endif;
    clear_end(link);
    fail_job(l);

  case AIP:
    if link.connection != OPENING then
      error "lane: unexpected AIP";
    endif;

  case RRDY:
    if (link.connection != CONNECTED & (link.connection != CLOSING | RRDY_AFTER_DONE_IGNORED = 0))
     | link.peer != SSP_TARGET then
      error "lane: unexpected RRDY";
    endif;
    -- an RRDY can cross the lane's DONE and CLOSE, so it is dropped once DONE is sent
    if !link.done_sent then
      assert link.credit_received = 0 "lane: RRDY beyond one frame";
      link.credit_received := 1;
    endif;

  case FRAME:
    if link.connection != CONNECTED then
      error "lane: frame outside a connection";
    endif;
    if link.peer = SSP_TARGET then
      assert link.credit_given = 1 "lane: SSP frame without RRDY";
      link.credit_given := 0;
      buffer_write(l, true);
      check_frame(lane_received[l][SSP_TARGET], m.number);
      send(out, ACK);
    elsif link.peer = SMP_TARGET then
      assert lane.phase = SENT "lane: SMP response without request";
      assert lane.reserved > 0 "lane: SMP response without reservation";
      lane.reserved := lane.reserved - 1;
      buffer_write(l, true);
      check_frame(lane_received[l][SMP_TARGET], m.number);
      next_job(l);
      send(out, CLOSE);
      link.connection := CLOSING;
    else
      error "lane: SAS frame in an STP connection";
    endif;

  case ACK:
    if link.connection != CONNECTED | !link.ack_pending then
      error "lane: unexpected ACK";
    endif;
    link.ack_pending := false;
    next_job(l);

  case DONE:
    if link.connection != CONNECTED | link.peer = SMP_TARGET | link.done_received then
      error "lane: unexpected DONE";
    endif;
    link.done_received := true;

  case CLOSE:
    if link.connection = CLOSING then
      lane_closed(l);
    elsif link.connection = CONNECTED & link.done_sent & link.done_received then
      send(out, CLOSE);
      lane_closed(l);
    else
      error "lane: unexpected CLOSE";
    endif;

  case X_RDY:
    if link.connection != CONNECTED | link.peer != STP_DEVICE
     | link.receiving | lane.ready_owed then
      error "lane: unexpected X_RDY";
    endif;
    if link.transmit = TX_ASKED then
      -- the host side backs off when both ends ask to transmit
      link.transmit := TX_IDLE;
      lane.phase := READY;
    elsif link.transmit != TX_IDLE then
      error "lane: X_RDY while transmitting";
    endif;
    lane.ready_owed := true;

  case R_RDY:
    if link.connection != CONNECTED | link.transmit != TX_ASKED then
      error "lane: unexpected R_RDY";
    endif;
    link.transmit := TX_SENDING;
    link.data_left := DATA_DWORDS;
    send_number(out, SOF, lane_sent[l][STP_DEVICE]);
    lane_sent[l][STP_DEVICE] := lane_sent[l][STP_DEVICE] + 1;

  case SOF:
    if !link.receiving then
      error "lane: unexpected SOF";
    endif;
    check_frame(lane_received[l][STP_DEVICE], m.number);
    lane_hold_check(l);

  case DATA:
    if !link.receiving then
      error "lane: unexpected data dword";
    endif;
    buffer_write(l, false);
    lane_hold_check(l);

  case EOF:
    if !link.receiving then
      error "lane: unexpected EOF";
    endif;
    link.receiving := false;
    link.hold_sent := false;
    if lane.release_armed then
      lane.release_armed := false;
      lane.release_due := true;
    endif;
    send(out, R_OK);

  case R_OK:
    if link.transmit != TX_WAITING then
      error "lane: unexpected R_OK";
    endif;
    link.transmit := TX_IDLE;
    undefine link.data_left;
    link.held := false;
    -- the device answers a close-bit FIS later, so the affiliation is kept until then
    if job_closes(l, lane.job) & RELEASE_AFTER_ANSWER = 1 then
      lane.release_armed := true;
    elsif job_closes(l, lane.job) then
      lane.release_due := true;
    endif;
    next_job(l);

  case HOLD:
    if link.transmit = TX_SENDING then
      link.held := true;
      send(out, HOLDA);
    elsif link.transmit != TX_WAITING then
      error "lane: unexpected HOLD";
    endif;

  case HOLDA:
    if !link.receiving then
      error "lane: unexpected HOLDA";
    endif;

  case R_IP:
    if link.transmit = TX_SENDING then
      if !link.held then
        error "lane: R_IP without HOLD";
      endif;
      link.held := false;
    elsif link.transmit != TX_WAITING then
      error "lane: unexpected R_IP";
    endif;

  endswitch;
  endalias;
end;

-- remote end: one message from the lane
procedure remote_receive(l: lane_t);
var
  m: message_t;
begin
  m := to_remote[l].slot[0];
  pop(to_remote[l]);
  alias remote: remotes[l]; link: remotes[l].link; out: to_lane[l] do

  switch m.kind

  case OPEN:
    if link.connection = OPENING & address_of(link.peer) > INITIATOR_ADDRESS then
      -- the remote end's own OPEN wins and the lane's is dropped
    else
      if link.connection = OPENING then
        remote_closed(l);
      elsif link.connection != IDLE then
        error "remote: OPEN during a connection";
      endif;
      if m.peer = STP_DEVICE then
        assert owner = l "STP OPEN from a lane without the affiliation";
      endif;
      if m.peer = STP_DEVICE & device_lane != LANE_COUNT then
        send_reason(out, OPEN_REJECT, REASON_STP_BUSY);
      else
        if m.peer = STP_DEVICE then
          device_lane := l;
        endif;
        link.peer := m.peer;
        link.connection := ANSWERING;
        remote.aip_sent := false;
      endif;
    endif;

  case OPEN_ACCEPT:
    if link.connection != OPENING then
      error "remote: unexpected OPEN_ACCEPT";
    endif;
    open_end(link);

  case OPEN_REJECT:
    if link.connection != OPENING then
      error "remote: unexpected OPEN_REJECT";
    endif;
    remote_closed(l);

  case RRDY:
    if (link.connection != CONNECTED & link.connection != CLOSING)
     | link.peer != SSP_TARGET then
      error "remote: unexpected RRDY";
    endif;
    if !link.done_sent then
      assert link.credit_received = 0 "remote: RRDY beyond one frame";
      link.credit_received := 1;
    endif;

  case FRAME:
    if link.connection != CONNECTED then
      error "remote: frame outside a connection";
    endif;
    if link.peer = SSP_TARGET then
      assert link.credit_given = 1 "remote: SSP frame without RRDY";
      link.credit_given := 0;
      check_frame(peer_received[l][SSP_TARGET], m.number);
      target_owes[l] := target_owes[l] + 1;
      send(out, ACK);
    elsif link.peer = SMP_TARGET then
      check_frame(peer_received[l][SMP_TARGET], m.number);
      remote.response_owed := true;
    else
      error "remote: SAS frame in an STP connection";
    endif;

  case ACK:
    if link.connection != CONNECTED | !link.ack_pending then
      error "remote: unexpected ACK";
    endif;
    link.ack_pending := false;

  case DONE:
    if link.connection != CONNECTED | link.peer = SMP_TARGET | link.done_received then
      error "remote: unexpected DONE";
    endif;
    link.done_received := true;

  case CLOSE:
    if link.connection = CLOSING then
      remote_closed(l);
    elsif link.connection = CONNECTED
        & (link.peer = SMP_TARGET | (link.done_sent & link.done_received)) then
      send(out, CLOSE);
      remote_closed(l);
    else
      error "remote: unexpected CLOSE";
    endif;

  case X_RDY:
    if link.connection != CONNECTED | link.peer != STP_DEVICE | link.receiving then
      error "remote: unexpected X_RDY";
    endif;
    if link.transmit = TX_IDLE then
      link.receiving := true;
      send(out, R_RDY);
    elsif link.transmit != TX_ASKED then
      error "remote: X_RDY while transmitting";
    endif;

  case R_RDY:
    if link.connection != CONNECTED | link.transmit != TX_ASKED then
      error "remote: unexpected R_RDY";
    endif;
    link.transmit := TX_SENDING;
    link.data_left := DATA_DWORDS;
    send_number(out, SOF, peer_sent[l][STP_DEVICE]);
    peer_sent[l][STP_DEVICE] := peer_sent[l][STP_DEVICE] + 1;

  case SOF:
    if !link.receiving then
      error "remote: unexpected SOF";
    endif;
    check_frame(peer_received[l][STP_DEVICE], m.number);

  case DATA:
    if !link.receiving then
      error "remote: unexpected data dword";
    endif;

  case EOF:
    if !link.receiving then
      error "remote: unexpected EOF";
    endif;
    link.receiving := false;
    link.hold_sent := false;
    remote.hold_used := false;
    device_owes[l] := device_owes[l] + 1;
    send(out, R_OK);

  case R_OK:
    if link.transmit != TX_WAITING then
      error "remote: unexpected R_OK";
    endif;
    link.transmit := TX_IDLE;
    undefine link.data_left;
    link.held := false;
    device_owes[l] := device_owes[l] - 1;

  case HOLD:
    if link.transmit = TX_SENDING then
      link.held := true;
      hold_late[l] := 0;
      send(out, HOLDA);
    elsif link.transmit != TX_WAITING then
      error "remote: unexpected HOLD";
    endif;

  case HOLDA:
    if !link.receiving then
      error "remote: unexpected HOLDA";
    endif;

  case R_IP:
    if link.transmit = TX_SENDING then
      if !link.held then
        error "remote: R_IP without HOLD";
      endif;
      link.held := false;
    elsif link.transmit != TX_WAITING then
      error "remote: unexpected R_IP";
    endif;

  else
    error "remote: unexpected primitive";
  endswitch;
  endalias;
end;

ruleset l: lane_t do

  -- host and tracker

  rule "lane starts the next host frame"
    has_job(l) & lanes[l].phase = WAITING
    & (!job_is_stp(l)
       | (!lanes[l].release_armed & !lanes[l].release_due & !lanes[l].release_pending
          & (!job_closes(l, lanes[l].job) | device_owes[l] = 0)))
  ==>
  begin
    if job_is_stp(l) & owner != l then
      lanes[l].claim_pending := true;
      lanes[l].phase := CLAIMING;
    else
      lanes[l].phase := READY;
    endif;
  end;

  rule "tracker answers a claim"
    lanes[l].claim_pending
  ==>
  begin
    lanes[l].claim_pending := false;
    if owner = LANE_COUNT | owner = l then
      owner := l;
      lanes[l].phase := READY;
    else
      lanes[l].phase := WAITING;
    endif;
  end;

  rule "claim times out"
    job_is_stp(l) & lanes[l].phase = WAITING
    & owner != l & owner != LANE_COUNT
  ==>
  begin
    fail_job(l);
  end;

  rule "lane releases the affiliation"
    lanes[l].release_due & lanes[l].link.connection = IDLE
  ==>
  begin
    lanes[l].release_due := false;
    lanes[l].release_pending := true;
  end;

  rule "tracker answers a release"
    lanes[l].release_pending
  ==>
  begin
    assert owner = l "release by a lane that is not the owner";
    lanes[l].release_pending := false;
    owner := LANE_COUNT;
  end;

  -- receive buffer reservations

  rule "lane asks for a reservation"
    !lanes[l].reserve_pending
    & lanes[l].reserved + lanes[l].link.credit_given < reservations_needed(l)
  ==>
  begin
    lanes[l].reserve_pending := true;
  end;

  rule "buffer grants a reservation"
    lanes[l].reserve_pending
    & buffers[l].level + buffers[l].reservations < BUFFER_SIZE
  ==>
  begin
    lanes[l].reserve_pending := false;
    lanes[l].reserved := lanes[l].reserved + 1;
    buffers[l].reservations := buffers[l].reservations + 1;
  end;

  rule "lane returns an unused reservation"
    lanes[l].reserved > 0
    & lanes[l].reserved + lanes[l].link.credit_given > reservations_needed(l)
  ==>
  begin
    lanes[l].reserved := lanes[l].reserved - 1;
    buffers[l].reservations := buffers[l].reservations - 1;
  end;

  rule "host reads the receive buffer"
    buffers[l].level > 0
  ==>
  begin
    buffers[l].level := buffers[l].level - 1;
  end;

  -- lane connection control

  rule "lane sends OPEN"
    has_job(l) & lanes[l].phase = READY
    & lanes[l].link.connection = IDLE
    & (job_peer(l, lanes[l].job) != SMP_TARGET | lanes[l].reserved > 0)
    & has_spare_room(to_remote[l])
  ==>
  begin
    lanes[l].link.peer := job_peer(l, lanes[l].job);
    lanes[l].link.connection := OPENING;
    send_peer(to_remote[l], OPEN, job_peer(l, lanes[l].job));
  end;

  rule "lane accepts an incoming OPEN"
    lanes[l].link.connection = ANSWERING
    & (lanes[l].link.peer = SSP_TARGET & lanes[l].reserved > 0
       | lanes[l].link.peer = STP_DEVICE & owner = l)
    & has_room(to_remote[l])
  ==>
  begin
    open_end(lanes[l].link);
    send(to_remote[l], OPEN_ACCEPT);
  end;

  rule "lane rejects an incoming OPEN"
    lanes[l].link.connection = ANSWERING
    & (lanes[l].link.peer = SSP_TARGET & lanes[l].reserved = 0
       | lanes[l].link.peer != SSP_TARGET & owner != l)
    & has_room(to_remote[l])
  ==>
  begin
    clear_end(lanes[l].link);
    send_reason(to_remote[l], OPEN_REJECT, REASON_RETRY);
  end;

  rule "lane gives RRDY"
    lanes[l].link.connection = CONNECTED & lanes[l].link.peer = SSP_TARGET
    & !lanes[l].link.done_received
    & lanes[l].link.credit_given = 0 & lanes[l].reserved > 0
    & has_spare_room(to_remote[l])
  ==>
  begin
    lanes[l].reserved := lanes[l].reserved - 1;
    lanes[l].link.credit_given := 1;
    send(to_remote[l], RRDY);
  end;

  rule "lane sends an SSP frame"
    lanes[l].link.connection = CONNECTED & lanes[l].link.peer = SSP_TARGET
    & has_work_for(l, SSP_TARGET) & lanes[l].phase = READY
    & lanes[l].link.credit_received = 1 & !lanes[l].link.ack_pending
    & !lanes[l].link.done_sent
    & has_spare_room(to_remote[l])
  ==>
  begin
    lanes[l].link.credit_received := 0;
    lanes[l].link.ack_pending := true;
    lanes[l].phase := SENT;
    send_number(to_remote[l], FRAME, lane_sent[l][SSP_TARGET]);
    lane_sent[l][SSP_TARGET] := lane_sent[l][SSP_TARGET] + 1;
  end;

  rule "lane sends the SMP request"
    lanes[l].link.connection = CONNECTED & lanes[l].link.peer = SMP_TARGET
    & has_work_for(l, SMP_TARGET) & lanes[l].phase = READY
    & has_spare_room(to_remote[l])
  ==>
  begin
    lanes[l].phase := SENT;
    send_number(to_remote[l], FRAME, lane_sent[l][SMP_TARGET]);
    lane_sent[l][SMP_TARGET] := lane_sent[l][SMP_TARGET] + 1;
  end;

  rule "lane sends X_RDY"
    lanes[l].link.connection = CONNECTED & lanes[l].link.peer = STP_DEVICE
    & has_work_for(l, STP_DEVICE) & lanes[l].phase = READY
    & lanes[l].link.transmit = TX_IDLE & !lanes[l].link.receiving
    & !lanes[l].ready_owed & !lanes[l].link.done_sent
    & has_spare_room(to_remote[l])
  ==>
  begin
    lanes[l].phase := SENT;
    lanes[l].link.transmit := TX_ASKED;
    send(to_remote[l], X_RDY);
  end;

  rule "lane sends a data dword"
    lanes[l].link.transmit = TX_SENDING & !lanes[l].link.held
    & lanes[l].link.data_left > 0
    & has_spare_room(to_remote[l])
  ==>
  begin
    lanes[l].link.data_left := lanes[l].link.data_left - 1;
    send(to_remote[l], DATA);
  end;

  rule "lane sends EOF"
    lanes[l].link.transmit = TX_SENDING & !lanes[l].link.held
    & lanes[l].link.data_left = 0
    & has_spare_room(to_remote[l])
  ==>
  begin
    lanes[l].link.transmit := TX_WAITING;
    send(to_remote[l], EOF);
  end;

  rule "lane answers X_RDY"
    lanes[l].ready_owed
    & (buffers[l].level + buffers[l].reservations < HOLD_WATERMARK | READY_BELOW_WATERMARK = 0)
    & has_spare_room(to_remote[l])
  ==>
  begin
    lanes[l].ready_owed := false;
    lanes[l].link.receiving := true;
    send(to_remote[l], R_RDY);
  end;

  rule "lane releases HOLD"
    lanes[l].link.receiving & lanes[l].link.hold_sent
    & buffers[l].level + buffers[l].reservations < HOLD_WATERMARK
    & has_spare_room(to_remote[l])
  ==>
  begin
    lanes[l].link.hold_sent := false;
    send(to_remote[l], R_IP);
  end;

  rule "lane sends DONE"
    lanes[l].link.connection = CONNECTED & lanes[l].link.peer != SMP_TARGET
    & !lanes[l].link.done_sent & !lanes[l].link.ack_pending
    & lanes[l].link.transmit = TX_IDLE & !lanes[l].link.receiving
    & !lanes[l].ready_owed
    & (lanes[l].close_sent | !has_work_for(l, lanes[l].link.peer))
    & has_spare_room(to_remote[l])
  ==>
  begin
    lanes[l].link.done_sent := true;
    send(to_remote[l], DONE);
  end;

  rule "lane sends CLOSE"
    lanes[l].link.connection = CONNECTED
    & lanes[l].link.done_sent & lanes[l].link.done_received
    & has_spare_room(to_remote[l])
  ==>
  begin
    lanes[l].link.connection := CLOSING;
    send(to_remote[l], CLOSE);
  end;

  rule "lane takes a primitive"
    to_lane[l].count > 0 & has_room(to_remote[l])
  ==>
  begin
    lane_receive(l);
  end;

  -- remote end

  rule "target opens to return a response"
    remotes[l].link.connection = IDLE & target_owes[l] > 0
    & has_spare_room(to_lane[l])
  ==>
  begin
    remotes[l].link.peer := SSP_TARGET;
    remotes[l].link.connection := OPENING;
    send_peer(to_lane[l], OPEN, SSP_TARGET);
  end;

  rule "device opens to return a FIS"
    remotes[l].link.connection = IDLE & device_lane = LANE_COUNT
    & exists m: lane_t do device_owes[m] > 0 endexists
    & has_spare_room(to_lane[l])
  ==>
  begin
    device_lane := l;
    remotes[l].link.peer := STP_DEVICE;
    remotes[l].link.connection := OPENING;
    send_peer(to_lane[l], OPEN, STP_DEVICE);
  end;

  rule "remote sends AIP"
    remotes[l].link.connection = ANSWERING & !remotes[l].aip_sent
    & has_room(to_lane[l])
  ==>
  begin
    remotes[l].aip_sent := true;
    send(to_lane[l], AIP);
  end;

  rule "remote accepts"
    remotes[l].link.connection = ANSWERING
    & has_room(to_lane[l])
  ==>
  begin
    remotes[l].aip_sent := false;
    open_end(remotes[l].link);
    send(to_lane[l], OPEN_ACCEPT);
  end;

  rule "remote rejects with retry"
    remotes[l].link.connection = ANSWERING
    & has_room(to_lane[l])
  ==>
  begin
    remote_closed(l);
    send_reason(to_lane[l], OPEN_REJECT, REASON_RETRY);
  end;

  rule "target gives RRDY"
    remotes[l].link.connection = CONNECTED & remotes[l].link.peer = SSP_TARGET
    & !remotes[l].link.done_received & remotes[l].link.credit_given = 0
    & has_spare_room(to_lane[l])
  ==>
  begin
    remotes[l].link.credit_given := 1;
    send(to_lane[l], RRDY);
  end;

  rule "target sends a response frame"
    remotes[l].link.connection = CONNECTED & remotes[l].link.peer = SSP_TARGET
    & target_owes[l] > 0 & remotes[l].link.credit_received = 1
    & !remotes[l].link.ack_pending & !remotes[l].link.done_sent
    & has_spare_room(to_lane[l])
  ==>
  begin
    remotes[l].link.credit_received := 0;
    remotes[l].link.ack_pending := true;
    target_owes[l] := target_owes[l] - 1;
    send_number(to_lane[l], FRAME, peer_sent[l][SSP_TARGET]);
    peer_sent[l][SSP_TARGET] := peer_sent[l][SSP_TARGET] + 1;
  end;

  rule "expander sends the SMP response"
    remotes[l].link.connection = CONNECTED & remotes[l].response_owed
    & has_spare_room(to_lane[l])
  ==>
  begin
    remotes[l].response_owed := false;
    send_number(to_lane[l], FRAME, peer_sent[l][SMP_TARGET]);
    peer_sent[l][SMP_TARGET] := peer_sent[l][SMP_TARGET] + 1;
  end;

  rule "device sends X_RDY"
    remotes[l].link.connection = CONNECTED & remotes[l].link.peer = STP_DEVICE
    & device_owes[l] > 0
    & remotes[l].link.transmit = TX_IDLE & !remotes[l].link.receiving
    & !remotes[l].link.done_sent
    & has_spare_room(to_lane[l])
  ==>
  begin
    remotes[l].link.transmit := TX_ASKED;
    send(to_lane[l], X_RDY);
  end;

  -- HOLD_LATE_DWORDS stands for the time the remote end takes to see HOLD
  rule "device sends a data dword"
    remotes[l].link.transmit = TX_SENDING & !remotes[l].link.held
    & remotes[l].link.data_left > 0
    & !(lanes[l].link.hold_sent & hold_late[l] = HOLD_LATE_DWORDS)
    & has_spare_room(to_lane[l])
  ==>
  begin
    if lanes[l].link.hold_sent then
      hold_late[l] := hold_late[l] + 1;
    endif;
    remotes[l].link.data_left := remotes[l].link.data_left - 1;
    send(to_lane[l], DATA);
  end;

  rule "device sends EOF"
    remotes[l].link.transmit = TX_SENDING & !remotes[l].link.held
    & remotes[l].link.data_left = 0
    & has_spare_room(to_lane[l])
  ==>
  begin
    remotes[l].link.transmit := TX_WAITING;
    send(to_lane[l], EOF);
  end;

  rule "device sends HOLD"
    remotes[l].link.receiving & !remotes[l].link.hold_sent & !remotes[l].hold_used
    & has_spare_room(to_lane[l])
  ==>
  begin
    remotes[l].link.hold_sent := true;
    remotes[l].hold_used := true;
    send(to_lane[l], HOLD);
  end;

  rule "device releases HOLD"
    remotes[l].link.receiving & remotes[l].link.hold_sent
    & has_spare_room(to_lane[l])
  ==>
  begin
    remotes[l].link.hold_sent := false;
    send(to_lane[l], R_IP);
  end;

  rule "remote sends DONE"
    remotes[l].link.connection = CONNECTED & remotes[l].link.peer != SMP_TARGET
    & !remotes[l].link.done_sent & !remotes[l].link.ack_pending
    & remotes[l].link.transmit = TX_IDLE & !remotes[l].link.receiving
    & (remotes[l].link.peer = STP_DEVICE | target_owes[l] = 0)
    & has_spare_room(to_lane[l])
  ==>
  begin
    remotes[l].link.done_sent := true;
    send(to_lane[l], DONE);
  end;

  rule "remote sends CLOSE"
    remotes[l].link.connection = CONNECTED
    & remotes[l].link.done_sent & remotes[l].link.done_received
    & has_spare_room(to_lane[l])
  ==>
  begin
    remotes[l].link.connection := CLOSING;
    send(to_lane[l], CLOSE);
  end;

  rule "remote takes a primitive"
    to_remote[l].count > 0 & has_room(to_lane[l])
  ==>
  begin
    remote_receive(l);
  end;

endruleset;

-- stay in the final state so that only a stuck state counts as a deadlock
rule "every frame delivered"
  forall l: lane_t do
    lanes[l].job = job_total(l)
    & lanes[l].link.connection = IDLE & remotes[l].link.connection = IDLE
    & to_lane[l].count = 0 & to_remote[l].count = 0
    & target_owes[l] = 0 & device_owes[l] = 0
    & buffers[l].level = 0 & lanes[l].reserved = 0 & !lanes[l].reserve_pending
    & !lanes[l].release_armed & !lanes[l].release_due & !lanes[l].release_pending
  endforall
==>
begin
  for l: lane_t do
    assert buffers[l].reservations = 0 "reservation never returned";
    for p: peer_t do
      assert lane_sent[l][p] = peer_received[l][p] "lane frame lost";
      assert peer_sent[l][p] = lane_received[l][p] "remote frame lost";
    endfor;
  endfor;
  assert owner = LANE_COUNT "affiliation never released";
end;

ruleset chosen: script_t do
startstate "links up, nothing open"
begin
  script := chosen;
  for l: lane_t do
    clear_end(lanes[l].link);
    lanes[l].job := 0;
    lanes[l].phase := WAITING;
    lanes[l].claim_pending := false;
    lanes[l].release_pending := false;
    lanes[l].reserve_pending := false;
    lanes[l].reserved := 0;
    lanes[l].ready_owed := false;
    lanes[l].opened_here := false;
    lanes[l].close_sent := false;
    lanes[l].release_armed := false;
    lanes[l].release_due := false;
    clear_end(remotes[l].link);
    remotes[l].aip_sent := false;
    remotes[l].response_owed := false;
    remotes[l].hold_used := false;
    to_remote[l].count := 0;
    undefine to_remote[l].slot;
    to_lane[l].count := 0;
    undefine to_lane[l].slot;
    buffers[l].level := 0;
    buffers[l].reservations := 0;
    target_owes[l] := 0;
    device_owes[l] := 0;
    hold_late[l] := 0;
    for p: peer_t do
      lane_sent[l][p] := 0;
      peer_received[l][p] := 0;
      peer_sent[l][p] := 0;
      lane_received[l][p] := 0;
    endfor;
  endfor;
  owner := LANE_COUNT;
  device_lane := LANE_COUNT;
end;
endruleset;

invariant "an open STP connection belongs to the affiliation owner"
  forall l: lane_t do
    (remotes[l].link.connection = CONNECTED & remotes[l].link.peer = STP_DEVICE -> owner = l)
    & (lanes[l].link.connection = CONNECTED & lanes[l].link.peer = STP_DEVICE -> owner = l)
  endforall;

invariant "a lane keeps the affiliation while the device owes it a FIS"
  forall l: lane_t do
    device_owes[l] > 0 -> owner = l
  endforall;

invariant "the receive buffer never holds more than its room"
  forall l: lane_t do
    buffers[l].level + buffers[l].reservations <= BUFFER_SIZE
  endforall;

invariant "HOLD is sent only while an STP frame is received"
  forall l: lane_t do
    lanes[l].link.hold_sent -> lanes[l].link.receiving
  endforall;

-- cases the run must reach
cover "every frame delivered"
  forall l: lane_t do
    lanes[l].job = job_total(l) & lanes[l].link.connection = IDLE
    & to_lane[l].count = 0 & to_remote[l].count = 0 & buffers[l].level = 0
  endforall;

cover "lane OPEN meets a device OPEN"
  exists l: lane_t do
    lanes[l].link.connection = OPENING & to_lane[l].count > 0 & to_lane[l].slot[0].kind = OPEN
    & to_lane[l].slot[0].peer = STP_DEVICE
  endexists;

cover "lane OPEN meets a target OPEN"
  exists l: lane_t do
    lanes[l].link.connection = OPENING & to_lane[l].count > 0 & to_lane[l].slot[0].kind = OPEN
    & to_lane[l].slot[0].peer = SSP_TARGET
  endexists;

cover "both ends send X_RDY"
  exists l: lane_t do
    lanes[l].link.transmit = TX_ASKED & remotes[l].link.transmit = TX_ASKED
  endexists;

cover "both lanes claim the device"
  lanes[0].claim_pending & lanes[1].claim_pending;

cover "device OPEN reaches the lane without the affiliation"
  exists l: lane_t do
    lanes[l].link.connection = ANSWERING & lanes[l].link.peer = STP_DEVICE & owner != l
  endexists;

cover "lane OPEN rejected because the device is busy"
  exists l: lane_t do
    to_lane[l].count > 0 & to_lane[l].slot[0].kind = OPEN_REJECT
    & to_lane[l].slot[0].reason = REASON_STP_BUSY
  endexists;

cover "lane sends HOLD"
  exists l: lane_t do lanes[l].link.hold_sent endexists;

cover "device HOLD stops the lane"
  exists l: lane_t do lanes[l].link.held endexists;

cover "grant arrives after the need has gone"
  exists l: lane_t do
    lanes[l].reserved > 0 & lanes[l].reserved + lanes[l].link.credit_given > reservations_needed(l)
  endexists;

cover "RRDY left unused at CLOSE"
  exists l: lane_t do
    lanes[l].link.connection = CLOSING & lanes[l].link.credit_given = 1
  endexists;
