const
  -- channel kind: 1 core write (channels 4 and 5, with frame starts, release walk
  -- and core reset), 3 host (channel 7, lists with ownership returned at once)
  KIND: 3;

  -- planted bug: 0 none, 1 write-back before the write-done tokens,
  -- 2 held-descriptor compare misses the slot written in the previous cycle,
  -- 3 rewind indexes the head with the count after a walk that ends at the same edge,
  -- 4 fetch in the cycle after a turn without the settle guard,
  -- 5 lookup response taken without the slot compare
  BUG: 0;

  -- 0 the walk steps on any load of the command register, as the RTL did before
  -- the fix, 1 only when its own request is loaded
  WALK_ORDER: 1;

  -- 0 a lookup that returns in the first cycle of an abort still loads the slot that the
  -- abort drops, as the RTL did before the fix, 1 the abort drops the lookup too
  ABORT_DROP: 1;

  -- 1 lets other channels delay every lookup grant, 0 grants at once
  GRANT_DELAY: 1;

  -- 0 leaves out the liveness check, which dominates the run time of large configurations
  PROGRESS_CHECK: 1;

  -- list shape: 0 every shape, 1 ring of two, 2 ring of three, 3 lead-in, 4 self loop
  SHAPES: 0;

  DESCS: 3;
  SLOTS: 4;
  BURSTS: 2;
  MEMORY_DEPTH: 3;
  TAG_DEPTH: 3;
  TURNS: 6;
  STARTS: 4;
  LOOKUP_LATENCY: 3;

  CORE_WRITE: 1;
  HOST: 3;

type
  desc_t: 0..DESCS-1;
  slot_t: 0..SLOTS-1;
  pointer_t: 0..2*SLOTS-1;
  slot_count_t: 0..SLOTS;
  burst_count_t: 0..BURSTS;
  gen_t: 0..1;
  turn_t: 0..TURNS-1;
  start_t: 0..STARTS-1;
  start_count_t: 0..STARTS;
  age_t: 0..LOOKUP_LATENCY-1;

  kind_t: enum { FETCH, WALK_READ, DATA, STATUS, RELEASE, WALK_CLEAR };
  fetch_state_t: enum { F_READY, F_BUSY, F_POLL };
  retire_phase_t: enum { R_ISSUED, R_WRITE_BACK, R_RELEASE, R_RELEASING };
  walk_state_t: enum { W_IDLE, W_READ, W_READING, W_CLEAR, W_CLEARING };
  lookup_kind_t: enum { L_DISPATCH, L_RETIRE };

  command_t: record
    kind: kind_t;
    desc: desc_t;
    slot: slot_t;
    done: boolean;
    actual: burst_count_t;
  end;

  return_t: record
    valid: boolean;
    kind: kind_t;
    slot: slot_t;
    owned: boolean;
    gen: gen_t;
    eof: boolean;
    next: desc_t;
    failed: boolean;
  end;

  tag_t: record
    kind: kind_t;
    slot: slot_t;
  end;

var
  -- memory contents
  owned: array [desc_t] of boolean;
  gen: array [desc_t] of gen_t;
  next: array [desc_t] of desc_t;
  eof: array [desc_t] of boolean;
  written: array [desc_t] of boolean;
  landed: array [desc_t] of burst_count_t;
  cut: array [desc_t] of boolean;
  errors_left: 0..1;

  -- command register toward the arbiter
  command_valid: boolean;
  command: command_t;

  -- commands the memory has accepted, in order
  pending: array [0..MEMORY_DEPTH-1] of command_t;
  pending_count: 0..MEMORY_DEPTH;

  -- read words and write-done tokens of this cycle, never stalled
  read_return: return_t;
  token_return: return_t;

  -- tag fifos of the channel, in command order
  read_tags: array [0..TAG_DEPTH-1] of kind_t;
  read_tag_count: 0..TAG_DEPTH;
  write_tags: array [0..TAG_DEPTH-1] of tag_t;
  write_tag_count: 0..TAG_DEPTH;

  -- prefetcher, with the last descriptor word registered before it is queued
  fetch_state: fetch_state_t;
  fetch_pointer: desc_t;
  fetch_outstanding: boolean;
  fetch_stale: boolean;
  fetched: boolean;
  fetched_owned: boolean;
  fetched_gen: gen_t;
  fetched_eof: boolean;
  fetched_next: desc_t;

  -- queue slots in pointer order, and the descriptor table rows of each slot
  alloc: pointer_t;
  dispatch: pointer_t;
  retire: pointer_t;
  retire_phase: retire_phase_t;
  last_written: slot_count_t;
  slot_desc: array [slot_t] of desc_t;
  slot_gen: array [slot_t] of gen_t;
  slot_eof: array [slot_t] of boolean;
  slot_outstanding: array [slot_t] of burst_count_t;
  slot_failed: array [slot_t] of boolean;
  slot_aborted: array [slot_t] of boolean;
  slot_discard: array [slot_t] of boolean;

  -- running sum and the slot copies written from it
  slot_actual: array [slot_t] of burst_count_t;
  slot_counted: array [slot_t] of boolean;
  actual_total: burst_count_t;
  actual_last: slot_t;
  actual_open: boolean;

  -- lookups, one in flight, answered LOOKUP_LATENCY cycles after the grant
  lookup_waiting: boolean;
  lookup_age: age_t;
  lookup_kind: lookup_kind_t;
  lookup_slot: slot_t;
  lookup_desc: desc_t;
  lookup_gen: gen_t;
  lookup_eof: boolean;
  dispatch_loaded: boolean;
  dispatch_desc: desc_t;
  dispatch_gen: gen_t;
  retire_loaded: boolean;
  retire_desc: desc_t;
  retire_eof: boolean;

  -- dispatcher
  current_active: boolean;
  current_slot: slot_t;
  current_desc: desc_t;
  current_gen: gen_t;
  current_issued: burst_count_t;

  -- frame starts of channels 0 to 5, read in the turn of the channel
  turn: turn_t;
  fetch_turn: boolean;
  fetch_held: boolean;
  frame_settled: boolean;
  entries: array [start_t] of desc_t;
  start_base: start_t;
  start_count: start_count_t;
  events: start_count_t;
  completed: start_count_t;
  frame_start_next: boolean;
  refetch_head: boolean;

  -- release walk
  walk_state: walk_state_t;
  walk_pointer: desc_t;
  walk_end: boolean;
  walk_next: desc_t;

  -- core reset and frame pairs
  abort_core: boolean;
  in_discard: boolean;
  frame_done: boolean;
  pair_done: boolean;

  -- ghost state
  owed: start_count_t;
  frame_head: desc_t;
  paired: array [desc_t] of boolean;
  expect: desc_t;
  ran: array [desc_t] of boolean;
  progress: boolean;

function frames(): boolean;
begin
  return KIND = CORE_WRITE;
end;

function slot_of(p: pointer_t): slot_t;
begin
  return p % SLOTS;
end;

function step(p: pointer_t): pointer_t;
begin
  return (p + 1) % (2 * SLOTS);
end;

function queue_count(): slot_count_t;
begin
  return (alloc + 2 * SLOTS - retire) % (2 * SLOTS);
end;

function lookup_wanted(): boolean;
begin
  return !lookup_waiting & (queue_count() != 0 & !retire_loaded | dispatch != alloc & !dispatch_loaded);
end;

function occupied(i: slot_t): boolean;
begin
  return (i + SLOTS - slot_of(retire)) % SLOTS < queue_count();
end;

-- channel 7 compares the slot addresses in flip-flops, written with the slot
function queue_holds(d: desc_t): boolean;
begin
  for i: slot_t do
    if occupied(i) then
      if slot_desc[i] = d & !(BUG = 2 & last_written = i) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function start_holds(d: desc_t): boolean;
begin
  for k: start_t do
    if (k + STARTS - start_base) % STARTS < start_count then
      if entries[k] = d then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function outstanding(): boolean;
begin
  for i: slot_t do
    if slot_outstanding[i] > 0 then
      return true;
    endif;
  endfor;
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

procedure mark_paired(d: desc_t);
var p: desc_t;
begin
  p := d;
  while !eof[p] do
    paired[p] := true;
    p := next[p];
  endwhile;
  paired[p] := true;
end;

ruleset shape: 0..3; mask: 0..7 do
startstate "lists"
  for d: desc_t do
    owned[d] := true;
    gen[d] := 0;
    written[d] := false;
    landed[d] := 0;
    cut[d] := false;
    ran[d] := false;
    paired[d] := false;
    eof[d] := ((mask >> d) & 1) = 1;
  endfor;

  -- 0 ring of two, 1 ring of three, 2 lead-in to a ring of two, 3 self loop
  switch shape
  case 0: next[0] := 1; next[1] := 0; next[2] := 2;
  case 1: next[0] := 1; next[1] := 2; next[2] := 0;
  case 2: next[0] := 1; next[1] := 2; next[2] := 1;
  case 3: next[0] := 0; next[1] := 1; next[2] := 2;
  endswitch;
  errors_left := KIND = HOST ? 1 : 0;

  command_valid := false;
  undefine command;
  pending_count := 0;
  undefine pending;
  undefine read_return;
  read_return.valid := false;
  undefine token_return;
  token_return.valid := false;
  read_tag_count := 0;
  undefine read_tags;
  write_tag_count := 0;
  undefine write_tags;

  fetch_state := F_READY;
  fetch_pointer := 0;
  fetch_outstanding := false;
  fetch_stale := false;
  fetched := false;
  undefine fetched_owned;
  undefine fetched_gen;
  undefine fetched_eof;
  undefine fetched_next;

  alloc := 0;
  dispatch := 0;
  retire := 0;
  retire_phase := R_ISSUED;
  last_written := SLOTS;
  undefine slot_desc;
  undefine slot_gen;
  undefine slot_eof;
  for i: slot_t do
    slot_outstanding[i] := 0;
    slot_failed[i] := false;
    slot_aborted[i] := false;
    slot_discard[i] := false;
    slot_counted[i] := false;
  endfor;
  undefine slot_actual;
  actual_total := 0;
  actual_last := 0;
  actual_open := false;

  lookup_waiting := false;
  lookup_age := 0;
  lookup_kind := L_DISPATCH;
  lookup_slot := 0;
  undefine lookup_desc;
  undefine lookup_gen;
  undefine lookup_eof;
  dispatch_loaded := false;
  undefine dispatch_desc;
  undefine dispatch_gen;
  retire_loaded := false;
  undefine retire_desc;
  undefine retire_eof;

  current_active := false;
  current_slot := 0;
  undefine current_desc;
  undefine current_gen;
  current_issued := 0;

  turn := 0;
  fetch_turn := false;
  fetch_held := false;
  frame_settled := false;
  undefine entries;
  start_base := 0;
  start_count := 0;
  events := 0;
  completed := 0;
  frame_start_next := true;
  refetch_head := false;

  walk_state := W_IDLE;
  undefine walk_pointer;
  undefine walk_end;
  undefine walk_next;

  abort_core := false;
  in_discard := false;
  frame_done := false;
  pair_done := false;

  owed := 0;
  frame_head := 0;
  expect := 0;
  progress := false;
end;
endruleset;

ruleset ready: boolean; serve: boolean; fail: boolean; poll_done: boolean; buffered: boolean;
        grant: boolean; pair: boolean; core_reset: boolean; restart_others: boolean do
rule "cycle"
  -- a cut burst only for a write at the head of the memory
  (fail -> serve & pending_count > 0 & errors_left > 0 & pending[0].kind = DATA)
  -- channel 7 has no frame pairs and no core reset
  & (KIND = HOST -> !pair & !core_reset & !restart_others)
  -- inputs that cannot matter in this state stay low, so that no successor is generated twice
  & (ready -> command_valid & pending_count < MEMORY_DEPTH)
  & (serve -> pending_count > 0)
  & (poll_done -> fetch_state = F_POLL)
  & (buffered -> current_active & !abort_core & !in_discard)
  & (grant -> lookup_wanted())
  & (GRANT_DELAY = 0 & lookup_wanted() -> grant)
  & (pair -> owed > 0)
  & (restart_others -> abort_core & !core_reset)
==>
var
  count: slot_count_t;
  rs: slot_t;
  ds: slot_t;
  as: slot_t;
  retire_occupied: boolean;
  dispatch_queued: boolean;
  retire_issued: boolean;
  aborting: boolean;
  frame_turn: boolean;
  held: boolean;
  fetch_allowed: boolean;
  burst_ready: boolean;
  read_room: boolean;
  write_room: boolean;
  request_write_back: boolean;
  request_release: boolean;
  request_walk_read: boolean;
  request_walk_clear: boolean;
  request_fetch: boolean;
  request_data: boolean;
  load: boolean;
  load_command: command_t;
  loading_data: boolean;
  lookup_request: boolean;
  request_kind: lookup_kind_t;
  request_slot: slot_t;
  response: boolean;
  drained: boolean;
  restart: boolean;
  accepted: boolean;
  served: command_t;
  new_read: return_t;
  new_token: return_t;
  d: desc_t;
  s: slot_t;
  good: boolean;
  sum: burst_count_t;
  count_next: start_count_t;
  events_next: start_count_t;
  completed_next: start_count_t;
  base_next: start_t;
  walk_ends: boolean;
  target: desc_t;
  retire_step: boolean;
  held_now: boolean;
  settle: boolean;
  waiting_tag: boolean;
  eof_written: boolean;
  fetched_q: boolean;
  fetch_outstanding_q: boolean;
  owed_q: start_count_t;
  wrote_back: boolean;
  walk_state_q: walk_state_t;
  fetch_state_q: fetch_state_t;
begin
  -- decisions of this cycle, all from registered state
  count := queue_count();
  rs := slot_of(retire);
  ds := slot_of(dispatch);
  as := slot_of(alloc);
  retire_occupied := count != 0;
  dispatch_queued := dispatch != alloc;
  retire_issued := retire_occupied & dispatch != retire & !(current_active & current_slot = rs)
                   & retire_phase = R_ISSUED;
  aborting := abort_core;
  frame_turn := frames() & turn = 0;
  read_room := read_tag_count < TAG_DEPTH;
  fetched_q := fetched;
  walk_state_q := walk_state;
  fetch_state_q := fetch_state;
  fetch_outstanding_q := fetch_outstanding;
  owed_q := owed;
  eof_written := false;
  wrote_back := false;
  write_room := write_tag_count < TAG_DEPTH;

  held_now := false;
  if frame_turn then
    held_now := start_holds(fetch_pointer);
  endif;

  if frames() then
    held := fetch_held;
    if walk_state != W_IDLE then
      if walk_pointer = fetch_pointer then
        held := true;
      endif;
    endif;
  else
    held := queue_holds(fetch_pointer);
  endif;
  if refetch_head then
    held := false;
  endif;

  fetch_allowed := fetch_state = F_READY & !aborting & !fetched & !fetch_outstanding & count < SLOTS & !held;
  if frames() then
    fetch_allowed := fetch_allowed & fetch_turn & (frame_settled | BUG = 4)
                     & !(frame_start_next & !refetch_head & start_count = STARTS);
  endif;

  burst_ready := current_active & !aborting & buffered & !in_discard;

  request_write_back := retire_issued & (slot_outstanding[rs] = 0 | BUG = 1) & !slot_discard[rs]
                        & retire_loaded & write_room;
  request_release := !frames() & retire_phase = R_RELEASE & retire_loaded & write_room;
  request_walk_read := frames() & walk_state = W_READ & read_room;
  request_walk_clear := frames() & walk_state = W_CLEAR & write_room;
  request_fetch := fetch_allowed & read_room;
  request_data := burst_ready & write_room;
  load := !command_valid & (request_write_back | request_release | request_walk_read
                            | request_walk_clear | request_fetch | request_data);

  undefine load_command;
  loading_data := false;
  if load then
    if request_write_back then
      load_command.kind := STATUS;
      load_command.desc := retire_desc;
      load_command.slot := rs;
      load_command.done := !slot_failed[rs] & !slot_aborted[rs];
      load_command.actual := slot_counted[rs] ? slot_actual[rs] : 0;
      assert retire_desc = slot_desc[rs] "write-back to another descriptor than its slot's";
    elsif request_release then
      load_command.kind := RELEASE;
      load_command.desc := retire_desc;
      load_command.slot := rs;
      load_command.done := false;
      load_command.actual := 0;
    elsif request_walk_read then
      load_command.kind := WALK_READ;
      load_command.desc := walk_pointer;
      load_command.slot := 0;
      load_command.done := false;
      load_command.actual := 0;
    elsif request_walk_clear then
      load_command.kind := WALK_CLEAR;
      load_command.desc := walk_pointer;
      load_command.slot := 0;
      load_command.done := false;
      load_command.actual := 0;
    elsif request_fetch then
      load_command.kind := FETCH;
      load_command.desc := fetch_pointer;
      load_command.slot := as;
      load_command.done := false;
      load_command.actual := 0;
    else
      loading_data := true;
      load_command.kind := DATA;
      load_command.desc := current_desc;
      load_command.slot := current_slot;
      load_command.done := false;
      load_command.actual := 0;
    endif;
  endif;

  -- lookup request, retire slot first
  lookup_request := false;
  request_kind := L_DISPATCH;
  request_slot := 0;
  if !lookup_waiting then
    if retire_occupied & !retire_loaded then
      lookup_request := true;
      request_kind := L_RETIRE;
      request_slot := rs;
    elsif dispatch_queued & !dispatch_loaded then
      lookup_request := true;
      request_kind := L_DISPATCH;
      request_slot := ds;
    endif;
  endif;
  response := lookup_waiting & lookup_age = LOOKUP_LATENCY-1;

  drained := count = 0 & !current_active & !outstanding() & !fetch_outstanding & !fetched
             & !command_valid & !in_discard;
  -- the engine restarts once every channel has drained and no frame pair is being counted
  restart := restart_others & drained & !pair & !pair_done & !frame_done;

  -- memory: serve the oldest accepted command into the return registers
  new_read.valid := false;
  new_token.valid := false;
  undefine new_read.kind; undefine new_read.slot; undefine new_read.owned; undefine new_read.gen;
  undefine new_read.eof; undefine new_read.next; undefine new_read.failed;
  undefine new_token.kind; undefine new_token.slot; undefine new_token.owned; undefine new_token.gen;
  undefine new_token.eof; undefine new_token.next; undefine new_token.failed;
  if serve & pending_count > 0 then
    served := pending[0];
    d := served.desc;
    switch served.kind
    case FETCH, WALK_READ:
      if served.kind = WALK_READ then
        assert owned[d] "walk reached a descriptor hardware does not own";
      endif;
      new_read.valid := true;
      new_read.kind := served.kind;
      new_read.slot := served.slot;
      new_read.owned := owned[d];
      new_read.gen := gen[d];
      new_read.eof := eof[d];
      new_read.next := next[d];
      new_read.failed := false;
    case DATA:
      assert owned[d] "write into a buffer hardware does not own";
      new_token.valid := true;
      new_token.kind := DATA;
      new_token.slot := served.slot;
      new_token.failed := fail;
      if fail then
        cut[d] := true;
        errors_left := 0;
      else
        landed[d] := landed[d] + 1;
      endif;
    case STATUS:
      assert owned[d] "status written to a descriptor hardware does not own";
      if served.done then
        assert landed[d] = BURSTS & !cut[d] "status done before every burst landed";
      endif;
      assert served.actual = landed[d] "actual bytes differ from the bursts that landed";
      written[d] := true;
      new_token.valid := true;
      new_token.kind := STATUS;
      new_token.slot := served.slot;
      new_token.failed := false;
    case RELEASE, WALK_CLEAR:
      assert owned[d] "release of a descriptor hardware does not own";
      assert written[d] "release before write-back";
      if served.kind = WALK_CLEAR then
        assert paired[d] "release of a frame that no frame pair covers";
      endif;
      owned[d] := false;
      new_token.valid := true;
      new_token.kind := served.kind;
      new_token.slot := served.slot;
      new_token.failed := false;
    endswitch;
    for i: 0..MEMORY_DEPTH-2 do
      if i + 1 < pending_count then
        pending[i] := pending[i+1];
      else
        undefine pending[i];
      endif;
    endfor;
    undefine pending[MEMORY_DEPTH-1];
    pending_count := pending_count - 1;
  endif;

  -- arbiter takes the command register
  accepted := command_valid & ready & pending_count < MEMORY_DEPTH;
  if accepted then
    pending[pending_count] := command;
    pending_count := pending_count + 1;
    if command.kind = FETCH | command.kind = WALK_READ then
      assert read_tag_count < TAG_DEPTH "read tag overrun";
      read_tags[read_tag_count] := command.kind;
      read_tag_count := read_tag_count + 1;
    else
      assert write_tag_count < TAG_DEPTH "write tag overrun";
      write_tags[write_tag_count].kind := command.kind;
      write_tags[write_tag_count].slot := command.slot;
      write_tag_count := write_tag_count + 1;
    endif;
  endif;

  count_next := start_count;
  events_next := events;
  completed_next := completed;
  base_next := start_base;
  walk_ends := false;
  retire_step := false;
  last_written := SLOTS;

  -- the fetched descriptor is queued a cycle after its last word
  if fetched_q then
    fetched := false;
    fetch_outstanding := false;
    fetch_stale := false;
    if fetch_stale | aborting | fetch_state != F_BUSY then
      if fetch_state = F_BUSY then
        fetch_state := F_READY;
      endif;
    elsif !fetched_owned then
      fetch_state := F_POLL;
    else
      assert !occupied(as) "queue slot overwritten";
      slot_desc[as] := fetch_pointer;
      slot_gen[as] := fetched_gen;
      slot_eof[as] := fetched_eof;
      slot_outstanding[as] := 0;
      slot_failed[as] := false;
      slot_aborted[as] := false;
      slot_discard[as] := false;
      slot_counted[as] := false;
      undefine slot_actual[as];
      if actual_last = as then
        actual_open := false;
      endif;
      last_written := as;
      alloc := step(alloc);
      if frames() then
        if refetch_head then
          refetch_head := false;
        elsif frame_start_next then
          entries[(start_base + start_count) % STARTS] := fetch_pointer;
          count_next := count_next + 1;
        endif;
        frame_start_next := fetched_eof;
      endif;
      fetch_state := F_READY;
      fetch_pointer := fetched_next;
    endif;
    undefine fetched_owned;
    undefine fetched_gen;
    undefine fetched_eof;
    undefine fetched_next;
  endif;
  -- descriptor words of this cycle
  if read_return.valid then
    if read_tag_count = 0 | read_tags[0] != read_return.kind then
      error "descriptor word the channel did not ask for";
    endif;
    if read_return.kind = FETCH then
      if !fetch_outstanding then
        error "descriptor the prefetcher did not ask for";
      endif;
      fetched := true;
      fetched_owned := read_return.owned;
      fetched_gen := read_return.gen;
      fetched_eof := read_return.eof;
      fetched_next := read_return.next;
    else
      if walk_state != W_READING then
        error "descriptor the walk did not ask for";
      endif;
      walk_end := read_return.eof;
      walk_next := read_return.next;
      walk_state := W_CLEAR;
    endif;
    for i: 0..TAG_DEPTH-2 do
      if i + 1 < read_tag_count then
        read_tags[i] := read_tags[i+1];
      else
        undefine read_tags[i];
      endif;
    endfor;
    undefine read_tags[TAG_DEPTH-1];
    read_tag_count := read_tag_count - 1;
  endif;

  if fetch_state_q = F_POLL & poll_done then
    fetch_state := F_READY;
  endif;

  -- write-done tokens of this cycle
  if token_return.valid then
    if write_tag_count = 0 | write_tags[0].kind != token_return.kind
       | write_tags[0].slot != token_return.slot then
      error "token the channel did not expect";
    endif;
    s := token_return.slot;
    switch token_return.kind
    case DATA:
      assert occupied(s) & slot_outstanding[s] > 0 "token for a slot without writes";
      slot_outstanding[s] := slot_outstanding[s] - 1;
      if token_return.failed then
        slot_failed[s] := true;
      else
        -- bursts complete in dispatch order, so one running sum serves every slot
        assert !actual_open | actual_last = s | slot_outstanding[actual_last] = 0
               "a burst completed ahead of the running descriptor";
        if actual_open & actual_last = s then
          sum := actual_total + 1;
        else
          sum := 1;
        endif;
        actual_total := sum;
        actual_last := s;
        actual_open := true;
        slot_actual[s] := sum;
        slot_counted[s] := true;
      endif;
    case STATUS:
      assert s = rs & retire_phase = R_WRITE_BACK "status token out of order";
      if frames() then
        if retire_eof & !slot_failed[s] & !slot_aborted[s] then
          eof_written := true;
          completed_next := completed_next + 1;
          owed := owed + 1;
        endif;
        retire_step := true;
      else
        retire_phase := R_RELEASE;
      endif;
      wrote_back := true;
    case RELEASE:
      assert s = rs & retire_phase = R_RELEASING "release token out of order";
      retire_step := true;
    case WALK_CLEAR:
      if walk_state != W_CLEARING then
        error "release token the walk did not expect";
      endif;
      if walk_end then
        walk_ends := true;
        base_next := (start_base + 1) % STARTS;
        count_next := count_next - 1;
        events_next := events_next - 1;
        completed_next := completed_next - 1;
        walk_state := W_IDLE;
        undefine walk_pointer;
        undefine walk_end;
        undefine walk_next;
      else
        walk_pointer := walk_next;
        walk_state := W_READ;
      endif;
    endswitch;
    for i: 0..TAG_DEPTH-2 do
      if i + 1 < write_tag_count then
        write_tags[i] := write_tags[i+1];
      else
        undefine write_tags[i];
      endif;
    endfor;
    undefine write_tags[TAG_DEPTH-1];
    write_tag_count := write_tag_count - 1;
  endif;

  -- command register
  if accepted then
    command_valid := false;
    undefine command;
  endif;
  if load then
    command_valid := true;
    command := load_command;
  endif;
  if load & request_fetch & !request_write_back & !request_release & !request_walk_read
     & !request_walk_clear then
    fetch_state := F_BUSY;
    fetch_outstanding := true;
  endif;

  -- dispatcher
  if !current_active & !aborting & dispatch_queued & dispatch_loaded then
    dispatch := step(dispatch);
    current_active := true;
    current_slot := ds;
    current_desc := dispatch_desc;
    current_gen := dispatch_gen;
    current_issued := 0;
    dispatch_loaded := false;
    undefine dispatch_desc;
    undefine dispatch_gen;
  endif;
  if loading_data then
    d := current_desc;
    if current_issued = 0 then
      assert owned[d] "dispatch of a descriptor hardware does not own";
      assert gen[d] = current_gen "dispatch of a stale descriptor copy";
      assert !ran[d] "descriptor run twice in one ownership period";
      assert d = expect "descriptor out of list order";
      ran[d] := true;
      expect := next[d];
      landed[d] := 0;
      cut[d] := false;
    endif;
    slot_outstanding[current_slot] := slot_outstanding[current_slot] + 1;
    current_issued := current_issued + 1;
    if current_issued = BURSTS then
      current_active := false;
      undefine current_desc;
      undefine current_gen;
      current_issued := 0;
    endif;
  endif;

  -- abort at a burst boundary, dropping the queued slots
  if aborting & current_active & !loading_data then
    if current_issued = 0 then
      slot_discard[current_slot] := true;
    else
      slot_aborted[current_slot] := true;
    endif;
    current_active := false;
    undefine current_desc;
    undefine current_gen;
    current_issued := 0;
  endif;
  if aborting then
    alloc := dispatch;
    dispatch_loaded := false;
    undefine dispatch_desc;
    undefine dispatch_gen;
    if retire_occupied & dispatch = retire then
      retire_loaded := false;
      undefine retire_desc;
      undefine retire_eof;
    endif;
  endif;
  if aborting & fetch_outstanding_q & !fetched_q then
    fetch_stale := true;
  endif;

  -- retire
  if retire_issued & slot_outstanding[rs] = 0 & slot_discard[rs] then
    retire_step := true;
  endif;
  if load & request_write_back then
    retire_phase := R_WRITE_BACK;
  elsif load & request_release then
    retire_phase := R_RELEASING;
  endif;

  -- lookups and the pointer moves that void them
  if response then
    lookup_waiting := false;
    if lookup_kind = L_DISPATCH then
      if (lookup_slot = ds & dispatch_queued & !(ABORT_DROP = 1 & aborting)) | BUG = 5 then
        dispatch_loaded := true;
        dispatch_desc := lookup_desc;
        dispatch_gen := lookup_gen;
      endif;
    else
      if (lookup_slot = rs & retire_occupied & !(ABORT_DROP = 1 & aborting & dispatch = retire)) | BUG = 5 then
        retire_loaded := true;
        retire_desc := lookup_desc;
        retire_eof := lookup_eof;
      endif;
    endif;
    undefine lookup_desc;
    undefine lookup_gen;
    undefine lookup_eof;
  elsif lookup_waiting then
    -- the table row is read at the edge after the grant
    if lookup_age = 0 then
      lookup_desc := slot_desc[lookup_slot];
      lookup_gen := slot_gen[lookup_slot];
      lookup_eof := slot_eof[lookup_slot];
    endif;
    lookup_age := lookup_age + 1;
  endif;
  if lookup_request & grant then
    lookup_waiting := true;
    lookup_age := 0;
    lookup_kind := request_kind;
    lookup_slot := request_slot;
  endif;
  if retire_step then
    retire := step(retire);
    retire_phase := R_ISSUED;
    retire_loaded := false;
    undefine retire_desc;
    undefine retire_eof;
  endif;

  if frames() then
    -- frame pairs, counted by the engine a cycle after they are pending
    if pair_done & events_next < count_next then
      events_next := events_next + 1;
    endif;
    frame_done := eof_written;
    pair_done := pair & owed_q > 0;
    if pair & owed_q > 0 then
      owed := owed - 1;
      mark_paired(frame_head);
      frame_head := frame_after(frame_head);
    endif;

    -- release walk, started in the turn of the channel
    if walk_state_q = W_IDLE & frame_turn & events > 0 & completed > 0 & start_count > 0 then
      walk_state := W_READ;
      walk_pointer := entries[start_base];
    endif;
    if load & request_walk_read & (WALK_ORDER = 0 | !request_write_back) then
      walk_state := W_READING;
    elsif load & request_walk_clear & (WALK_ORDER = 0 | !request_write_back & !request_walk_read) then
      walk_state := W_CLEARING;
    endif;

    -- core reset: abort, and rewind in the turn of the channel once the engine restarts
    if core_reset then
      abort_core := true;
    endif;
    in_discard := core_reset;
    if aborting & drained & restart & !core_reset & frame_turn then
      abort_core := false;
      if count_next > events_next then
        if BUG = 3 then
          target := entries[(start_base + events_next) % STARTS];
        else
          target := entries[(start_base + events) % STARTS];
        endif;
        assert target = frame_head "rewind target is not the frame head";
        fetch_pointer := target;
        refetch_head := true;
        for k: start_t do
          if (k + STARTS - base_next) % STARTS > events_next then
            undefine entries[k];
          endif;
        endfor;
        count_next := events_next + 1;
        fetch_state := F_READY;
      else
        assert fetch_pointer = frame_head "rewind target is not the frame head";
        refetch_head := false;
        frame_start_next := true;
      endif;
      if completed_next > events_next then
        completed_next := events_next;
      endif;
      -- a frame that only one output channel completed is run again
      owed := 0;
      for p: desc_t do
        ran[p] := false;
      endfor;
      expect := frame_head;
    endif;
    if walk_ends then
      undefine entries[start_base];
    endif;

    -- the compare is registered in the turn and used in the cycle after it, unless
    -- the edge before that cycle may have moved the pointer or added a frame start
    settle := !(fetched_q | response | (aborting & restart));
    fetch_turn := frame_turn;
    fetch_held := frame_turn & held_now;
    frame_settled := frame_turn & settle;
    turn := (turn + 1) % TURNS;

    start_base := base_next;
    start_count := count_next;
    events := events_next;
    completed := completed_next;
  endif;

  -- a walk waits only for a command that it has issued
  if frames() & (walk_state = W_READING | walk_state = W_CLEARING) then
    waiting_tag := false;
    if command_valid then
      if command.kind = WALK_READ | command.kind = WALK_CLEAR then
        waiting_tag := true;
      endif;
    endif;
    for i: 0..MEMORY_DEPTH-1 do
      if i < pending_count then
        if pending[i].kind = WALK_READ | pending[i].kind = WALK_CLEAR then
          waiting_tag := true;
        endif;
      endif;
    endfor;
    if new_read.valid then
      if new_read.kind = WALK_READ then
        waiting_tag := true;
      endif;
    endif;
    if new_token.valid then
      if new_token.kind = WALK_CLEAR then
        waiting_tag := true;
      endif;
    endif;
    assert waiting_tag "walk waits for a command it never issued";
  endif;

  read_return := new_read;
  token_return := new_token;
  progress := wrote_back;
end;
endruleset;

ruleset d: desc_t do
  rule "host rearms a returned descriptor"
    !owned[d]
  ==>
  begin
    owned[d] := true;
    gen[d] := 1 - gen[d];
    written[d] := false;
    paired[d] := false;
    ran[d] := false;
  endrule;
endruleset;

assume "shape of interest"
  (SHAPES = 0
   | SHAPES = 1 & next[0] = 1 & next[1] = 0
   | SHAPES = 2 & next[1] = 2 & next[2] = 0
   | SHAPES = 3 & next[1] = 2 & next[2] = 1
   | SHAPES = 4 & next[0] = 0)
  -- channel 7 ignores END_OF_FRAME, and channels 0 to 5 keep to the list rule
  & (KIND = HOST & !eof[0] & !eof[1] & !eof[2]
     | KIND = CORE_WRITE
       & (next[0] != 0 | eof[0])
       & (next[1] != 0 | eof[1])
       & (next[1] != 2 | next[2] != 0 | eof[2])
       & (next[1] != 2 | next[2] != 1 | eof[2] & eof[0])
       & (next[0] != 1 | next[1] != 0 | !eof[2])
       & (next[0] != 0 | !eof[1] & !eof[2]));

liveness "write-backs keep coming" PROGRESS_CHECK = 0 | progress;
