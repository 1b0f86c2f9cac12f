const
  -- channels: 0 channels 0 and 1, or 2 and 3 (memory to stream, frame pairs from channels
  -- 4 and 5),
  -- 1 channels 4 and 5 (stream to memory, frame pairs from their own write-backs),
  -- 3 channels 6 and 7 (ownership returned at once, channel 6 outside display mode)
  KIND: 3;

  -- list shape: 0 every shape, 1 ring of two, 2 ring of three, 3 lead-in, 4 self loop,
  -- 5 chain of three, 6 chain of two, 7 chain of one
  SHAPES: 1;

  -- end-of-frame bits of descriptors 0 to 2 as a mask, or 8 for every mask that keeps to the
  -- list rule (channels 0 to 5)
  FRAMES_MASK: 8;

  -- channels that run lists: 2 both, 1 the first only (the second keeps RUN clear)
  ACTIVE: 2;

  -- the first of the two memory-to-stream channels modelled: 0 or 2
  READ_PAIR: 0;

  -- register traffic of the host, in which one request is abandoned at most: 1 stop,
  -- DMA_NEXT and start in turn to the first channel, 2 DMA_NEXT writes only (to both
  -- channels when neither runs a list)
  REGISTERS: 0;

  -- one failed data burst
  ERRORS: 0;

  -- core resets in a run (channels 0 to 5), and 1 to end each as soon as every running
  -- channel has recorded it, 0 to let it last any longer
  CORE_RESETS: 1;
  CORE_SHORT: 1;

  PROGRESS_CHECK: 0;
  WAIT_CHECK: 1;

  -- 0 is the plan as written, 1 the fix proposed for its counterexample:
  -- a retired slot takes the generation that its completion row holds, so that the next
  -- dispatch of the slot differs from the row
  GENERATION: 0;
  -- the word of a descriptor write moves with its command from the mailbox to the command
  -- register and the memory, instead of staying in one word register of the master
  WORD_COPY: 0;
  -- a squashed action still clears the last-register bit of the state row
  REGISTER_TURN: 0;

  -- planted bug: 0 none, 1 held-store compare without the entry of the last queued slot,
  -- 2 completion row read a cycle before its update (no read of the row being written),
  -- 3 register commit without the live copy, 4 complete on the last burst loaded rather
  -- than completed, 5 state row written a stage late, 6 frame-pair number stepped a
  -- cycle after the restart grants, 7 generation flipped at the queue instead of the dispatch
  BUG: 0;

  DESCS: 3;
  SLOTS: 2;
  BURSTS: 1;
  STARTS: 2;
  HELD: 2;
  TURNS: 8;
  MEMORY_DEPTH: 2;
  IN_FLIGHT: 2;
  POLL_VISITS: 1;
  LATENCY: 21;

  -- frames that channel 5 may complete ahead of channel 4 when only channel 4 is modelled
  PARTNER_AHEAD: 1;

  -- the host writes descriptors only in this turn of the rotation (TURNS for any cycle);
  -- the memory may serve a fetch at any later cycle, so every order of a host write
  -- and a fetch is still reached
  HOST_TURN: 2;

  CORE_READ: 0;
  CORE_WRITE: 1;
  LISTS: 3;

type
  channel_t: 0..1;
  desc_t: 0..DESCS-1;
  slot_t: 0..SLOTS-1;
  pointer_t: 0..2*SLOTS-1;
  queue_count_t: 0..SLOTS;
  burst_count_t: 0..BURSTS;
  words_t: 0..2*BURSTS;
  gen_t: 0..1;
  held_t: 0..HELD-1;
  start_count_t: 0..STARTS;
  turn_t: 0..TURNS-1;
  pair_t: 0..7;
  poll_t: 0..POLL_VISITS;
  flight_t: 0..IN_FLIGHT;
  age_t: 0..LATENCY+1;
  capture_age_t: 1..4;
  id_t: 0..1;
  wait_t: 0..63;

  fetch_state_t: enum { F_IDLE, F_READY, F_BUSY, F_POLL, F_END, F_STOP };
  phase_t: enum { P_ISSUED, P_COMPLETE, P_WRITE_BACK, P_RELEASE, P_RELEASING };
  walk_state_t: enum { W_IDLE, W_READ, W_READING, W_CLEARING };
  action_t: enum { A_NONE, A_REGISTER, A_ABORT, A_REWIND, A_DISPATCH, A_FETCH_RETURN,
                   A_FETCH_ISSUE, A_RETIRE_TOKEN, A_WALK_TOKEN, A_COMPLETE, A_WRITE_BACK,
                   A_RELEASE, A_DROP, A_WALK_START, A_WALK_READ, A_WALK_CLEAR, A_FINAL };
  kind_t: enum { C_FETCH, C_WALK_READ, C_DATA, C_STATUS, C_RELEASE, C_WALK_CLEAR };
  code_t: enum { CODE_OK, CODE_MEMORY, CODE_ABORTED };
  op_t: enum { OP_STOP, OP_NEXT, OP_START };
  host_state_t: enum { H_RUNNING, H_STOPPED, H_NEXT_SET };

  memory_t: record
    owned: boolean;
    gen: gen_t;
    written: boolean;
    landed: burst_count_t;
    cut: boolean;
    ran: boolean;
    paired: boolean;
  end;

  row_t: record
    run: boolean;
    halted: boolean;
    abort_core: boolean;
    abort_stop: boolean;
    abort_halt: boolean;
    dropped: boolean;
    next_written: boolean;
    fetch_state: fetch_state_t;
    fetch_pointer: desc_t;
    fetch_outstanding: boolean;
    fetch_stale: boolean;
    refetch_head: boolean;
    frame_start_next: boolean;
    poll: poll_t;
    alloc: pointer_t;
    dispatch: pointer_t;
    retire: pointer_t;
    phase: phase_t;
    gen: array [slot_t] of gen_t;
    halt_slot: slot_t;
    halt_pending: boolean;
    last_register: boolean;
    walk_state: walk_state_t;
    walk_pointer: desc_t;
    base: held_t;
    starts: start_count_t;
    events: start_count_t;
    completed: start_count_t;
    pair_taken: pair_t;
  end;

  -- descriptor table rows; desc and gen are what the capture read
  row0_t: record
    desc: desc_t;
    gen: gen_t;
  end;
  row1_t: record
    desc: desc_t;
    eof: boolean;
  end;
  row2_t: record
    desc: desc_t;
    gen: gen_t;
    owned: boolean;
    next: desc_t;
    eof: boolean;
    eoc: boolean;
  end;

  completion_t: record
    gen: gen_t;
    words: words_t;
    failed: boolean;
    dropped: boolean;
  end;

  flags_t: record
    fetch: boolean;
    walk: boolean;
    retire: boolean;
    walk_token: boolean;
  end;

  command_t: record
    kind: kind_t;
    desc: desc_t;
    slot: slot_t;
    gen: gen_t;
    last: boolean;
  end;

  word_t: record
    kind: kind_t;
    desc: desc_t;
    actual: words_t;
    code: code_t;
  end;

  -- the levels that a master keeps in status flops
  status_t: record
    idle: boolean;
    active_slot: slot_t;
    mailbox_empty: boolean;
    in_flight: boolean;
    completed: pointer_t;
    halted: boolean;
    halt_slot: slot_t;
    drained: boolean;
    cut: array [slot_t] of boolean;
    discard: array [slot_t] of boolean;
  end;

  master_t: record
    active: boolean;
    started: boolean;
    slot: slot_t;
    gen: gen_t;
    desc: desc_t;
    issued: burst_count_t;
    stop: boolean;
    halted: boolean;
    halt_slot: slot_t;
    stopped_owed: boolean;
    taken: array [slot_t] of boolean;
    cut: array [slot_t] of boolean;
    discard: array [slot_t] of boolean;
    in_flight: flight_t;
    completed: pointer_t;
    mailbox_valid: boolean;
    mailbox: command_t;
    mailbox_word: word_t;
    command_valid: boolean;
    command: command_t;
    command_word: word_t;
    word_owed: boolean;
  end;

  -- what S0 samples and S1 to S4 carry
  stage_t: record
    valid: boolean;
    m: channel_t;
    row: row_t;
    entries: array [held_t] of desc_t;
    flags: flags_t;
    status: status_t;
    core: boolean;
    grant: boolean;
    pair: pair_t;
    live: boolean;
    op: op_t;
    id: id_t;
    action: action_t;
    completion: completion_t;
    row0: row0_t;
    row1: row1_t;
    row2: row2_t;
    walk_next: desc_t;
    walk_eof: boolean;
  end;

  output_t: record
    valid: boolean;
    m: channel_t;
    dispatch: boolean;
    slot: slot_t;
    gen: gen_t;
    desc: desc_t;
    mailbox: boolean;
    command: command_t;
    word: word_t;
    stop_set: boolean;
    stop_clear: boolean;
    halt_clear: boolean;
    done: boolean;
    row_late: boolean;
    row: row_t;
  end;

  capture_t: record
    valid: boolean;
    age: capture_age_t;
    m: channel_t;
    walk: boolean;
    slot: slot_t;
    row: row2_t;
  end;

  event_t: record
    valid: boolean;
    m: channel_t;
    desc: desc_t;
    row: completion_t;
    slot: slot_t;
    gen: gen_t;
    words: burst_count_t;
    failed: boolean;
    dropped: boolean;
    last: boolean;
  end;

  request_t: record
    m: channel_t;
    command: command_t;
    word: word_t;
  end;

  port_t: record
    m: channel_t;
    op: op_t;
    id: id_t;
  end;

var
  -- lists in memory, one per channel, of the same shape
  next: array [desc_t] of desc_t;
  eof: array [desc_t] of boolean;
  eoc: array [desc_t] of boolean;
  memory: array [channel_t] of array [desc_t] of memory_t;
  errors_left: 0..1;

  -- tables of the processor
  rows: array [channel_t] of row_t;
  held: array [channel_t] of array [held_t] of desc_t;
  table0: array [channel_t] of array [slot_t] of row0_t;
  table1: array [channel_t] of array [slot_t] of row1_t;
  table2: array [channel_t] of array [slot_t] of row2_t;
  walk_next: array [channel_t] of desc_t;
  walk_eof: array [channel_t] of boolean;
  completion: array [channel_t] of array [slot_t] of completion_t;
  flags: array [channel_t] of flags_t;

  -- rotation, sample register and pipeline
  turn: turn_t;
  sample_flags: flags_t;
  sample_status: status_t;
  s1: stage_t;
  s2: stage_t;
  s3: stage_t;
  s4: stage_t;
  s5: output_t;

  masters: array [channel_t] of master_t;
  status_flops: array [channel_t] of status_t;

  -- engine flops
  drained_bits: array [channel_t] of boolean;
  abort_bits: array [channel_t] of boolean;
  taken: array [channel_t] of pair_t;
  grants: array [channel_t] of boolean;
  pair_number: pair_t;
  pair_late: boolean;
  frame_counts: array [channel_t] of start_count_t;
  core_in_reset: boolean;

  -- descriptor capture and completion unit
  capture: capture_t;
  flag_pending: capture_t;
  c1: event_t;

  -- arbiter and memory, in grant order
  pending: array [0..MEMORY_DEPTH-1] of request_t;
  pending_count: 0..MEMORY_DEPTH;
  grant_next: channel_t;

  -- register port and interconnect
  staged: boolean;
  port: port_t;
  open: boolean;
  request: port_t;
  answer_wait: 0..2;
  age: age_t;
  executed: array [id_t] of boolean;
  next_id: id_t;
  abandons_left: 0..1;
  host: host_state_t;

  -- channels that are not modelled
  partner_drained: boolean;
  resets_left: 0..CORE_RESETS;

  -- ghost state
  expect: array [channel_t] of desc_t;
  frame_head: array [channel_t] of desc_t;
  data_frames: array [channel_t] of start_count_t;
  dispatched: array [channel_t] of array [slot_t] of desc_t;
  waits: array [channel_t] of array [action_t] of wait_t;
  progress: boolean;

function frames(): boolean;
begin
  return KIND = CORE_READ | KIND = CORE_WRITE;
end;

-- with both channels running, channels 6 (reads) and 7 (writes); channel 7 alone otherwise
function reads(m: channel_t): boolean;
begin
  return KIND = CORE_READ | KIND = LISTS & m = 0 & ACTIVE = 2;
end;

function first_turn(): turn_t;
begin
  if KIND = CORE_READ then
    return READ_PAIR;
  elsif KIND = CORE_WRITE then
    return 4 % TURNS;
  elsif ACTIVE = 2 then
    return 6 % TURNS;
  else
    return 7 % TURNS;
  endif;
end;

-- the modelled channel whose S0 is in turn t, or 2
function visited(t: turn_t): 0..2;
var v: 0..TURNS;
begin
  v := (t + TURNS - first_turn()) % TURNS;
  if v < 2 then
    return v;
  else
    return 2;
  endif;
end;

function slot_of(p: pointer_t): slot_t;
begin
  return p % SLOTS;
end;

function step(p: pointer_t): pointer_t;
begin
  return (p + 1) % (2 * SLOTS);
end;

function distance(low: pointer_t; high: pointer_t): pointer_t;
begin
  return (high + 2 * SLOTS - low) % (2 * SLOTS);
end;

function queue_count(r: row_t): queue_count_t;
begin
  return distance(r.retire, r.alloc);
end;

function occupied(r: row_t; i: slot_t): boolean;
begin
  return (i + SLOTS - slot_of(r.retire)) % SLOTS < queue_count(r);
end;

function aborting(r: row_t): boolean;
begin
  return r.abort_core | r.abort_stop | r.abort_halt;
end;

-- the held-store compare of S1
function holds(s: stage_t; d: desc_t): boolean;
var newest: held_t;
begin
  if s.row.refetch_head then
    return false;
  endif;
  if frames() then
    if s.row.walk_state != W_IDLE then
      if s.row.walk_pointer = d then
        return true;
      endif;
    endif;
    for k: held_t do
      if (k + HELD - s.row.base) % HELD < s.row.starts then
        if s.entries[k] = d & !(BUG = 1 & (k + 1) % HELD = (s.row.base + s.row.starts) % HELD) then
          return true;
        endif;
      endif;
    endfor;
  else
    for i: slot_t do
      if occupied(s.row, i) then
        if s.entries[i] = d & !(BUG = 1 & (i + 1) % SLOTS = slot_of(s.row.alloc)) then
          return true;
        endif;
      endif;
    endfor;
  endif;
  return false;
end;

-- the frame after the one that starts at d
function frame_after(d: desc_t): desc_t;
var p: desc_t;
begin
  p := d;
  while !eof[p] do
    p := next[p];
  endwhile;
  return next[p];
end;

procedure mark_paired(m: channel_t; d: desc_t);
var p: desc_t;
begin
  p := d;
  while !eof[p] do
    memory[m][p].paired := true;
    p := next[p];
  endwhile;
  memory[m][p].paired := true;
end;

function action_class(a: action_t): 0..10;
begin
  switch a
  case A_REGISTER: return 1;
  case A_ABORT: return 2;
  case A_REWIND: return 3;
  case A_DISPATCH: return 4;
  case A_FETCH_RETURN: return 5;
  case A_FETCH_ISSUE: return 6;
  case A_RETIRE_TOKEN, A_WALK_TOKEN: return 7;
  case A_COMPLETE, A_WRITE_BACK, A_RELEASE, A_DROP: return 8;
  case A_WALK_START, A_WALK_READ, A_WALK_CLEAR: return 9;
  case A_FINAL: return 10;
  else return 0;
  endswitch;
end;

-- visits in which an enabled action may be passed over, one fewer than the worst wait of
-- the chapter for SLOTS queue slots: twice the budget of the higher actions other than
-- register actions, which take at most every other visit
function wait_bound(a: action_t): wait_t;
begin
  switch action_class(a)
  case 1, 4: return 1;
  case 5: return 2 * (2 + SLOTS);
  case 6: return 2 * (3 + SLOTS);
  case 7: return 2 * (4 + SLOTS);
  case 8: return 2 * (6 + SLOTS);
  else return 2 * (6 + 4 * SLOTS);
  endswitch;
end;

-- status of the retire slot from its completion row and the master's cut mask
function status_code(s: stage_t): code_t;
var rs: slot_t;
begin
  rs := slot_of(s.row.retire);
  if s.completion.gen = s.row.gen[rs] & s.completion.failed then
    return CODE_MEMORY;
  elsif s.status.cut[rs] | s.completion.gen = s.row.gen[rs] & s.completion.dropped then
    return CODE_ABORTED;
  else
    return CODE_OK;
  endif;
end;

function actual_words(s: stage_t): words_t;
var rs: slot_t;
begin
  rs := slot_of(s.row.retire);
  if s.completion.gen = s.row.gen[rs] then
    return s.completion.words;
  else
    return 0;
  endif;
end;

-- every running channel has taken its core abort, which a core reset of at least a
-- rotation guarantees
function recorded(): boolean;
begin
  return (rows[0].abort_core | !rows[0].run) & (rows[1].abort_core | !rows[1].run);
end;

-- the engine counts end-of-frame write-backs of channels 4 and 5 and steps the frame-pair
-- number at the edge after both counts are above zero; for channels 0 and 1 the first
-- count stands for that pair
function pair_pending(): boolean;
begin
  if KIND = CORE_WRITE then
    return frame_counts[0] > 0 & frame_counts[1] > 0;
  else
    return frame_counts[0] > 0;
  endif;
end;

-- the grants rise together once every channel has drained and taken every frame pair and
-- no end-of-frame token of channel 4 or 5 waits; the channels not modelled count as drained
-- unless the partner of a single channel is still draining
function grants_rise(): boolean;
begin
  return frames() & !core_in_reset & !grants[0] & !grants[1]
         & (abort_bits[0] | abort_bits[1])
         & drained_bits[0] & drained_bits[1] & partner_drained
         & taken[0] = pair_number & taken[1] = pair_number
         & !(KIND = CORE_WRITE & (flags[0].retire | flags[1].retire));
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_output(var o: output_t);
begin
  undefine o;
  o.valid := false;
end;

function port_word(k: kind_t; d: desc_t; actual: words_t; c: code_t): word_t;
var w: word_t;
begin
  w.kind := k;
  w.desc := d;
  w.actual := actual;
  w.code := c;
  return w;
end;

function descriptor_command(k: kind_t; d: desc_t; sl: slot_t): command_t;
var c: command_t;
begin
  undefine c;
  c.kind := k;
  c.desc := d;
  c.slot := sl;
  return c;
end;

function master_status(x: master_t): status_t;
var st: status_t;
begin
  undefine st;
  st.idle := !x.active;
  if x.active then
    st.active_slot := x.slot;
  endif;
  st.mailbox_empty := !x.mailbox_valid;
  st.in_flight := x.in_flight > 0;
  st.completed := x.completed;
  st.halted := x.halted;
  if x.halted then
    st.halt_slot := x.halt_slot;
  endif;
  st.drained := !x.active & x.in_flight = 0 & !x.mailbox_valid & !x.command_valid
                & !x.stopped_owed & !x.word_owed;
  st.cut := x.cut;
  st.discard := x.discard;
  return st;
end;

-- S1: enables from the S0 sample and the choice in priority order
procedure choose(var s: stage_t);
var
  r: row_t;
  rs: slot_t;
  drained: boolean;
  issued: boolean;
  past: boolean;
  other: action_t;
begin
  r := s.row;
  rs := slot_of(r.retire);
  drained := s.status.drained & queue_count(r) = 0 & !r.fetch_outstanding;
  issued := r.retire != r.dispatch;
  past := distance(r.retire, s.status.completed) > 0
          | BUG = 4 & (s.status.idle | s.status.active_slot != rs);
  other := A_NONE;

  if frames() & r.run & s.core & !r.abort_core | s.status.halted & !r.abort_halt then
    other := A_ABORT;
  elsif frames() & r.abort_core & s.grant & !s.core & !r.abort_halt & !r.abort_stop then
    other := A_REWIND;
  elsif s.status.idle & r.dispatch != r.alloc & r.run & !aborting(r) & !r.halted then
    other := A_DISPATCH;
  elsif s.flags.fetch then
    other := A_FETCH_RETURN;
  elsif r.fetch_state = F_READY & r.run & !aborting(r) & !r.halted & !r.fetch_outstanding
        & s.status.mailbox_empty & queue_count(r) < SLOTS
        & !(frames() & r.frame_start_next & !r.refetch_head & r.starts = STARTS)
        & !holds(s, r.fetch_pointer) then
    other := A_FETCH_ISSUE;
  elsif s.flags.retire then
    other := A_RETIRE_TOKEN;
  elsif s.flags.walk_token then
    other := A_WALK_TOKEN;
  elsif issued & r.phase = P_ISSUED & past & s.status.discard[rs] then
    other := A_DROP;
  elsif issued & r.phase = P_ISSUED & past then
    other := A_COMPLETE;
  elsif issued & r.phase = P_COMPLETE & s.status.mailbox_empty then
    other := A_WRITE_BACK;
  elsif issued & r.phase = P_RELEASE & s.status.mailbox_empty then
    other := A_RELEASE;
  elsif frames() & r.walk_state = W_IDLE & r.events > 0 & r.completed > 0 & r.starts > 0 then
    other := A_WALK_START;
  elsif r.walk_state = W_READ & s.status.mailbox_empty then
    other := A_WALK_READ;
  elsif r.walk_state = W_READING & s.flags.walk & s.status.mailbox_empty then
    other := A_WALK_CLEAR;
  elsif (r.abort_halt | r.abort_stop) & drained then
    other := A_FINAL;
  endif;

  if s.live & !(r.last_register & other != A_NONE) then
    s.action := A_REGISTER;
  else
    s.action := other;
  endif;
end;

-- a visit passes over an enabled action of a lower class; count the visits it waits
procedure count_waits(s: stage_t);
var
  r: row_t;
  rs: slot_t;
  issued: boolean;
  past: boolean;
  enabled: array [action_t] of boolean;
begin
  r := s.row;
  rs := slot_of(r.retire);
  issued := r.retire != r.dispatch;
  past := distance(r.retire, s.status.completed) > 0;
  for a: action_t do
    enabled[a] := false;
  endfor;
  enabled[A_REGISTER] := s.live;
  enabled[A_DISPATCH] := s.status.idle & r.dispatch != r.alloc & r.run & !aborting(r) & !r.halted;
  enabled[A_FETCH_RETURN] := s.flags.fetch;
  enabled[A_FETCH_ISSUE] := r.fetch_state = F_READY & r.run & !aborting(r) & !r.halted
                            & !r.fetch_outstanding & s.status.mailbox_empty & queue_count(r) < SLOTS
                            & !(frames() & r.frame_start_next & !r.refetch_head & r.starts = STARTS)
                            & !holds(s, r.fetch_pointer);
  enabled[A_RETIRE_TOKEN] := s.flags.retire;
  enabled[A_WALK_TOKEN] := s.flags.walk_token;
  enabled[A_COMPLETE] := issued & r.phase = P_ISSUED & past & !s.status.discard[rs];
  enabled[A_DROP] := issued & r.phase = P_ISSUED & past & s.status.discard[rs];
  enabled[A_WRITE_BACK] := issued & r.phase = P_COMPLETE & s.status.mailbox_empty;
  enabled[A_RELEASE] := issued & r.phase = P_RELEASE & s.status.mailbox_empty;
  enabled[A_WALK_START] := frames() & r.walk_state = W_IDLE & r.events > 0 & r.completed > 0
                           & r.starts > 0;
  enabled[A_WALK_READ] := r.walk_state = W_READ & s.status.mailbox_empty;
  enabled[A_WALK_CLEAR] := r.walk_state = W_READING & s.flags.walk & s.status.mailbox_empty;
  enabled[A_FINAL] := (r.abort_halt | r.abort_stop)
                      & s.status.drained & queue_count(r) = 0 & !r.fetch_outstanding;
  -- an abort or a rewind disables dispatch, so dispatch waits only behind register actions
  if s.action = A_ABORT | s.action = A_REWIND then
    enabled[A_DISPATCH] := false;
  endif;
  for a: action_t do
    if a != A_NONE & a != A_ABORT & a != A_REWIND then
      if enabled[a] & a != s.action then
        if waits[s.m][a] < wait_bound(a) then
          waits[s.m][a] := waits[s.m][a] + 1;
        else
          error "an enabled action waits longer than its bound";
        endif;
      else
        waits[s.m][a] := 0;
      endif;
    endif;
  endfor;
end;

ruleset shape: 1..7; mask: 0..7 do
startstate "lists"
  -- 1 ring of two, 2 ring of three, 3 lead-in to a ring of two, 4 self loop, 5 to 7 chains
  switch shape
  case 1: next[0] := 1; next[1] := 0; next[2] := 2;
  case 2: next[0] := 1; next[1] := 2; next[2] := 0;
  case 3: next[0] := 1; next[1] := 2; next[2] := 1;
  case 4: next[0] := 0; next[1] := 1; next[2] := 2;
  case 5: next[0] := 1; next[1] := 2; next[2] := 2;
  case 6: next[0] := 1; next[1] := 1; next[2] := 2;
  case 7: next[0] := 0; next[1] := 1; next[2] := 2;
  endswitch;
  for d: desc_t do
    eof[d] := frames() & ((mask >> d) & 1) = 1;
    eoc[d] := shape = 5 & d = 2 | shape = 6 & d = 1 | shape = 7 & d = 0;
    for m: channel_t do
      memory[m][d].owned := true;
      memory[m][d].gen := 0;
      memory[m][d].written := false;
      memory[m][d].landed := 0;
      memory[m][d].cut := false;
      memory[m][d].ran := false;
      memory[m][d].paired := false;
    endfor;
  endfor;
  errors_left := ERRORS;

  -- the running channels have DMA_NEXT at descriptor 0 and RUN set
  for m: channel_t do
    undefine rows[m];
    rows[m].run := m < ACTIVE;
    rows[m].halted := false;
    rows[m].abort_core := false;
    rows[m].abort_stop := false;
    rows[m].abort_halt := false;
    rows[m].dropped := false;
    rows[m].next_written := false;
    rows[m].fetch_state := F_READY;
    rows[m].fetch_pointer := 0;
    rows[m].fetch_outstanding := false;
    rows[m].fetch_stale := false;
    rows[m].refetch_head := false;
    rows[m].frame_start_next := true;
    rows[m].poll := 0;
    rows[m].alloc := 0;
    rows[m].dispatch := 0;
    rows[m].retire := 0;
    rows[m].phase := P_ISSUED;
    for i: slot_t do
      rows[m].gen[i] := 0;
    endfor;
    rows[m].halt_slot := 0;
    rows[m].halt_pending := false;
    rows[m].last_register := false;
    rows[m].walk_state := W_IDLE;
    rows[m].base := 0;
    rows[m].starts := 0;
    rows[m].events := 0;
    rows[m].completed := 0;
    rows[m].pair_taken := 0;
    -- the clearing pass leaves every held-store entry at an address, here the highest one
    for k: held_t do
      held[m][k] := DESCS - 1;
    endfor;
    undefine table0[m];
    undefine table1[m];
    undefine table2[m];
    undefine walk_next[m];
    undefine walk_eof[m];
    for i: slot_t do
      completion[m][i].gen := 0;
      completion[m][i].words := 0;
      completion[m][i].failed := false;
      completion[m][i].dropped := false;
    endfor;
    flags[m].fetch := false;
    flags[m].walk := false;
    flags[m].retire := false;
    flags[m].walk_token := false;

    undefine masters[m];
    masters[m].active := false;
    masters[m].stop := false;
    masters[m].halted := false;
    masters[m].stopped_owed := false;
    for i: slot_t do
      masters[m].taken[i] := false;
      masters[m].cut[i] := false;
      masters[m].discard[i] := false;
    endfor;
    masters[m].in_flight := 0;
    masters[m].completed := 0;
    masters[m].mailbox_valid := false;
    masters[m].command_valid := false;
    masters[m].word_owed := false;
    status_flops[m] := master_status(masters[m]);

    drained_bits[m] := true;
    abort_bits[m] := false;
    taken[m] := 0;
    grants[m] := false;
    frame_counts[m] := 0;
    expect[m] := 0;
    frame_head[m] := 0;
    data_frames[m] := 0;
    undefine dispatched[m];
    for a: action_t do
      waits[m][a] := 0;
    endfor;
  endfor;

  turn := 0;
  undefine sample_flags;
  undefine sample_status;
  if visited(0) < 2 then
    sample_flags := flags[visited(0)];
    sample_status := status_flops[visited(0)];
  endif;
  clear_stage(s1);
  clear_stage(s2);
  clear_stage(s3);
  clear_stage(s4);
  clear_output(s5);
  pair_number := 0;
  pair_late := false;
  core_in_reset := false;
  undefine capture;
  capture.valid := false;
  undefine flag_pending;
  flag_pending.valid := false;
  undefine c1;
  c1.valid := false;
  undefine pending;
  pending_count := 0;
  grant_next := 0;

  staged := false;
  undefine port;
  open := false;
  undefine request;
  answer_wait := 0;
  undefine age;
  executed[0] := false;
  executed[1] := false;
  next_id := 0;
  abandons_left := REGISTERS = 0 ? 0 : 1;
  host := H_RUNNING;
  partner_drained := true;
  resets_left := CORE_RESETS;
  progress := false;
end;
endruleset;

ruleset serve: boolean; fail: boolean; core: boolean; pair: boolean; settle: boolean;
        abandon: boolean; ask: 0..2 do
rule "cycle"
  (serve -> pending_count > 0
            & (pending[0].command.kind = C_FETCH | pending[0].command.kind = C_WALK_READ
               -> !capture.valid | capture.age = 4))
  & (fail -> serve & errors_left > 0 & pending[0].command.kind = C_DATA)
  -- a core reset lasts until every running channel has recorded it, at least a rotation
  & (core != core_in_reset -> frames() & (core_in_reset | resets_left > 0)
                              & (core_in_reset -> recorded()))
  & (CORE_SHORT = 1 & core_in_reset & recorded() -> !core)
  -- end-of-frame tokens of channels that are not modelled, in S4 of their visits: channel 5
  -- beside channel 4 alone, or the token of channel 4 or 5 that completes a pair for channels
  -- 0 and 1 once the core has read the frame; none comes after the channel has reported
  -- itself drained during an abort
  & (pair -> (KIND = CORE_READ & (turn = 0 | turn = 1) & frame_counts[0] = 0
              & data_frames[0] > 0 & (data_frames[1] > 0 | ACTIVE = 1)
              | KIND = CORE_WRITE & ACTIVE = 1 & turn = 1 & frame_counts[1] < PARTNER_AHEAD)
             & !(partner_drained & (rows[0].abort_core | rows[1].abort_core)))
  & (settle -> !partner_drained & (KIND = CORE_READ & (turn = 0 | turn = 1)
                                   | KIND = CORE_WRITE & ACTIVE = 1 & turn = 1))
  & (abandon -> open & abandons_left > 0 & !(s5.valid & s5.done))
  & (ask != 0 -> REGISTERS != 0 & !open & answer_wait = 0 & (REGISTERS = 1 | ACTIVE = 1 -> ask = 1))
==>
var
  out: output_t;
  out_next: output_t;
  n1: stage_t;
  n2: stage_t;
  n3: stage_t;
  n4: stage_t;
  s: stage_t;
  r: row_t;
  m: channel_t;
  v: 0..2;
  rs: slot_t;
  as: slot_t;
  d: desc_t;
  commit: boolean;
  squash: boolean;
  done_now: boolean;
  pairing: boolean;
  pending_now: boolean;
  rise: boolean;
  masters_next: array [channel_t] of master_t;
  load_data: array [channel_t] of boolean;
  g: channel_t;
  served_request: request_t;
  event: event_t;
  cap: capture_t;
  row: completion_t;
  word: word_t;
  grant: boolean;
  frame_inc: array [channel_t] of boolean;
  rewound: array [channel_t] of boolean;
  cm: master_t;
  nm: master_t;
  flags_sample: flags_t;
  status_sample: status_t;
begin
  done_now := s5.valid & s5.done;
  progress := false;
  rise := grants_rise();
  pending_now := pair_pending();
  if BUG = 6 then
    pairing := pair_late;
  else
    pairing := pending_now;
  endif;

  -- sample register: flags and master status of the channel whose S0 is next
  undefine flags_sample;
  undefine status_sample;
  v := visited((turn + 1) % TURNS);
  if v < 2 then
    flags_sample := flags[v];
    status_sample := status_flops[v];
  endif;

  -- S0: rows and levels of the visited channel, flags and master status from the sample
  -- register
  clear_stage(n1);
  v := visited(turn);
  if v < 2 then
    m := v;
    n1.valid := true;
    n1.m := m;
    n1.row := rows[m];
    n1.entries := held[m];
    n1.flags := sample_flags;
    n1.status := sample_status;
    n1.core := core_in_reset;
    n1.grant := grants[m];
    n1.pair := pair_number;
    n1.live := staged & port.m = m;
  endif;

  -- S1: choice, completion row of the retire slot, register fields from the port stage
  n2 := s1;
  if s1.valid then
    choose(n2);
    if WAIT_CHECK = 1 then
      count_waits(n2);
    endif;
    n2.completion := completion[s1.m][slot_of(s1.row.retire)];
    if n2.action = A_REGISTER then
      n2.op := port.op;
      n2.id := port.id;
    endif;
    n2.live := s1.live & staged;
  endif;

  -- S2: the address flop drives the table
  n3 := s2;
  if s2.valid then
    n3.live := s2.live & staged;
  endif;

  -- S3: the table reads its array
  n4 := s3;
  if s3.valid then
    m := s3.m;
    r := s3.row;
    switch s3.action
    case A_DISPATCH:
      n4.row0 := table0[m][slot_of(r.dispatch)];
    case A_FETCH_RETURN:
      n4.row2 := table2[m][slot_of(r.alloc)];
    case A_RETIRE_TOKEN, A_WRITE_BACK, A_RELEASE:
      n4.row1 := table1[m][slot_of(r.retire)];
    case A_WALK_TOKEN, A_WALK_CLEAR:
      n4.walk_next := walk_next[m];
      n4.walk_eof := walk_eof[m];
    case A_FINAL:
      if r.halt_pending then
        n4.row0 := table0[m][r.halt_slot];
      elsif r.dropped then
        n4.row0 := table0[m][slot_of(r.alloc)];
      endif;
    endswitch;
    n4.live := s3.live & staged;
  endif;

  -- S4: background updates, then the action or its squash; rows written at the end of the
  -- cycle
  commit := false;
  squash := false;
  frame_inc[0] := false;
  frame_inc[1] := false;
  rewound[0] := false;
  rewound[1] := false;
  clear_output(out_next);
  if s4.valid then
    s := s4;
    m := s.m;
    r := s.row;
    rs := slot_of(r.retire);
    as := slot_of(r.alloc);
    switch s.action
    case A_REGISTER:
      squash := !(s.live & staged & open);
      if BUG = 3 then
        squash := !open;
      endif;
    case A_DISPATCH, A_FETCH_ISSUE:
      squash := frames() & core_in_reset;
    endswitch;

    -- a request is abandoned only at the time-out, long after its bound, so a squashed
    -- register action does not count against the waits of the other actions
    if squash & s.action = A_REGISTER then
      for a: action_t do
        if waits[m][a] > 0 then
          waits[m][a] := waits[m][a] - 1;
        endif;
      endfor;
    endif;
    if squash & s.action != A_REGISTER & REGISTER_TURN = 1 then
      rows[m].last_register := false;
    endif;

    if !squash then
      out_next.valid := true;
      out_next.m := m;
      out_next.dispatch := false;
      out_next.mailbox := false;
      out_next.stop_set := false;
      out_next.stop_clear := false;
      out_next.halt_clear := false;
      out_next.done := false;
      out_next.row_late := false;

      -- background updates
      if frames() & s.pair != r.pair_taken then
        r.pair_taken := (r.pair_taken + 1) % 8;
        if r.events < r.starts then
          r.events := r.events + 1;
        endif;
      endif;
      if r.fetch_state = F_POLL then
        if r.poll = 0 then
          r.fetch_state := F_READY;
        else
          r.poll := r.poll - 1;
        endif;
      endif;
      r.last_register := s.action = A_REGISTER;

      switch s.action
      case A_REGISTER:
        commit := true;
        out_next.done := true;
        assert open & request.id = s.id "register request executed for another request";
        assert !executed[s.id] "register request executed twice";
        executed[s.id] := true;
        switch s.op
        case OP_STOP:
          if r.run then
            r.run := false;
            r.abort_stop := true;
            r.dropped := r.dropped | r.alloc != r.dispatch;
            r.next_written := false;
            r.alloc := r.dispatch;
            if r.fetch_outstanding then
              r.fetch_stale := true;
            endif;
            out_next.stop_set := true;
          endif;
          r.fetch_state := F_IDLE;
        case OP_NEXT:
          if !r.run then
            r.fetch_pointer := expect[m];
            r.dropped := false;
            r.halt_pending := false;
            r.next_written := true;
          endif;
        case OP_START:
          r.run := true;
          r.halted := false;
          r.fetch_state := F_READY;
          r.refetch_head := false;
          r.frame_start_next := true;
        endswitch;

      case A_ABORT:
        if frames() & r.run & s.core & !r.abort_core then
          r.abort_core := true;
        else
          r.abort_halt := true;
          r.halt_slot := s.status.halt_slot;
          r.halt_pending := true;
        endif;
        r.dropped := r.dropped | r.alloc != r.dispatch;
        r.next_written := false;
        r.alloc := r.dispatch;
        if r.fetch_outstanding then
          r.fetch_stale := true;
        endif;
        out_next.stop_set := true;

      case A_REWIND:
        r.abort_core := false;
        r.dropped := false;
        r.halt_pending := false;
        rewound[m] := true;
        out_next.stop_clear := true;
        if r.starts > r.events then
          d := s.entries[(r.base + r.events) % HELD];
          assert d = frame_head[m] "rewind target is not the frame head";
          r.fetch_pointer := d;
          r.refetch_head := true;
          r.starts := r.events + 1;
          r.fetch_state := F_READY;
        else
          assert r.fetch_state = F_END | r.fetch_pointer = frame_head[m]
                 "rewind target is not the frame head";
          r.refetch_head := false;
          r.frame_start_next := true;
          if r.fetch_state != F_END then
            r.fetch_state := F_READY;
          endif;
        endif;
        if r.completed > r.events then
          r.completed := r.events;
        endif;
        for p: desc_t do
          memory[m][p].ran := false;
        endfor;
        expect[m] := frame_head[m];
        data_frames[m] := 0;

      case A_DISPATCH:
        if BUG != 7 then
          r.gen[slot_of(r.dispatch)] := 1 - r.gen[slot_of(r.dispatch)];
        endif;
        out_next.dispatch := true;
        out_next.slot := slot_of(r.dispatch);
        out_next.gen := r.gen[slot_of(r.dispatch)];
        out_next.desc := s.row0.desc;
        r.dispatch := step(r.dispatch);
        assert s.row0.gen = memory[m][s.row0.desc].gen | !memory[m][s.row0.desc].owned
               "dispatch of a stale descriptor copy";

      case A_FETCH_RETURN:
        flags[m].fetch := false;
        r.fetch_outstanding := false;
        if r.fetch_stale | aborting(r) | r.fetch_state != F_BUSY then
          r.fetch_stale := false;
          if r.fetch_state = F_BUSY then
            r.fetch_state := F_READY;
          endif;
        else
          assert s.row2.desc = r.fetch_pointer "fetch return reads another descriptor's row";
          if !s.row2.owned then
            r.fetch_state := F_POLL;
            r.poll := POLL_VISITS;
          else
            assert !occupied(r, as) "queue slot overwritten";
            if BUG = 7 then
              r.gen[as] := 1 - r.gen[as];
            endif;
            r.alloc := step(r.alloc);
            if frames() then
              if r.refetch_head then
                r.refetch_head := false;
              elsif r.frame_start_next then
                held[m][(r.base + r.starts) % HELD] := r.fetch_pointer;
                r.starts := r.starts + 1;
              endif;
              r.frame_start_next := s.row2.eof;
            else
              held[m][as] := r.fetch_pointer;
            endif;
            if s.row2.eoc then
              r.fetch_state := F_END;
            else
              r.fetch_state := F_READY;
              r.fetch_pointer := s.row2.next;
            endif;
          endif;
        endif;

      case A_FETCH_ISSUE:
        r.fetch_outstanding := true;
        r.fetch_state := F_BUSY;
        out_next.mailbox := true;
        out_next.command := descriptor_command(C_FETCH, r.fetch_pointer, as);

      case A_RETIRE_TOKEN:
        flags[m].retire := false;
        if r.phase = P_WRITE_BACK then
          assert s.row1.desc = dispatched[m][rs] "token of another descriptor";
          if frames() then
            if s.row1.eof & status_code(s) = CODE_OK then
              r.completed := r.completed + 1;
              frame_inc[m] := KIND = CORE_WRITE;
            endif;
            r.retire := step(r.retire);
            r.phase := P_ISSUED;
          else
            r.phase := P_RELEASE;
          endif;
        else
          assert r.phase = P_RELEASING "retire token in no write phase";
          r.retire := step(r.retire);
          r.phase := P_ISSUED;
        endif;
        progress := PROGRESS_CHECK = 1;

      case A_WALK_TOKEN:
        flags[m].walk_token := false;
        assert r.walk_state = W_CLEARING "walk token the walk did not expect";
        if s.walk_eof then
          r.base := (r.base + 1) % HELD;
          r.starts := r.starts - 1;
          r.events := r.events - 1;
          r.completed := r.completed - 1;
          r.walk_state := W_IDLE;
          undefine r.walk_pointer;
        else
          r.walk_pointer := s.walk_next;
          r.walk_state := W_READ;
        endif;

      case A_COMPLETE:
        r.phase := P_COMPLETE;

      case A_WRITE_BACK:
        r.phase := P_WRITE_BACK;
        out_next.mailbox := true;
        out_next.command := descriptor_command(C_STATUS, s.row1.desc, rs);
        out_next.word := port_word(C_STATUS, s.row1.desc, actual_words(s), status_code(s));

      case A_RELEASE:
        r.phase := P_RELEASING;
        out_next.mailbox := true;
        out_next.command := descriptor_command(C_RELEASE, s.row1.desc, rs);
        out_next.word := port_word(C_RELEASE, s.row1.desc, 0, CODE_OK);

      -- the first slot that an abort drops never ran, and the final names it
      case A_DROP:
        r.retire := step(r.retire);
        r.phase := P_ISSUED;
        if aborting(r) & !r.halt_pending & !r.next_written then
          r.halt_slot := rs;
          r.halt_pending := true;
        endif;

      case A_WALK_START:
        r.walk_pointer := s.entries[r.base];
        r.walk_state := W_READ;

      case A_WALK_READ:
        r.walk_state := W_READING;
        out_next.mailbox := true;
        out_next.command := descriptor_command(C_WALK_READ, r.walk_pointer, 0);

      case A_WALK_CLEAR:
        flags[m].walk := false;
        r.walk_state := W_CLEARING;
        out_next.mailbox := true;
        out_next.command := descriptor_command(C_WALK_CLEAR, r.walk_pointer, 0);
        out_next.word := port_word(C_WALK_CLEAR, r.walk_pointer, 0, CODE_OK);

      case A_FINAL:
        if r.abort_halt then
          r.halted := true;
          r.fetch_state := F_STOP;
          out_next.halt_clear := true;
        endif;
        r.abort_halt := false;
        r.abort_stop := false;
        out_next.stop_clear := !r.abort_core;
        if r.halt_pending | r.dropped then
          r.fetch_pointer := s.row0.desc;
        endif;
        assert !s.row.abort_stop | s.row.abort_halt | s.row.abort_core | r.fetch_pointer = expect[m]
               "DMA_NEXT after a stop is not the first descriptor that was not run";
        r.halt_pending := false;
        r.dropped := false;
      endswitch;

      -- a retired slot takes the generation of its completion row
      if GENERATION = 1 & r.retire != s.row.retire then
        r.gen[rs] := s.completion.gen;
      endif;
      if r.retire != s.row.retire then
        undefine dispatched[m][rs];
      endif;

      if BUG = 5 then
        out_next.row_late := true;
        out_next.row := r;
      else
        rows[m] := r;
      endif;
      drained_bits[m] := !r.abort_core
                         | s.status.drained & queue_count(r) = 0 & !r.fetch_outstanding;
      abort_bits[m] := r.abort_core;
      taken[m] := r.pair_taken;
      if !(out_next.done | out_next.dispatch | out_next.mailbox | out_next.stop_set
           | out_next.stop_clear | out_next.halt_clear | out_next.row_late) then
        clear_output(out_next);
      endif;
    endif;
  endif;

  -- masters: command register and burst boundary
  for k: channel_t do
    cm := masters[k];
    nm := cm;
    load_data[k] := false;
    if !cm.command_valid & !cm.word_owed then
      if cm.mailbox_valid then
        nm.command_valid := true;
        nm.command := cm.mailbox;
        if WORD_COPY = 1 then
          nm.command_word := cm.mailbox_word;
          undefine nm.mailbox_word;
        endif;
        nm.mailbox_valid := false;
        undefine nm.mailbox;
      elsif cm.active & !cm.stop & !cm.halted & !(frames() & core_in_reset)
            & cm.in_flight < IN_FLIGHT then
        load_data[k] := true;
        d := cm.desc;
        if cm.issued = 0 then
          assert memory[k][d].owned "data burst of a descriptor hardware does not own";
          assert !memory[k][d].ran "descriptor run twice in one ownership period";
          assert d = expect[k] "descriptor out of list order";
          memory[k][d].ran := true;
          memory[k][d].landed := 0;
          memory[k][d].cut := false;
          expect[k] := next[d];
        endif;
        nm.command_valid := true;
        undefine nm.command;
        nm.command.kind := C_DATA;
        nm.command.desc := d;
        nm.command.slot := cm.slot;
        nm.command.gen := cm.gen;
        nm.command.last := cm.issued + 1 = BURSTS;
        nm.started := true;
        nm.issued := cm.issued + 1;
        nm.in_flight := cm.in_flight + 1;
        if cm.issued + 1 = BURSTS then
          nm.active := false;
          undefine nm.started;
          undefine nm.slot;
          undefine nm.gen;
          undefine nm.desc;
          undefine nm.issued;
        endif;
      endif;
    endif;

    -- an abort or a local halt stops the descriptor at the burst boundary; one without a
    -- burst steps the completed count at once
    if cm.active & (cm.stop | cm.halted) & !load_data[k] then
      if cm.started then
        nm.cut[cm.slot] := true;
        nm.stopped_owed := true;
      else
        nm.discard[cm.slot] := true;
        nm.taken[cm.slot] := false;
        nm.completed := step(nm.completed);
      endif;
      nm.active := false;
      undefine nm.started;
      undefine nm.slot;
      undefine nm.gen;
      undefine nm.desc;
      undefine nm.issued;
    endif;
    masters_next[k] := nm;
  endfor;

  -- arbiter, which grants at once while the memory has room
  grant := pending_count < MEMORY_DEPTH & (masters[0].command_valid | masters[1].command_valid);
  if grant then
    if masters[0].command_valid & masters[1].command_valid then
      g := grant_next;
    elsif masters[0].command_valid then
      g := 0;
    else
      g := 1;
    endif;
    grant_next := 1 - g;
  endif;

  -- memory executes the oldest granted command; its last word or token is on the port this
  -- cycle, and a descriptor write takes its word now
  undefine cap;
  cap.valid := false;
  undefine event;
  event.valid := false;
  if serve then
    served_request := pending[0];
    m := served_request.m;
    d := served_request.command.desc;
    switch served_request.command.kind
    case C_FETCH, C_WALK_READ:
      if served_request.command.kind = C_WALK_READ then
        assert memory[m][d].owned "walk reached a descriptor hardware does not own";
      endif;
      cap.valid := true;
      cap.age := 1;
      cap.m := m;
      cap.walk := served_request.command.kind = C_WALK_READ;
      cap.slot := served_request.command.slot;
      cap.row.desc := d;
      cap.row.gen := memory[m][d].gen;
      cap.row.owned := memory[m][d].owned;
      cap.row.next := next[d];
      cap.row.eof := eof[d];
      cap.row.eoc := eoc[d];
    case C_DATA:
      assert memory[m][d].owned "data burst of a descriptor hardware does not own";
      event.valid := true;
      event.m := m;
      event.desc := d;
      event.slot := served_request.command.slot;
      event.gen := served_request.command.gen;
      event.last := served_request.command.last;
      event.failed := fail;
      event.dropped := reads(m) & (frames() & (core_in_reset | masters[m].stop)
                                   | masters[m].discard[event.slot]);
      if BUG = 2 then
        event.row := completion[m][event.slot];
      endif;
      if fail then
        errors_left := 0;
        memory[m][d].cut := true;
        event.words := 0;
        -- a local halt discards every other slot that the master has taken
        if !masters[m].halted & !masters[m].discard[event.slot] then
          masters_next[m].halted := true;
          masters_next[m].halt_slot := event.slot;
          for i: slot_t do
            if i != event.slot & masters_next[m].taken[i] then
              masters_next[m].discard[i] := true;
            endif;
          endfor;
        endif;
      elsif event.dropped then
        event.words := 0;
      else
        event.words := 1;
        memory[m][d].landed := memory[m][d].landed + 1;
      endif;
    case C_STATUS, C_RELEASE, C_WALK_CLEAR:
      if WORD_COPY = 1 then
        word := masters[m].command_word;
        masters_next[m].word_owed := false;
        undefine masters_next[m].command_word;
      else
        word := masters[m].mailbox_word;
      endif;
      if isundefined(word.kind) then
        error "descriptor write without its word";
      endif;
      if word.kind != served_request.command.kind | word.desc != d then
        error "descriptor word written from another command";
      endif;
      assert memory[m][d].owned "descriptor write to a descriptor hardware does not own";
      switch served_request.command.kind
      case C_STATUS:
        assert d = dispatched[m][served_request.command.slot] "write-back out of list order";
        assert word.actual = memory[m][d].landed "actual bytes differ from the bursts that landed";
        if word.code = CODE_OK then
          assert memory[m][d].landed = BURSTS & !memory[m][d].cut
                 "status done before every burst landed";
        elsif word.code = CODE_MEMORY then
          assert memory[m][d].cut "memory error status without a failed burst";
        endif;
        memory[m][d].written := true;
        flags[m].retire := true;
      case C_RELEASE:
        assert d = dispatched[m][served_request.command.slot] "ownership returned out of list order";
        assert memory[m][d].written "ownership returned before the write-back";
        memory[m][d].owned := false;
        flags[m].retire := true;
      case C_WALK_CLEAR:
        assert memory[m][d].written "ownership returned before the write-back";
        assert memory[m][d].paired "release of a frame that no frame pair covers";
        memory[m][d].owned := false;
        flags[m].walk_token := true;
      endswitch;
    endswitch;
    for i: 0..MEMORY_DEPTH-1 do
      if i + 1 < pending_count then
        pending[i] := pending[i+1];
      else
        undefine pending[i];
      endif;
    endfor;
    pending_count := pending_count - 1;
  endif;
  if grant then
    pending[pending_count].m := g;
    pending[pending_count].command := masters[g].command;
    pending_count := pending_count + 1;
    masters_next[g].command_valid := false;
    undefine masters_next[g].command;
    if WORD_COPY = 1 & masters[g].command.kind != C_DATA & masters[g].command.kind != C_FETCH
       & masters[g].command.kind != C_WALK_READ then
      masters_next[g].word_owed := true;
    endif;
  endif;

  -- completion unit: C2 adds the burst registered by C1 and writes its row back, replacing a
  -- row of another generation
  if c1.valid then
    m := c1.m;
    if BUG = 2 then
      row := c1.row;
    else
      row := completion[m][c1.slot];
    endif;
    if row.gen != c1.gen then
      row.gen := c1.gen;
      row.words := 0;
      row.failed := false;
      row.dropped := false;
    endif;
    assert row.words + c1.words <= BURSTS "completion row counts more than its descriptor";
    row.words := row.words + c1.words;
    row.failed := row.failed | c1.failed;
    row.dropped := row.dropped | c1.dropped;
    completion[m][c1.slot] := row;
    masters_next[m].in_flight := masters_next[m].in_flight - 1;
    if c1.last then
      masters_next[m].completed := step(masters_next[m].completed);
      masters_next[m].taken[c1.slot] := false;
      if KIND = CORE_READ & eof[c1.desc] & !row.failed & !row.dropped then
        data_frames[m] := data_frames[m] + 1;
      endif;
    endif;
  endif;
  c1 := event;
  for k: channel_t do
    if masters_next[k].stopped_owed & masters_next[k].in_flight = 0 then
      masters_next[k].stopped_owed := false;
      masters_next[k].completed := step(masters_next[k].completed);
      for i: slot_t do
        if masters_next[k].cut[i] then
          masters_next[k].taken[i] := false;
        endif;
      endfor;
    endif;
  endfor;

  -- descriptor capture: row 2 at the last word + 2, row 0 at + 3, row 1 at + 4, then the flag
  if flag_pending.valid then
    if flag_pending.walk then
      flags[flag_pending.m].walk := true;
    else
      flags[flag_pending.m].fetch := true;
    endif;
  endif;
  undefine flag_pending;
  flag_pending.valid := false;
  if capture.valid then
    m := capture.m;
    if capture.walk then
      if capture.age = 2 then
        walk_next[m] := capture.row.next;
        walk_eof[m] := capture.row.eof;
        flag_pending := capture;
      endif;
    else
      switch capture.age
      case 2:
        table2[m][capture.slot] := capture.row;
      case 3:
        table0[m][capture.slot].desc := capture.row.desc;
        table0[m][capture.slot].gen := capture.row.gen;
      case 4:
        table1[m][capture.slot].desc := capture.row.desc;
        table1[m][capture.slot].eof := capture.row.eof;
        flag_pending := capture;
      endswitch;
    endif;
    if capture.age = 4 then
      undefine capture;
      capture.valid := false;
    else
      capture.age := capture.age + 1;
    endif;
  endif;
  if cap.valid then
    assert !capture.valid "descriptor capture overwritten";
    capture := cap;
  endif;

  -- S5: the master of the visit loads the S4 output flops at the end of the cycle; a
  -- locally halted master refuses a dispatch and counts it as stopped before its first burst
  out := s5;
  if out.valid then
    m := out.m;
    if out.dispatch then
      assert !masters[m].active "dispatch to a busy master";
      dispatched[m][out.slot] := out.desc;
      masters_next[m].cut[out.slot] := false;
      if masters[m].halted then
        masters_next[m].discard[out.slot] := true;
        masters_next[m].completed := step(masters_next[m].completed);
      else
        masters_next[m].discard[out.slot] := false;
        masters_next[m].active := true;
        masters_next[m].started := false;
        masters_next[m].slot := out.slot;
        masters_next[m].gen := out.gen;
        masters_next[m].desc := out.desc;
        masters_next[m].issued := 0;
        masters_next[m].taken[out.slot] := true;
      endif;
    endif;
    if out.mailbox then
      assert !masters[m].mailbox_valid "mailbox overwritten";
      masters_next[m].mailbox_valid := true;
      masters_next[m].mailbox := out.command;
      if out.command.kind != C_FETCH & out.command.kind != C_WALK_READ then
        masters_next[m].mailbox_word := out.word;
      endif;
    endif;
    if out.stop_set then
      masters_next[m].stop := true;
    endif;
    if out.stop_clear then
      masters_next[m].stop := false;
    endif;
    if out.halt_clear then
      masters_next[m].halted := false;
      undefine masters_next[m].halt_slot;
    endif;
    if out.row_late then
      rows[m] := out.row;
    endif;
  endif;

  -- status flops copy the masters, and the sample register the next channel's levels
  for k: channel_t do
    status_flops[k] := master_status(masters[k]);
  endfor;
  masters := masters_next;
  sample_flags := flags_sample;
  sample_status := status_sample;
  s5 := out_next;
  s4 := n4;
  s3 := n3;
  s2 := n2;
  s1 := n1;

  -- engine: frame pairs, restart grants and one-sided counts. Only differences of
  -- frame-pair numbers matter, so the model keeps the engine's number at zero and moves
  -- every copy taken from it back by one at a pair instead.
  pair_late := BUG = 6 & pending_now;
  if pairing then
    for k: channel_t do
      rows[k].pair_taken := (rows[k].pair_taken + 7) % 8;
      taken[k] := (taken[k] + 7) % 8;
    endfor;
    if s1.valid then
      s1.pair := (s1.pair + 7) % 8;
      s1.row.pair_taken := (s1.row.pair_taken + 7) % 8;
    endif;
    if s2.valid then
      s2.pair := (s2.pair + 7) % 8;
      s2.row.pair_taken := (s2.row.pair_taken + 7) % 8;
    endif;
    if s3.valid then
      s3.pair := (s3.pair + 7) % 8;
      s3.row.pair_taken := (s3.row.pair_taken + 7) % 8;
    endif;
    if s4.valid then
      s4.pair := (s4.pair + 7) % 8;
      s4.row.pair_taken := (s4.row.pair_taken + 7) % 8;
    endif;
    if s5.valid then
      if s5.row_late then
        s5.row.pair_taken := (s5.row.pair_taken + 7) % 8;
      endif;
    endif;
    for k: channel_t do
      mark_paired(k, frame_head[k]);
      frame_head[k] := frame_after(frame_head[k]);
      if KIND = CORE_READ & k < ACTIVE & data_frames[k] > 0 then
        data_frames[k] := data_frames[k] - 1;
      endif;
    endfor;
  endif;
  for k: channel_t do
    if rise then
      frame_counts[k] := 0;
    elsif pending_now & frame_counts[k] > 0 then
      frame_counts[k] := frame_counts[k] - 1;
    endif;
    if frame_inc[k] then
      assert frame_counts[k] < STARTS "one-sided frame count overflows";
      frame_counts[k] := frame_counts[k] + 1;
    endif;
    if core_in_reset then
      grants[k] := false;
    elsif rise then
      grants[k] := abort_bits[k];
    elsif rewound[k] then
      grants[k] := false;
    endif;
  endfor;
  if pair then
    if KIND = CORE_READ then
      frame_counts[0] := 1;
    else
      frame_counts[1] := frame_counts[1] + 1;
    endif;
  endif;
  if settle then
    partner_drained := true;
  endif;

  -- core reset; the wait bounds allow one abort and one rewind, so they count from each
  if core & !core_in_reset then
    resets_left := resets_left - 1;
    partner_drained := !(KIND = CORE_READ | ACTIVE = 1);
    for k: channel_t do
      for a: action_t do
        waits[k][a] := 0;
      endfor;
    endfor;
  endif;
  core_in_reset := core;

  -- register port: the staged request is cfg_valid and not cfg_done and not the commit
  staged := open & !done_now & !commit;
  if open then
    port := request;
  endif;

  -- interconnect and host
  if open then
    if done_now then
      assert executed[request.id] "cfg_done for a request that was not executed";
      if REGISTERS = 2 then
        assert age <= LATENCY "register access takes longer than its bound";
      endif;
      if REGISTERS = 1 then
        switch host
        case H_RUNNING: host := H_STOPPED;
        case H_STOPPED: host := H_NEXT_SET;
        case H_NEXT_SET: host := H_RUNNING;
        endswitch;
      endif;
      open := false;
      undefine age;
    elsif abandon then
      abandons_left := abandons_left - 1;
      open := false;
      answer_wait := 2;
      undefine age;
    elsif REGISTERS = 2 then
      if age <= LATENCY then
        age := age + 1;
      endif;
    endif;
  elsif answer_wait > 0 then
    -- an abandoned block may still answer in the two cycles after cfg_valid falls
    if done_now then
      assert executed[request.id] "cfg_done for a request that was not executed";
      answer_wait := 0;
    else
      answer_wait := answer_wait - 1;
      if answer_wait = 0 then
        assert !executed[request.id] "an abandoned request took effect";
      endif;
    endif;
  elsif done_now then
    error "cfg_done after the answer window of its request";
  elsif ask != 0 then
    open := true;
    request.m := ask - 1;
    request.id := next_id;
    switch host
    case H_RUNNING: request.op := OP_STOP;
    case H_STOPPED: request.op := OP_NEXT;
    case H_NEXT_SET: request.op := OP_START;
    endswitch;
    if REGISTERS = 2 then
      request.op := OP_NEXT;
      age := 0;
    endif;
    executed[next_id] := false;
    next_id := 1 - next_id;
  endif;

  turn := (turn + 1) % TURNS;
end;
endruleset;

ruleset m: channel_t; d: desc_t do
  rule "host sets OWNED again"
    !memory[m][d].owned & (HOST_TURN = TURNS | turn = HOST_TURN)
  ==>
  begin
    memory[m][d].owned := true;
    memory[m][d].gen := 1 - memory[m][d].gen;
    memory[m][d].written := false;
    memory[m][d].ran := false;
    memory[m][d].paired := false;
  endrule;
endruleset;

assume "shape of interest"
  (SHAPES = 0
   | SHAPES = 1 & next[0] = 1 & next[1] = 0
   | SHAPES = 2 & next[1] = 2 & next[2] = 0
   | SHAPES = 3 & next[1] = 2 & next[2] = 1
   | SHAPES = 4 & next[0] = 0 & !eoc[0]
   | SHAPES = 5 & eoc[2]
   | SHAPES = 6 & eoc[1]
   | SHAPES = 7 & eoc[0])
  -- end-of-frame bits only on channels 0 to 5, which keep to the list rule of the chapter
  & (!frames() & !eof[0] & !eof[1] & !eof[2]
     | frames()
       & (FRAMES_MASK = 8
          | eof[0] = ((FRAMES_MASK & 1) = 1) & eof[1] = ((FRAMES_MASK & 2) = 2)
            & eof[2] = ((FRAMES_MASK & 4) = 4))
       & (next[0] != 0 | eof[0])
       & (next[0] != 1 | next[1] != 0 | eof[1] & !eof[2])
       & (next[1] != 2 | next[2] != 0 | eof[2])
       & (next[1] != 2 | next[2] != 1 | eof[2] & eof[0])
       & (next[0] != 0 | !eof[1] & !eof[2])
       & (!eoc[2] | eof[2]) & (!eoc[1] | eof[1]) & (!eoc[0] | eof[0]));

-- a list that has ended and a channel halted without register traffic stay quiet
function quiet(m: channel_t): boolean;
begin
  return !rows[m].run | rows[m].halted
         | rows[m].fetch_state = F_END & queue_count(rows[m]) = 0 & !rows[m].abort_core;
end;

liveness "write-backs keep coming" PROGRESS_CHECK = 0 | progress | quiet(0) & quiet(1);
