-- Affiliation tracker pipeline

const
  LANE_COUNT: 2;
  DEVICE_COUNT: 2;
  GENERATION_COUNT: 4;
  BLOCK_LIMIT: 3;

  -- Design choices under check; make model flips each one and expects a violation
  HAZARD_ON_CAPTURE: 1;
  SWEEP_ENABLED: 1;
  STATE_WRITE_KEEPS_AFFILIATION: 1;
  FALLS_BOUNDED_BY_SWEEP: 1;
  CANCEL_ON_FALL: 1;

  -- Register reads take the look-up path; set to 1 to include them
  HOST_READS: 0;

  -- Lanes from this number on keep their link
  LANES_LOSING_LINK: 0;

  HOST: LANE_COUNT;
  SWEEPER: LANE_COUNT + 1;
  SOURCE_COUNT: LANE_COUNT + 2;
  LANE_ACTION_COUNT: 3 * DEVICE_COUNT + 4;
  HOST_ACTION_COUNT: 1 + 8 * DEVICE_COUNT;

type
  lane_t: 0..LANE_COUNT - 1;
  device_t: 0..DEVICE_COUNT - 1;
  generation_t: 0..GENERATION_COUNT - 1;
  source_t: 0..SOURCE_COUNT - 1;
  value_t: 0..1;
  block_t: 0..BLOCK_LIMIT;
  count_t: 0..DEVICE_COUNT;
  lane_action_t: 0..LANE_ACTION_COUNT - 1;
  host_action_t: 0..HOST_ACTION_COUNT - 1;

  operation_t: enum { LOOKUP, CLAIM, RELEASE, READ_STATE, READ_ADDRESS,
                      WRITE_STATE, WRITE_ADDRESS, SWEEP };

  -- valid stands for all the configuration bits
  entry_t: record
    valid: boolean;
    affiliated: boolean;
    owner: lane_t;
    generation: generation_t;
  end;

  request_t: record
    valid: boolean;
    source: source_t;
    operation: operation_t;
    device: device_t;
    cancel: boolean;
    data: value_t;
    state: entry_t;
    address: value_t;
  end;

  write_t: record
    valid: boolean;
    to_address: boolean;
    device: device_t;
    state: entry_t;
    address: value_t;
  end;

  response_t: record
    valid: boolean;
    source: source_t;
    operation: operation_t;
    device: device_t;
    grant: boolean;
    state: entry_t;
    address: value_t;
  end;

  link_t: enum { UP, RESETTING, DOWN };

  lane_state_t: record
    link: link_t;
    request: boolean;
    operation: operation_t;
    device: device_t;
    holds: array [device_t] of boolean;
  end;

  host_t: record
    request: boolean;
    operation: operation_t;
    device: device_t;
    data: value_t;
  end;

var
  state_memory: array [device_t] of entry_t;
  address_memory: array [device_t] of value_t;
  generation: array [lane_t] of generation_t;
  link_sampled: array [lane_t] of boolean;
  clear_remaining: count_t;
  stage_read: request_t;
  stage_capture: request_t;
  stage_modify: request_t;
  stage_write: write_t;
  response: response_t;
  answer: response_t;
  taken: array [source_t] of boolean;
  priority: source_t;
  blocked: block_t;
  sweep_remaining: count_t;
  sweep_pointer: device_t;
  lanes: array [lane_t] of lane_state_t;
  host: host_t;

-- Helpers

function is_lane(source: source_t): boolean;
begin
  return source < LANE_COUNT;
end;

function link_up(lane: lane_t): boolean;
begin
  return lanes[lane].link != DOWN;
end;

function writes(operation: operation_t): boolean;
begin
  return operation = CLAIM | operation = RELEASE | operation = WRITE_STATE
       | operation = WRITE_ADDRESS | operation = SWEEP;
end;

function reads_state(operation: operation_t): boolean;
begin
  return operation != READ_ADDRESS & operation != WRITE_ADDRESS;
end;

function reads_address(operation: operation_t): boolean;
begin
  return operation = LOOKUP | operation = CLAIM | operation = READ_ADDRESS;
end;

function free_entry(valid: boolean): entry_t;
var result: entry_t;
begin
  result.valid := valid;
  result.affiliated := false;
  undefine result.owner;
  undefine result.generation;
  return result;
end;

function current(entry: entry_t): boolean;
begin
  if isundefined(entry.affiliated) then
    return false;
  end;
  if !entry.affiliated then
    return false;
  end;
  return entry.generation = generation[entry.owner];
end;

function effective(entry: entry_t): entry_t;
begin
  if entry.affiliated & !current(entry) then
    return free_entry(entry.valid);
  end;
  return entry;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  if a.valid != b.valid | a.affiliated != b.affiliated then
    return false;
  end;
  if a.affiliated then
    return a.owner = b.owner & a.generation = b.generation;
  end;
  return true;
end;

function same_address(a: value_t; b: value_t): boolean;
begin
  if isundefined(a) | isundefined(b) then
    return isundefined(a) & isundefined(b);
  end;
  return a = b;
end;

-- Latest committed value, the write stage included
function latest_state(device: device_t): entry_t;
begin
  if stage_write.valid & !stage_write.to_address & stage_write.device = device then
    return stage_write.state;
  end;
  return state_memory[device];
end;

function latest_address(device: device_t): value_t;
begin
  if stage_write.valid & stage_write.to_address & stage_write.device = device then
    return stage_write.address;
  end;
  return address_memory[device];
end;

function generation_stored(lane: lane_t; value: generation_t): boolean;
var entry: entry_t;
begin
  for device: device_t do
    entry := latest_state(device);
    if isundefined(entry.affiliated) then
    elsif entry.affiliated then
      if entry.owner = lane & entry.generation = value then
        return true;
      end;
    end;
  end;
  return false;
end;

function requesting(source: source_t): boolean;
begin
  if is_lane(source) then
    return lanes[source].request & !taken[source];
  elsif source = HOST then
    return host.request & !taken[source];
  else
    return sweep_remaining > 0;
  end;
end;

function request_device(source: source_t): device_t;
begin
  if is_lane(source) then
    return lanes[source].device;
  elsif source = HOST then
    return host.device;
  else
    return sweep_pointer;
  end;
end;

function hazard(device: device_t): boolean;
begin
  if stage_read.valid then
    if writes(stage_read.operation) & stage_read.device = device then
      return true;
    end;
  end;
  if HAZARD_ON_CAPTURE = 1 & stage_capture.valid then
    if writes(stage_capture.operation) & stage_capture.device = device then
      return true;
    end;
  end;
  return false;
end;

function port_busy(): boolean;
begin
  if stage_modify.valid then
    return writes(stage_modify.operation);
  end;
  return false;
end;

procedure idle_request(var stage: request_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure idle_write(var stage: write_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure idle_response(var stage: response_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure lane_idle(var lane: lane_state_t);
begin
  lane.request := false;
  undefine lane.operation;
  undefine lane.device;
end;

procedure host_idle();
begin
  host.request := false;
  undefine host.operation;
  undefine host.device;
  undefine host.data;
end;

-- Lane actions: 0 none, then look up, claim and release per device, then
-- reset by link loss, link_up falling and link_up rising
function lane_action_allowed(lane: lane_t; action: lane_action_t): boolean;
begin
  if action = 0 then
    return true;
  elsif action <= 3 * DEVICE_COUNT then
    if lanes[lane].link != UP | lanes[lane].request then
      return false;
    end;
    if (action - 1) / DEVICE_COUNT = 2 then
      return lanes[lane].holds[(action - 1) % DEVICE_COUNT];
    end;
    return true;
  elsif action = 3 * DEVICE_COUNT + 1 then
    return lanes[lane].link = UP & lane < LANES_LOSING_LINK;
  elsif action = 3 * DEVICE_COUNT + 2 then
    -- The count must not reach a value still stored for this lane, which the
    -- sweep guarantees in the RTL through its bound
    return lanes[lane].link = RESETTING
           & (FALLS_BOUNDED_BY_SWEEP = 0
              | !generation_stored(lane, (generation[lane] + 1) % GENERATION_COUNT));
  else
    return lanes[lane].link = DOWN & !link_sampled[lane];
  end;
end;

procedure lane_act(lane: lane_t; action: lane_action_t);
var kind: 0..2;
begin
  if action = 0 then
  elsif action <= 3 * DEVICE_COUNT then
    kind := (action - 1) / DEVICE_COUNT;
    lanes[lane].request := true;
    lanes[lane].device := (action - 1) % DEVICE_COUNT;
    if kind = 0 then
      lanes[lane].operation := LOOKUP;
    elsif kind = 1 then
      lanes[lane].operation := CLAIM;
    else
      lanes[lane].operation := RELEASE;
    end;
  elsif action = 3 * DEVICE_COUNT + 1 then
    lanes[lane].link := RESETTING;
    lane_idle(lanes[lane]);
    for device: device_t do
      lanes[lane].holds[device] := false;
    end;
  elsif action = 3 * DEVICE_COUNT + 2 then
    lanes[lane].link := DOWN;
  else
    lanes[lane].link := UP;
  end;
end;

-- Host actions: 0 none, then per device and value a write of the address and
-- of the state, then per device a read of the address and of the state
function host_action_allowed(action: host_action_t): boolean;
begin
  if action = 0 then
    return true;
  elsif action <= 4 * DEVICE_COUNT then
    return !host.request;
  else
    return !host.request & HOST_READS = 1;
  end;
end;

procedure host_act(action: host_action_t);
var kind: 0..3;
begin
  if action = 0 then
  elsif action <= 4 * DEVICE_COUNT then
    kind := (action - 1) / (2 * DEVICE_COUNT);
    host.request := true;
    host.device := ((action - 1) / 2) % DEVICE_COUNT;
    host.data := (action - 1) % 2;
    if kind = 0 then
      host.operation := WRITE_ADDRESS;
    else
      host.operation := WRITE_STATE;
    end;
  else
    kind := (action - 1 - 4 * DEVICE_COUNT) / DEVICE_COUNT;
    host.request := true;
    host.device := (action - 1 - 4 * DEVICE_COUNT) % DEVICE_COUNT;
    undefine host.data;
    if kind = 0 then
      host.operation := READ_ADDRESS;
    else
      host.operation := READ_STATE;
    end;
  end;
end;

-- Reset

startstate "core reset"
begin
  -- Address words are not cleared; the model starts them at one known value
  undefine state_memory;
  for device: device_t do
    address_memory[device] := 0;
  end;
  for lane: lane_t do
    generation[lane] := 0;
    link_sampled[lane] := true;
    lanes[lane].link := UP;
    lane_idle(lanes[lane]);
    for device: device_t do
      lanes[lane].holds[device] := false;
    end;
  end;
  clear_remaining := DEVICE_COUNT;
  idle_request(stage_read);
  idle_request(stage_capture);
  idle_request(stage_modify);
  idle_write(stage_write);
  idle_response(response);
  idle_response(answer);
  for source: source_t do
    taken[source] := false;
  end;
  priority := 0;
  blocked := 0;
  sweep_remaining := 0;
  sweep_pointer := 0;
  host_idle();
end;

-- One core_clk cycle: at most one lane or the host changes its request, then
-- the clock edge. Requests are held, so they still meet at the arbiter in
-- every order.

ruleset actor: source_t; lane_action: lane_action_t; host_action: host_action_t do
rule "core_clk cycle"
  (actor = SWEEPER & lane_action = 0 & host_action = 0)
  | (is_lane(actor) & lane_action != 0 & host_action = 0
     & lane_action_allowed(actor, lane_action))
  | (actor = HOST & lane_action = 0 & host_action != 0
     & host_action_allowed(host_action))
==>
var
  fall: array [lane_t] of boolean;
  next_read: request_t;
  next_capture: request_t;
  next_modify: request_t;
  next_write: write_t;
  next_response: response_t;
  next_answer: response_t;
  chosen: source_t;
  found: boolean;
  source: source_t;
  device: device_t;
  cancelled: boolean;
  entry: entry_t;
  updated: entry_t;
  grant: boolean;
  store: boolean;
  visited: 0..SOURCE_COUNT;
  answer_in_reset: boolean;
  swept_stale: boolean;
begin
  if is_lane(actor) then
    lane_act(actor, lane_action);
  elsif actor = HOST then
    host_act(host_action);
  end;

  -- Sample link_up
  for lane: lane_t do
    fall[lane] := link_sampled[lane] & !link_up(lane);
  end;

  -- Deliver the lane answer registered beside the lane at the last edge
  answer_in_reset := false;
  if answer.valid then
    source := answer.source;
    device := answer.device;
    if lanes[source].link = UP then
      if !lanes[source].request
         | lanes[source].operation != answer.operation
         | lanes[source].device != device then
        error "answer for a request the lane has not made";
      end;
      if answer.operation = CLAIM & answer.grant then
        lanes[source].holds[device] := true;
      end;
      if answer.operation = RELEASE then
        if !answer.grant then
          error "release of a held affiliation refused";
        end;
        lanes[source].holds[device] := false;
      end;
      lane_idle(lanes[source]);
    else
      answer_in_reset := true;
    end;
    taken[source] := false;
  end;

  -- Deliver a register answer, and copy a lane answer beside its lane unless its link_up falls
  idle_response(next_answer);
  if response.valid then
    source := response.source;
    if is_lane(source) then
      if fall[source] & CANCEL_ON_FALL = 1 then
        taken[source] := false;
      else
        next_answer := response;
      end;
    else
      if !host.request | host.operation != response.operation
         | host.device != response.device then
        error "answer for a register access not made";
      end;
      host_idle();
      taken[source] := false;
    end;
  end;
  cover "an answer reaches a lane in reset" answer_in_reset | LANES_LOSING_LINK = 0;

  -- Write stage
  if stage_write.valid then
    if stage_read.valid then
      error "read and write on the single SRAM port in one cycle";
    end;
    if stage_write.to_address then
      address_memory[stage_write.device] := stage_write.address;
    else
      state_memory[stage_write.device] := stage_write.state;
    end;
  end;

  -- Modify stage
  idle_write(next_write);
  idle_response(next_response);
  swept_stale := false;
  if stage_modify.valid then
    source := stage_modify.source;
    device := stage_modify.device;
    if reads_state(stage_modify.operation) then
      if !same_entry(stage_modify.state, latest_state(device)) then
        error "state read misses an earlier write";
      end;
    end;
    if reads_address(stage_modify.operation) then
      if !same_address(stage_modify.address, latest_address(device)) then
        error "address read misses an earlier write";
      end;
    end;
    cancelled := false;
    if is_lane(source) & CANCEL_ON_FALL = 1 then
      cancelled := stage_modify.cancel | fall[source];
    end;
    cover "a request is cancelled by a link_up fall" cancelled | LANES_LOSING_LINK = 0;
    if cancelled then
      taken[source] := false;
    else
      if reads_state(stage_modify.operation) then
        entry := effective(stage_modify.state);
      else
        undefine entry;
      end;
      updated := entry;
      grant := false;
      store := false;
      switch stage_modify.operation
      case LOOKUP:
        grant := entry.valid;
      case CLAIM:
        store := true;
        if entry.valid then
          if !entry.affiliated then
            grant := true;
          elsif entry.owner = source then
            grant := true;
          end;
        end;
        if grant then
          updated.affiliated := true;
          updated.owner := source;
          updated.generation := generation[source];
        end;
        cover "a claim is granted" grant;
        cover "a claim is refused for another owner" entry.valid & !grant;
        cover "a stale affiliation is claimed by another lane"
          (grant & stage_modify.state.affiliated & !entry.affiliated)
          | LANES_LOSING_LINK = 0;
      case RELEASE:
        store := true;
        if entry.affiliated then
          if entry.owner = source then
            grant := true;
            updated := free_entry(entry.valid);
          end;
        end;
      case WRITE_STATE:
        store := true;
        cover "a register state write lands on a held entry" entry.affiliated;
        if STATE_WRITE_KEEPS_AFFILIATION = 1 then
          updated.valid := stage_modify.data = 1;
        else
          updated := free_entry(stage_modify.data = 1);
        end;
      case WRITE_ADDRESS:
        next_write.valid := true;
        next_write.to_address := true;
        next_write.device := device;
        next_write.address := stage_modify.data;
      case SWEEP:
        store := true;
        swept_stale := stage_modify.state.affiliated & !entry.affiliated;
      else
      endswitch;
      if store then
        next_write.valid := true;
        next_write.to_address := false;
        next_write.device := device;
        next_write.state := updated;
      end;
      if source != SWEEPER then
        next_response.valid := true;
        next_response.source := source;
        next_response.operation := stage_modify.operation;
        next_response.device := device;
        if is_lane(source) then
          next_response.grant := grant;
        end;
      end;
    end;
  end;

  cover "the sweep clears a stale affiliation" swept_stale | LANES_LOSING_LINK = 0;

  -- Capture and read stages, with cancel on link_up fall
  next_modify := stage_capture;
  next_capture := stage_read;
  if stage_read.valid then
    if reads_state(stage_read.operation) then
      next_capture.state := state_memory[stage_read.device];
    end;
    if reads_address(stage_read.operation) then
      next_capture.address := address_memory[stage_read.device];
    end;
  end;
  if next_modify.valid & is_lane(next_modify.source) then
    next_modify.cancel := next_modify.cancel | fall[next_modify.source];
  end;
  if next_capture.valid & is_lane(next_capture.source) then
    next_capture.cancel := next_capture.cancel | fall[next_capture.source];
  end;

  -- Arbitrate: round robin, and the first requester waits out its own stall
  idle_request(next_read);
  found := false;
  chosen := priority;
  visited := 0;
  while !found & visited < SOURCE_COUNT do
    if requesting(chosen) then
      found := true;
    else
      chosen := (chosen + 1) % SOURCE_COUNT;
      visited := visited + 1;
    end;
  end;
  cover "a request stalls behind a write to its device"
    clear_remaining = 0 & found & !port_busy() & hazard(request_device(chosen));
  cover "the SRAM port is held for a write" clear_remaining = 0 & found & port_busy();
  if clear_remaining > 0 then
    state_memory[DEVICE_COUNT - clear_remaining] := free_entry(false);
    clear_remaining := clear_remaining - 1;
  elsif found & !port_busy() & !hazard(request_device(chosen)) then
    next_read.valid := true;
    next_read.source := chosen;
    next_read.device := request_device(chosen);
    next_read.cancel := false;
    if is_lane(chosen) then
      next_read.operation := lanes[chosen].operation;
      taken[chosen] := true;
    elsif chosen = HOST then
      next_read.operation := host.operation;
      if writes(host.operation) then
        next_read.data := host.data;
      end;
      taken[chosen] := true;
    else
      next_read.operation := SWEEP;
      sweep_remaining := sweep_remaining - 1;
      sweep_pointer := (sweep_pointer + 1) % DEVICE_COUNT;
    end;
    priority := (chosen + 1) % SOURCE_COUNT;
  end;

  cover "a request passes a write to another device"
    DEVICE_COUNT = 1 | (next_read.valid & stage_read.valid & writes(stage_read.operation)
                        & stage_read.device != next_read.device);

  -- Bound the cycles in which the round robin's choice is held back
  if clear_remaining = 0 & found & !next_read.valid then
    if blocked = BLOCK_LIMIT then
      error "the chosen request waits without bound";
    end;
    blocked := blocked + 1;
  else
    blocked := 0;
  end;

  -- Advance generation counts and restart the sweep
  for lane: lane_t do
    if fall[lane] then
      generation[lane] := (generation[lane] + 1) % GENERATION_COUNT;
      if SWEEP_ENABLED = 1 then
        sweep_remaining := DEVICE_COUNT;
      end;
    end;
    link_sampled[lane] := link_up(lane);
  end;

  stage_read := next_read;
  stage_capture := next_capture;
  stage_modify := next_modify;
  stage_write := next_write;
  response := next_response;
  answer := next_answer;
end;
end;

-- Properties

invariant "one owner per device"
  forall device: device_t do
    forall first: lane_t do
      forall second: lane_t do
        first = second | !(lanes[first].holds[device] & lanes[second].holds[device])
      end
    end
  end;

-- A current affiliation belongs to a lane that holds it or is being granted
-- it, or whose link is going down
function affiliation_accounted(device: device_t): boolean;
var entry: entry_t;
begin
  entry := latest_state(device);
  if !current(entry) then
    return true;
  end;
  if lanes[entry.owner].holds[device] | lanes[entry.owner].link = RESETTING then
    return true;
  end;
  if lanes[entry.owner].link = DOWN & link_sampled[entry.owner] then
    return true;
  end;
  if answer.valid then
    if answer.source = entry.owner & answer.operation = CLAIM & answer.device = device then
      return true;
    end;
  end;
  if response.valid then
    return response.source = entry.owner & response.operation = CLAIM
           & response.device = device;
  end;
  return false;
end;

invariant "no affiliation without its lane"
  forall device: device_t do
    affiliation_accounted(device)
  end;

function sweep_in_flight(): boolean;
begin
  if stage_read.valid then
    if stage_read.operation = SWEEP then return true; end;
  end;
  if stage_capture.valid then
    if stage_capture.operation = SWEEP then return true; end;
  end;
  if stage_modify.valid then
    if stage_modify.operation = SWEEP then return true; end;
  end;
  return false;
end;

function stale_stored(): boolean;
var entry: entry_t;
begin
  for device: device_t do
    entry := latest_state(device);
    if isundefined(entry.affiliated) then
    elsif entry.affiliated & !current(entry) then
      return true;
    end;
  end;
  return false;
end;

invariant "a finished sweep leaves no stale affiliation"
  SWEEP_ENABLED = 0 | sweep_remaining > 0 | sweep_in_flight() | !stale_stored();
