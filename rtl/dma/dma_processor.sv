module dma_processor
  import dma_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  core_in_reset,

  input  logic                  request_valid,
  input  logic                  request_write,
  input  logic [2:0]            request_channel,
  input  logic [5:0]            request_index,
  input  logic [31:0]           request_wdata,
  input  logic                  request_window_ok,
  input  logic                  cfg_valid,
  output logic                  commit,
  output logic                  cfg_done,
  output logic [31:0]           cfg_rdata,
  output logic                  cfg_error,

  input  master_status_t [7:0]  master_status,
  input  logic [7:0]            retire_token,
  input  logic [7:0]            walk_token,
  input  logic                  push_done,
  input  logic [7:0]            fetch_returned,
  input  logic [7:0]            walk_returned,
  output logic [7:0]            work_valid,
  output master_work_t          work,
  output logic [7:0]            stop_level,
  output logic [7:0]            core_level,

  output logic [6:0]            table_row,
  input  logic [71:0]           table_data,

  output logic                  clearing,
  output logic [4:0]            clear_row,
  output logic [2:0]            lookup_channel,
  output logic [1:0]            lookup_slot,
  input  logic [26:0]           read_row,
  input  logic [26:0]           write_row,

  input  logic [2:0]            pair_number,
  input  logic                  pair_step,
  output logic [5:0]            pair_current,
  output logic [5:0]            drained,
  output logic [7:0]            core_abort,
  output logic [1:0]            token_waiting,
  output logic [1:0]            frame_done,
  output logic                  tag_write,
  output logic [31:0]           tag_value,
  input  logic [5:0]            grant,
  output logic [5:0]            grant_taken,

  input  logic                  latch_valid,
  input  logic                  latch_tag_valid,
  input  logic [31:0]           latch_tag,
  output logic                  latch_taken,
  output logic                  latch_cancel,

  output logic [7:0]            trace_valid,
  output logic [2:0]            trace_code,
  output logic [23:0]           trace_payload
);

  typedef struct packed {
    logic fetch_returned;
    logic walk_returned;
    logic retire_token;
    logic walk_token;
    logic push_done;
  } flags_t;

  typedef enum logic [1:0] {
    STEP_COMPLETE,
    STEP_DROP,
    STEP_WRITE_BACK,
    STEP_RELEASE
  } step_t;

  // clearing pass and rotation

  logic [2:0] turn;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      clearing  <= 1'b1;
      clear_row <= '0;
      turn      <= '0;
    end else begin
      turn <= turn + 3'd1;
      if (clearing) begin
        clear_row <= clear_row + 5'd1;
        if (clear_row == 5'd31)
          clearing <= 1'b0;
      end
    end

  // tables

  state_row_t state_table [8];
  count_row_t count_table [8];
  state_row_t reset_row;

  always_comb begin
    reset_row = '0;
    reset_row.frame_start_next = 1'b1;
  end

  logic       table_write;
  logic [2:0] table_write_channel;
  state_row_t state_new;
  count_row_t count_new;

  always_ff @(posedge clk)
    if (clearing) begin
      state_table[clear_row[2:0]] <= reset_row;
      count_table[clear_row[2:0]] <= '0;
    end else if (table_write) begin
      state_table[table_write_channel] <= state_new;
      count_table[table_write_channel] <= count_new;
    end

  logic [3:0][21:0] held_entry;
  logic             held_write;
  logic [1:0]       held_bank;
  logic [2:0]       s4_channel;
  logic [21:0]      held_descriptor;

  dma_held_store u_held_store (
    .clk              (clk),
    .read_channel     (turn),
    .entry            (held_entry),
    .write            (held_write),
    .write_channel    (s4_channel),
    .write_bank       (held_bank),
    .write_descriptor (held_descriptor)
  );

  // input flags, set by their event and cleared by the visit that consumed them

  flags_t [7:0] flags;
  logic   [7:0] clear_fetch_returned;
  logic   [7:0] clear_walk_returned;
  logic   [7:0] clear_retire_token;
  logic   [7:0] clear_walk_token;
  logic         clear_push_done;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      flags <= '0;
    else
      for (int channel = 0; channel < 8; channel++) begin
        flags[channel].fetch_returned <= fetch_returned[channel]
                                         || (flags[channel].fetch_returned && !clear_fetch_returned[channel]);
        flags[channel].walk_returned  <= walk_returned[channel]
                                         || (flags[channel].walk_returned && !clear_walk_returned[channel]);
        flags[channel].retire_token   <= retire_token[channel]
                                         || (flags[channel].retire_token && !clear_retire_token[channel]);
        flags[channel].walk_token     <= walk_token[channel]
                                         || (flags[channel].walk_token && !clear_walk_token[channel]);
        flags[channel].push_done      <= channel == 7 && (push_done
                                         || (flags[channel].push_done && !clear_push_done));
      end

  assign token_waiting = {flags[5].retire_token, flags[4].retire_token};

  // sample register: the flags and master status of the channel entering S0 next

  logic [2:0]     sample_channel;
  flags_t         sample_flags;
  master_status_t sample_status;

  assign sample_channel = turn + 3'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sample_flags  <= '0;
      sample_status <= '0;
    end else begin
      sample_flags  <= flags[sample_channel];
      sample_status <= master_status[sample_channel];
    end

  // S0 to S1

  typedef struct packed {
    logic             valid;
    logic [2:0]       channel;
    state_row_t       state;
    count_row_t       count;
    logic [3:0][21:0] held;
    flags_t           flags;
    master_status_t   status;
    logic             core_reset;
    logic [2:0]       pair_number;
    logic             grant;
    logic             latch_valid;
    logic             latch_tag_valid;
    logic [31:0]      latch_tag;
    logic             request;
    logic             request_write;
    logic [5:0]       request_index;
    logic [31:0]      request_wdata;
    logic             request_window_ok;
  } visit_t;

  visit_t s1;
  logic [7:0] grant_padded;

  assign grant_padded = {2'b00, grant};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      s1 <= '0;
    else begin
      s1.valid             <= !clearing;
      s1.channel           <= turn;
      s1.state             <= state_table[turn];
      s1.count             <= count_table[turn];
      s1.held              <= held_entry;
      s1.flags             <= sample_flags;
      s1.status            <= sample_status;
      s1.core_reset        <= core_in_reset;
      s1.pair_number       <= pair_number;
      s1.grant             <= grant_padded[turn];
      s1.latch_valid       <= turn == 3'd6 && latch_valid;
      s1.latch_tag_valid   <= latch_tag_valid;
      s1.latch_tag         <= latch_tag;
      s1.request           <= !clearing && request_valid && request_channel == turn;
      s1.request_write     <= request_write;
      s1.request_index     <= request_index;
      s1.request_wdata     <= request_wdata;
      s1.request_window_ok <= request_window_ok;
    end

  // S1: enables and choice

  state_row_t     st1;
  master_status_t ms1;
  logic           frames1;
  logic           aborting1;
  logic [2:0]     queue_count1;
  logic           retire_issued1;
  logic [1:0]     retire_slot1;
  logic [1:0]     dispatch_slot1;
  logic [1:0]     alloc_slot1;
  logic           held1;
  logic           ring_full1;
  logic           enable_abort;
  logic           enable_rewind;
  logic           enable_dispatch;
  logic           enable_fetch_issue;
  logic           step_complete;
  logic           step_write_back;
  logic           step_release;
  logic           walk_start;
  logic           walk_read;
  logic           walk_clear;
  logic           enable_final;
  logic           enable_display;
  logic           other_enabled;
  action_t        action1;
  step_t          step1;

  assign st1            = s1.state;
  assign ms1            = s1.status;
  assign frames1        = s1.channel < 3'd6;
  assign aborting1      = st1.abort_core || st1.abort_stop || st1.abort_halt;
  assign queue_count1   = st1.alloc - st1.retire;
  assign retire_issued1 = queue_count1 != 3'd0 && st1.dispatch != st1.retire;
  assign retire_slot1   = st1.retire[1:0];
  assign dispatch_slot1 = st1.dispatch[1:0];
  assign alloc_slot1    = st1.alloc[1:0];

  // stop rule over every held descriptor
  always_comb begin
    held1 = 1'b0;
    for (int bank = 0; bank < 4; bank++)
      if (frames1) begin
        if (3'(2'(bank) - st1.frame_base) < st1.start_count && s1.held[bank] == st1.fetch_pointer)
          held1 = 1'b1;
      end else if (!st1.display_mode) begin
        if (3'(2'(bank) - retire_slot1) < queue_count1 && s1.held[bank] == st1.fetch_pointer)
          held1 = 1'b1;
      end
    if (frames1 && st1.walk_state != WALK_IDLE && st1.walk_pointer == st1.fetch_pointer)
      held1 = 1'b1;
    if (st1.refetch_head)
      held1 = 1'b0;
  end

  assign ring_full1 = frames1 && st1.frame_start_next && !st1.refetch_head && st1.start_count == 3'd4;

  assign enable_abort = (frames1 && st1.run && s1.core_reset && !st1.abort_core)
                        || (ms1.halted && !st1.abort_halt);
  assign enable_rewind = frames1 && st1.abort_core && s1.grant && !s1.core_reset
                         && !st1.abort_stop && !st1.abort_halt;
  assign enable_dispatch = ms1.idle && st1.dispatch != st1.alloc && st1.run && !aborting1 && !st1.halted
                           && (s1.channel != 3'd7
                               || (!ms1.push_waiting
                                   && (st1.slot_write[dispatch_slot1] == ms1.last_write || !ms1.in_flight)));
  assign enable_fetch_issue = st1.fetch_state == FETCH_READY && st1.run && !st1.halted && !aborting1
                              && (st1.pointer_bad || (!st1.fetch_outstanding && ms1.mailbox_empty
                                                      && !queue_count1[2] && !ring_full1 && !held1));

  // the master's completed count is ahead of the retire pointer once the slot has completed
  assign step_complete   = retire_issued1 && st1.retire_phase == RETIRE_ISSUED && ms1.completed != st1.retire;
  assign step_write_back = retire_issued1 && st1.retire_phase == RETIRE_COMPLETE && ms1.mailbox_empty;
  assign step_release    = retire_issued1 && st1.retire_phase == RETIRE_RELEASE && ms1.mailbox_empty;

  assign walk_start = frames1 && st1.walk_state == WALK_IDLE && st1.run && st1.events != 3'd0
                      && st1.completed != 3'd0 && st1.start_count != 3'd0;
  assign walk_read  = frames1 && st1.walk_state == WALK_READ && ms1.mailbox_empty;
  assign walk_clear = frames1 && s1.flags.walk_returned && ms1.mailbox_empty;

  assign enable_final = (st1.abort_halt || st1.abort_stop) && ms1.drained && !st1.fetch_outstanding
                        && st1.retire == st1.alloc;
  assign enable_display = s1.channel == 3'd6 && s1.latch_valid && st1.fetch_state == FETCH_FRAME && st1.run
                          && !aborting1 && !st1.halted && queue_count1 == 3'd0;

  always_comb begin
    action1 = ACTION_NONE;
    step1   = STEP_COMPLETE;
    if (enable_abort)
      action1 = ACTION_ABORT;
    else if (enable_rewind)
      action1 = ACTION_REWIND;
    else if (enable_dispatch)
      action1 = ACTION_DISPATCH;
    else if (s1.flags.fetch_returned)
      action1 = ACTION_FETCH_RETURN;
    else if (enable_fetch_issue)
      action1 = ACTION_FETCH_ISSUE;
    else if (s1.flags.retire_token)
      action1 = ACTION_RETIRE_TOKEN;
    else if (s1.flags.walk_token)
      action1 = ACTION_WALK_TOKEN;
    else if (step_complete || step_write_back || step_release) begin
      action1 = ACTION_RETIRE;
      step1   = step_complete ? (ms1.discard[retire_slot1] ? STEP_DROP : STEP_COMPLETE)
              : step_write_back ? STEP_WRITE_BACK : STEP_RELEASE;
    end else if (walk_start || walk_read || walk_clear)
      action1 = ACTION_WALK;
    else if (enable_final)
      action1 = ACTION_FINAL;
    else if (s1.channel == 3'd7 && s1.flags.push_done)
      action1 = ACTION_PUSH_DONE;
    else if (enable_display)
      action1 = ACTION_DISPLAY_FRAME;

    // register actions take at most every other visit while other work waits
    other_enabled = action1 != ACTION_NONE;
    if (s1.request && !(st1.last_register && other_enabled))
      action1 = ACTION_REGISTER;
    if (!s1.valid)
      action1 = ACTION_NONE;
  end

  // descriptor-table row of the chosen action
  logic [6:0] table_row1;

  always_comb begin
    table_row1 = {s1.channel, retire_slot1, 2'd1};
    case (action1)
      ACTION_DISPATCH:     table_row1 = {s1.channel, dispatch_slot1, 2'd0};
      ACTION_FETCH_RETURN: table_row1 = {s1.channel, alloc_slot1, 2'd2};
      ACTION_WALK_TOKEN,
      ACTION_WALK:         table_row1 = {s1.channel, 2'd0, 2'd3};
      ACTION_FINAL:        table_row1 = {s1.channel, st1.halt_pending ? st1.halt_slot : alloc_slot1, 2'd0};
      default: ;
    endcase
  end

  assign lookup_channel = s1.channel;
  assign lookup_slot    = retire_slot1;

  // S2 to S4; the table row is addressed from a flop in S2 and read out in S4

  visit_t  s2;
  visit_t  s3;
  visit_t  s4;
  action_t action2;
  action_t action3;
  action_t action4;
  step_t   step2;
  step_t   step3;
  step_t   step4;
  logic    request_live2;
  logic    request_live3;
  logic    request_live4;
  logic [26:0] completion2;
  logic [26:0] completion3;
  logic [26:0] completion4;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      s2            <= '0;
      s3            <= '0;
      s4            <= '0;
      action2       <= ACTION_NONE;
      action3       <= ACTION_NONE;
      action4       <= ACTION_NONE;
      step2         <= STEP_COMPLETE;
      step3         <= STEP_COMPLETE;
      step4         <= STEP_COMPLETE;
      request_live2 <= 1'b0;
      request_live3 <= 1'b0;
      request_live4 <= 1'b0;
      completion2   <= '0;
      completion3   <= '0;
      completion4   <= '0;
      table_row     <= '0;
    end else begin
      s2            <= s1;
      s3            <= s2;
      s4            <= s3;
      action2       <= action1;
      action3       <= action2;
      action4       <= action3;
      step2         <= step1;
      step3         <= step2;
      step4         <= step3;
      request_live2 <= s1.request && request_valid;
      request_live3 <= request_live2 && request_valid;
      request_live4 <= request_live3 && request_valid;
      completion2   <= s1.channel == 3'd4 || s1.channel == 3'd5
                       || (s1.channel == 3'd7 && st1.slot_write[retire_slot1]) ? write_row : read_row;
      completion3   <= completion2;
      completion4   <= completion3;
      table_row     <= table_row1;
    end

  // S4: execution

  state_row_t     st;
  count_row_t     ct;
  master_status_t ms;
  logic [2:0]     channel;
  logic           frames;
  logic           display;
  logic           host;
  logic [1:0]     retire_slot;
  logic [1:0]     dispatch_slot;
  logic [1:0]     alloc_slot;
  logic [2:0]     queue_count;
  logic           written_back_all;
  logic           busy;
  logic           waiting;
  logic [21:0]    frame_entry;
  logic [21:0]    frame_head;

  assign st            = s4.state;
  assign ct            = s4.count;
  assign ms            = s4.status;
  assign channel       = s4.channel;
  assign s4_channel    = s4.channel;
  assign frames        = channel < 3'd6;
  assign display       = channel == 3'd6;
  assign host          = channel == 3'd7;
  assign retire_slot   = st.retire[1:0];
  assign dispatch_slot = st.dispatch[1:0];
  assign alloc_slot    = st.alloc[1:0];
  assign queue_count   = st.alloc - st.retire;

  // a descriptor that is written back no longer counts, although its release may follow
  assign written_back_all = queue_count == 3'd0
                            || (queue_count == 3'd1 && (st.retire_phase == RETIRE_RELEASE
                                                        || st.retire_phase == RETIRE_RELEASING));
  assign frame_entry = s4.held[st.frame_base + st.events[1:0]];
  assign frame_head  = st.start_count > st.events ? frame_entry : st.fetch_pointer;

  // push registers of channel 7
  logic [31:0] push_read;
  logic [31:0] push_write;
  logic [31:0] push_length;
  logic [7:0]  push_status;
  logic [31:0] push_actual;
  logic        push_busy;
  logic [21:0] list_head;
  logic [3:0]  write_generation;

  assign busy    = !written_back_all || (host && push_busy);
  assign waiting = (st.unowned_wait && st.fetch_state != FETCH_IDLE && st.fetch_state != FETCH_STOP)
                   || (st.fetch_state == FETCH_END && written_back_all);

  // retire slot figures from its completion row
  logic        row_current;
  logic [23:0] actual_words;
  logic [3:0]  retire_code;
  logic [3:0]  check_code;

  assign check_code   = {2'd0, st.slot_code[2 * retire_slot +: 2]};
  assign row_current  = completion4[26] == (host && st.slot_write[retire_slot] ? write_generation[retire_slot]
                                                                             : st.slot_generation[retire_slot]);
  assign actual_words = check_code != CODE_NONE || !row_current ? 24'd0 : completion4[23:0];
  assign retire_code  = check_code != CODE_NONE ? check_code
                      : row_current && completion4[25] ? CODE_MEMORY_ERROR
                      : (row_current && completion4[24]) || ms.cut[retire_slot] ? CODE_ABORTED
                      : CODE_NONE;

  // register access
  logic        reg_refused;
  logic [31:0] reg_rdata;
  logic        reg_commit;
  logic [5:0]  index;
  logic        writing;

  assign index   = s4.request_index;
  assign writing = s4.request_write;

  always_comb begin
    reg_rdata   = '0;
    reg_refused = 1'b0;
    case (index)
      REG_CONTROL:      reg_rdata = {31'd0, st.run};
      REG_STATUS:       reg_rdata = {20'd0, st.error_code, 5'd0, waiting, st.halted, busy};
      REG_NEXT:         reg_rdata = {5'd0, st.fetch_pointer, 5'd0};
      REG_FRAME_HEAD:   reg_rdata = frames ? {5'd0, frame_head, 5'd0} : '0;
      REG_DESC_COUNT:   reg_rdata = ct.descriptors;
      REG_BYTE_COUNT:   reg_rdata = {ct.bytes, 3'd0};
      REG_LAST_STATUS:  reg_rdata = ct.written ? status_word(ct.code) : '0;
      REG_FRAME_TAG:    reg_rdata = ct.frame_tag;
      REG_PUSH_READ:    reg_rdata = push_read;
      REG_PUSH_WRITE:   reg_rdata = push_write;
      REG_PUSH_LENGTH:  reg_rdata = push_length;
      REG_PUSH_CONTROL: reg_rdata = '0;
      REG_PUSH_STATUS:  reg_rdata = {15'd0, push_busy, 8'd0, push_status};
      REG_PUSH_ACTUAL:  reg_rdata = push_actual;
      default:          reg_refused = 1'b1;
    endcase
    if (!host && index >= REG_PUSH_READ)
      reg_refused = 1'b1;
    if (writing && (index == REG_STATUS || index == REG_FRAME_HEAD || index == REG_DESC_COUNT
                    || index == REG_BYTE_COUNT || index == REG_LAST_STATUS || index == REG_FRAME_TAG
                    || index == REG_PUSH_STATUS || index == REG_PUSH_ACTUAL))
      reg_refused = 1'b1;
    if (writing && index == REG_NEXT && st.run)
      reg_refused = 1'b1;
    if (writing && index == REG_PUSH_CONTROL && push_busy)
      reg_refused = 1'b1;
    if (!writing && index == REG_PUSH_CONTROL)
      reg_refused = 1'b1;
  end

  logic [31:0] push_address;
  logic [3:0]  push_check;
  logic [23:0] push_start;
  logic        push_to_memory;
  assign push_to_memory = s4.request_wdata[TO_MEMORY];
  assign push_address   = push_to_memory ? push_write : push_read;
  assign push_check     = descriptor_code(push_address, push_length, 1'b0);
  assign push_start     = push_address[26:3];

  // a register action commits only while the interconnect still holds the request, so an
  // abandoned request never takes effect
  assign reg_commit = action4 == ACTION_REGISTER && request_live4 && request_valid && cfg_valid;
  assign commit     = reg_commit;

  logic [71:0] s4_table;
  assign s4_table = table_data;

  // the new rows

  logic         squash;
  logic         write_ok;
  logic         consume_fetch_returned;
  logic         consume_walk_returned;
  logic         consume_retire_token;
  logic         consume_walk_token;
  logic         consume_push_done;
  logic         event_valid;
  logic [2:0]   event_code;
  logic [23:0]  event_payload;
  master_work_t order;
  logic         order_valid;
  logic         start_run;
  logic         push_start_now;
  logic         push_complete;
  logic         frame_completed;
  logic         generation_write;
  logic [1:0]   generation_slot;
  logic         generation_value;

  // halt the channel, with or without a failing slot, and drop its queued descriptors
  function automatic state_row_t halted_row(state_row_t row);
    halted_row              = row;
    halted_row.abort_halt   = 1'b1;
    halted_row.fetch_state  = FETCH_STOP;
    halted_row.dropped      = row.dropped || row.alloc != row.dispatch;
    halted_row.next_written = 1'b0;
    halted_row.alloc        = row.dispatch;
    halted_row.fetch_stale  = row.fetch_stale || row.fetch_outstanding;
  endfunction

  always_comb begin
    automatic state_row_t ns = st;
    automatic count_row_t nc = ct;
    automatic logic [3:0] code;

    squash                 = 1'b0;
    consume_fetch_returned = 1'b0;
    consume_walk_returned  = 1'b0;
    consume_retire_token   = 1'b0;
    consume_walk_token     = 1'b0;
    consume_push_done      = 1'b0;
    event_valid            = 1'b0;
    event_code             = EVENT_FETCH;
    event_payload          = '0;
    order                  = '0;
    order_valid            = 1'b0;
    held_write             = 1'b0;
    held_bank              = '0;
    held_descriptor        = st.fetch_pointer;
    start_run              = 1'b0;
    push_start_now         = 1'b0;
    push_complete          = 1'b0;
    frame_completed        = 1'b0;
    generation_write       = 1'b0;
    generation_slot        = retire_slot;
    generation_value       = completion4[26];
    code                   = '0;

    // background: a pending frame pair and the poll count
    if (st.pair_taken != s4.pair_number) begin
      ns.pair_taken = st.pair_taken + 3'd1;
      if (frames && st.events < st.start_count)
        ns.events = st.events + 3'd1;
    end
    if (st.fetch_state == FETCH_POLL) begin
      if (st.poll_count == 5'd0)
        ns.fetch_state = FETCH_READY;
      else
        ns.poll_count = st.poll_count - 5'd1;
    end
    ns.last_register = action4 == ACTION_REGISTER;

    case (action4)
      ACTION_REGISTER: begin
        squash = !reg_commit;
        if (writing && !reg_refused && s4.request_window_ok) begin
          case (index)
            REG_CONTROL: begin
              if (s4.request_wdata[1]) begin
                ns.halted       = 1'b0;
                ns.abort_halt   = 1'b0;
                ns.halt_pending = 1'b0;
                if (ns.fetch_state == FETCH_STOP)
                  ns.fetch_state = s4.request_wdata[0] ? FETCH_READY : FETCH_IDLE;
              end
              ns.run = s4.request_wdata[0];
              if (s4.request_wdata[0] && !st.run) begin
                start_run           = 1'b1;
                ns.fetch_state      = FETCH_READY;
                ns.refetch_head     = 1'b0;
                ns.frame_start_next = 1'b1;
                ns.display_mode     = 1'b0;
                ns.start_count      = '0;
                ns.events           = '0;
                ns.completed        = '0;
                ns.fetch_stale      = st.fetch_stale || st.fetch_outstanding;
              end
              if (!s4.request_wdata[0] && st.run) begin
                ns.abort_stop   = 1'b1;
                ns.fetch_state  = FETCH_IDLE;
                ns.unowned_wait = 1'b0;
                ns.dropped      = st.dropped || st.alloc != st.dispatch;
                ns.next_written = 1'b0;
                ns.alloc        = st.dispatch;
                ns.fetch_stale  = st.fetch_stale || st.fetch_outstanding;
              end
              if (s4.request_wdata[0] && st.run && ns.fetch_state == FETCH_POLL)
                ns.fetch_state = FETCH_READY;
            end
            REG_NEXT: begin
              ns.fetch_pointer = s4.request_wdata[26:5];
              ns.pointer_bad   = s4.request_wdata[31:27] != 5'd0 || s4.request_wdata[4:0] != 5'd0;
              ns.dropped       = 1'b0;
              ns.halt_pending  = 1'b0;
              ns.next_written  = 1'b1;
            end
            REG_PUSH_CONTROL:
              push_start_now = push_check == CODE_NONE;
            default: ;
          endcase
        end
      end

      ACTION_ABORT: begin
        if (frames && st.run && s4.core_reset && !st.abort_core)
          ns.abort_core = 1'b1;
        if (ms.halted && !st.abort_halt) begin
          ns              = halted_row(ns);
          ns.halt_slot    = ms.halt_slot;
          ns.halt_pending = 1'b1;
        end
        ns.dropped      = ns.dropped || ns.alloc != ns.dispatch;
        ns.next_written = 1'b0;
        ns.alloc        = ns.dispatch;
        ns.fetch_stale  = ns.fetch_stale || ns.fetch_outstanding;
      end

      // back to the frame head, which is still owned, or on at the fetch pointer; the
      // abort's records of DMA_NEXT are cleared, because the rewind sets the fetch pointer
      ACTION_REWIND: begin
        ns.abort_core   = 1'b0;
        ns.dropped      = 1'b0;
        ns.halt_pending = 1'b0;
        if (st.run) begin
          if (ns.start_count > ns.events) begin
            ns.fetch_pointer = s4.held[ns.frame_base + ns.events[1:0]];
            ns.pointer_bad   = 1'b0;
            ns.refetch_head  = 1'b1;
            ns.start_count   = ns.events + 3'd1;
            ns.fetch_state   = FETCH_READY;
          end else begin
            ns.refetch_head     = 1'b0;
            ns.frame_start_next = 1'b1;
            if (ns.fetch_state != FETCH_END)
              ns.fetch_state = FETCH_READY;
          end
          if (ns.completed > ns.events)
            ns.completed = ns.events;
        end
      end

      ACTION_DISPATCH: begin
        squash      = frames && core_in_reset;
        ns.dispatch = st.dispatch + 3'd1;
        order_valid = 1'b1;
        order.dispatch      = 1'b1;
        order.dispatch_slot = dispatch_slot;
        if (st.slot_code[2 * dispatch_slot +: 2] != 2'd0) begin
          order.skip      = 1'b1;
          ns              = halted_row(ns);
          ns.halt_slot    = dispatch_slot;
          ns.halt_pending = 1'b1;
        end else begin
          if (host && st.slot_write[dispatch_slot]) begin
            generation_write          = 1'b1;
            generation_slot           = dispatch_slot;
            generation_value          = !write_generation[dispatch_slot];
            order.dispatch_generation = !write_generation[dispatch_slot];
          end else begin
            ns.slot_generation[dispatch_slot] = !st.slot_generation[dispatch_slot];
            order.dispatch_generation         = !st.slot_generation[dispatch_slot];
          end
          order.dispatch_write      = st.slot_write[dispatch_slot];
          order.dispatch_start      = s4_table[23:0];
          order.dispatch_end        = s4_table[48:24];
          event_valid   = 1'b1;
          event_code    = EVENT_DISPATCH;
          event_payload = {s4_table[71:50], 2'd0};
        end
      end

      ACTION_FETCH_RETURN: begin
        consume_fetch_returned = 1'b1;
        ns.fetch_outstanding   = 1'b0;
        ns.fetch_stale         = 1'b0;
        if (st.fetch_stale || st.abort_core || st.abort_stop || st.abort_halt || !st.run
            || st.fetch_state != FETCH_BUSY) begin
          if (st.fetch_state == FETCH_BUSY)
            ns.fetch_state = st.run && !st.abort_halt ? FETCH_READY : FETCH_IDLE;
        end else if (s4_table[32]) begin
          ns            = halted_row(ns);
          ns.error_code = CODE_MEMORY_ERROR;
          event_valid   = 1'b1;
          event_code    = EVENT_ERROR;
          event_payload = 24'(CODE_MEMORY_ERROR);
        end else if (!s4_table[22 + OWNED] && !st.display_mode) begin
          ns.fetch_state  = FETCH_POLL;
          ns.poll_count   = 5'd31;
          ns.unowned_wait = 1'b1;
        end else begin
          ns.unowned_wait                  = 1'b0;
          ns.slot_code[2 * alloc_slot +: 2] = s4_table[29:28];
          ns.slot_write[alloc_slot]        = channel == 3'd4 || channel == 3'd5
                                             || (host && s4_table[22 + TO_MEMORY]);
          ns.slot_release[alloc_slot]      = host || (display && !st.display_mode);
          ns.alloc                         = st.alloc + 3'd1;
          if (frames) begin
            // the refetched head is already in the ring
            if (st.refetch_head)
              ns.refetch_head = 1'b0;
            else if (st.frame_start_next) begin
              held_write     = 1'b1;
              held_bank      = st.frame_base + ns.start_count[1:0];
              ns.start_count = ns.start_count + 3'd1;
            end
            ns.frame_start_next = s4_table[22 + END_OF_FRAME];
          end else if (!st.display_mode) begin
            held_write = 1'b1;
            held_bank  = alloc_slot;
          end
          if (s4_table[31:28] != CODE_NONE)
            ns.fetch_state = FETCH_STOP;
          else if (s4_table[22 + END_OF_CHAIN])
            ns.fetch_state = FETCH_END;
          else if (display && s4_table[22 + END_OF_FRAME]) begin
            ns.fetch_state  = FETCH_FRAME;
            ns.display_mode = 1'b1;
          end else begin
            ns.fetch_state   = FETCH_READY;
            ns.fetch_pointer = s4_table[21:0];
          end
          event_valid   = 1'b1;
          event_code    = EVENT_FETCH;
          event_payload = {st.fetch_pointer, 2'd0};
        end
      end

      ACTION_FETCH_ISSUE: begin
        squash = frames && core_in_reset;
        if (st.pointer_bad) begin
          ns            = halted_row(ns);
          ns.error_code = CODE_BAD_NEXT;
          event_valid   = 1'b1;
          event_code    = EVENT_ERROR;
          event_payload = 24'(CODE_BAD_NEXT);
        end else begin
          ns.fetch_state       = FETCH_BUSY;
          ns.fetch_outstanding = 1'b1;
          order_valid          = 1'b1;
          order.mailbox        = 1'b1;
          order.mailbox_address = {st.fetch_pointer, 2'd0};
          order.mailbox_length  = 5'd3;
          order.mailbox_tag     = '{kind: TAG_FETCH, walk: 1'b0, push: 1'b0, slot: alloc_slot,
                                    generation: 1'b0, words: 6'd4};
        end
      end

      ACTION_RETIRE_TOKEN: begin
        consume_retire_token = 1'b1;
        if (st.retire_phase == RETIRE_WRITE_BACK) begin
          code           = retire_code;
          nc.descriptors = ct.descriptors + 32'd1;
          nc.bytes       = ct.bytes + 29'(actual_words);
          nc.written     = 1'b1;
          nc.code        = code;
          if (code != CODE_NONE && code != CODE_ABORTED) begin
            ns.error_code = code;
            event_valid   = 1'b1;
            event_code    = EVENT_ERROR;
            event_payload = 24'(code);
          end
          // only a frame written back with status 0x1 counts
          if (s4_table[32 + END_OF_FRAME - 1] && code == CODE_NONE) begin
            nc.frame_tag    = s4_table[31:0];
            frame_completed = 1'b1;
            if (frames)
              ns.completed = ns.completed + 3'd1;
          end
          if (st.slot_release[retire_slot])
            ns.retire_phase = RETIRE_RELEASE;
          else begin
            ns.retire       = st.retire + 3'd1;
            ns.retire_phase = RETIRE_ISSUED;
            if (host && st.slot_write[retire_slot])
              generation_write = 1'b1;
            else
              ns.slot_generation[retire_slot] = completion4[26];
          end
        end else begin
          ns.retire       = st.retire + 3'd1;
          ns.retire_phase = RETIRE_ISSUED;
          if (host && st.slot_write[retire_slot])
            generation_write = 1'b1;
          else
            ns.slot_generation[retire_slot] = completion4[26];
        end
      end

      ACTION_WALK_TOKEN: begin
        consume_walk_token = 1'b1;
        if (s4_table[39]) begin
          ns.frame_base  = st.frame_base + 2'd1;
          ns.start_count = ns.start_count - 3'd1;
          ns.events      = ns.events - 3'd1;
          ns.completed   = ns.completed - 3'd1;
          ns.walk_state  = WALK_IDLE;
        end else begin
          ns.walk_pointer = s4_table[61:40];
          ns.walk_state   = WALK_READ;
        end
      end

      ACTION_RETIRE:
        case (step4)
          STEP_COMPLETE: begin
            ns.retire_phase = RETIRE_COMPLETE;
            event_valid     = 1'b1;
            event_code      = EVENT_COMPLETE;
            event_payload   = actual_words;
          end
          // a slot leaves with the generation of its completion row, because a descriptor
          // ended before its first burst never writes the row and the next dispatch of the
          // slot must still start a fresh one (write rows of channel 7 keep their own)
          STEP_DROP: begin
            ns.retire       = st.retire + 3'd1;
            ns.retire_phase = RETIRE_ISSUED;
            // the first slot that an abort drops never ran, so the final names it unless
            // DMA_NEXT has been written since the abort began
            if ((st.abort_core || st.abort_stop || st.abort_halt) && !st.halt_pending
                && !st.next_written) begin
              ns.halt_slot    = retire_slot;
              ns.halt_pending = 1'b1;
            end
            if (host && st.slot_write[retire_slot])
              generation_write = 1'b1;
            else
              ns.slot_generation[retire_slot] = completion4[26];
          end
          STEP_WRITE_BACK: begin
            ns.retire_phase       = RETIRE_WRITE_BACK;
            order_valid           = 1'b1;
            order.mailbox         = 1'b1;
            order.mailbox_write   = 1'b1;
            order.mailbox_address = {s4_table[60:39], 2'd2};
            order.mailbox_tag     = '{kind: TAG_WRITE_BACK, walk: 1'b0, push: 1'b0, slot: retire_slot,
                                      generation: 1'b0, words: 6'd1};
            order.mailbox_word    = {status_word(retire_code), 5'd0, actual_words, 3'd0};
            event_valid           = 1'b1;
            event_code            = EVENT_WRITE_BACK;
            event_payload         = {s4_table[60:39], 2'd0};
          end
          default: begin
            ns.retire_phase       = RETIRE_RELEASING;
            order_valid           = 1'b1;
            order.mailbox         = 1'b1;
            order.mailbox_write   = 1'b1;
            order.mailbox_address = {s4_table[60:39], 2'd3};
            order.mailbox_tag     = '{kind: TAG_RELEASE, walk: 1'b0, push: 1'b0, slot: retire_slot,
                                      generation: 1'b0, words: 6'd1};
            order.mailbox_word    = {24'd0, s4_table[38:32], 1'b0, s4_table[31:0]};
          end
        endcase

      ACTION_WALK:
        if (st.walk_state == WALK_IDLE) begin
          ns.walk_pointer = s4.held[st.frame_base];
          ns.walk_state   = WALK_READ;
        end else if (st.walk_state == WALK_READ) begin
          ns.walk_state         = WALK_READING;
          order_valid           = 1'b1;
          order.mailbox         = 1'b1;
          order.mailbox_address = {st.walk_pointer, 2'd0};
          order.mailbox_length  = 5'd3;
          order.mailbox_tag     = '{kind: TAG_FETCH, walk: 1'b1, push: 1'b0, slot: 2'd0,
                                    generation: 1'b0, words: 6'd4};
        end else begin
          consume_walk_returned = 1'b1;
          ns.walk_state         = WALK_CLEARING;
          order_valid           = 1'b1;
          order.mailbox         = 1'b1;
          order.mailbox_write   = 1'b1;
          order.mailbox_address = {st.walk_pointer, 2'd3};
          order.mailbox_tag     = '{kind: TAG_RELEASE, walk: 1'b1, push: 1'b0, slot: 2'd0,
                                    generation: 1'b0, words: 6'd1};
          order.mailbox_word    = {24'd0, s4_table[38:32], 1'b0, s4_table[31:0]};
        end

      // end of a halt or a stop: DMA_NEXT names the first descriptor not run
      ACTION_FINAL: begin
        if (st.abort_halt) begin
          ns.halted      = 1'b1;
          ns.fetch_state = FETCH_STOP;
          order_valid      = 1'b1;
          order.halt_taken = 1'b1;
        end
        ns.abort_halt = 1'b0;
        ns.abort_stop = 1'b0;
        if (st.halt_pending || st.dropped) begin
          ns.fetch_pointer = s4_table[71:50];
          ns.pointer_bad   = 1'b0;
        end
        ns.halt_pending = 1'b0;
        ns.dropped      = 1'b0;
      end

      ACTION_PUSH_DONE: begin
        consume_push_done = 1'b1;
        push_complete     = 1'b1;
        nc.descriptors    = ct.descriptors + 32'd1;
        nc.bytes          = ct.bytes + 29'(ms.push_words);
        nc.written        = 1'b1;
        nc.code           = ms.push_code;
      end

      ACTION_DISPLAY_FRAME: begin
        ns.fetch_state   = FETCH_READY;
        ns.fetch_pointer = s4.latch_tag_valid ? s4.latch_tag[26:5] : list_head;
        ns.pointer_bad   = s4.latch_tag_valid && (s4.latch_tag[31:27] != 5'd0 || s4.latch_tag[4:0] != 5'd0);
      end

      default: ;
    endcase

    if (!s4.valid)
      squash = 1'b1;
    // a squashed visit writes its row back unchanged but for the register
    // turn, so a register request passed over for it is not passed over again
    if (squash) begin
      ns                     = st;
      ns.last_register       = 1'b0;
      nc                     = ct;
      consume_fetch_returned = 1'b0;
      consume_walk_returned  = 1'b0;
      consume_retire_token   = 1'b0;
      consume_walk_token     = 1'b0;
      consume_push_done      = 1'b0;
      event_valid            = 1'b0;
      order_valid            = 1'b0;
      held_write             = 1'b0;
      start_run              = 1'b0;
      push_start_now         = 1'b0;
      push_complete          = 1'b0;
      frame_completed        = 1'b0;
      generation_write       = 1'b0;
    end

    state_new = ns;
    count_new = nc;
  end

  assign write_ok            = s4.valid && !squash;
  assign table_write         = s4.valid;
  assign table_write_channel = channel;

  always_comb begin
    clear_fetch_returned = '0;
    clear_walk_returned  = '0;
    clear_retire_token   = '0;
    clear_walk_token     = '0;
    clear_fetch_returned[channel] = consume_fetch_returned && s4.flags.fetch_returned;
    clear_walk_returned[channel]  = consume_walk_returned && s4.flags.walk_returned;
    clear_retire_token[channel]   = consume_retire_token && s4.flags.retire_token;
    clear_walk_token[channel]     = consume_walk_token && s4.flags.walk_token;
    clear_push_done               = consume_push_done && s4.flags.push_done;
  end

  // the display request is taken by the first visit that runs no register action
  assign latch_taken  = s4.valid && s4.latch_valid && action4 != ACTION_REGISTER;
  assign latch_cancel = display && start_run;

  assign grant_taken = s4.valid && action4 == ACTION_REWIND && !squash ? 6'(1) << channel : '0;

  // outputs, registered at the end of S4, which the masters take directly

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      work_valid    <= '0;
      work          <= '0;
      stop_level    <= '0;
      core_level    <= '0;
      cfg_done      <= 1'b0;
      cfg_rdata     <= '0;
      cfg_error     <= 1'b0;
      trace_valid   <= '0;
      trace_code    <= '0;
      trace_payload <= '0;
      drained       <= '0;
      core_abort    <= '0;
      pair_current  <= '0;
      frame_done    <= '0;
      tag_write     <= 1'b0;
      tag_value     <= '0;
      push_read     <= '0;
      push_write    <= '0;
      push_length   <= '0;
      push_status   <= '0;
      push_actual   <= '0;
      push_busy     <= 1'b0;
      list_head     <= '0;
      write_generation <= '0;
    end else begin
      work_valid <= '0;
      if (order_valid || push_start_now) begin
        work_valid[channel] <= 1'b1;
        work <= order;
        if (push_start_now) begin
          work.push       <= 1'b1;
          work.push_write <= push_to_memory;
          work.push_start <= push_start;
          work.push_end   <= 25'(push_start) + 25'(push_length[26:3]);
        end
      end

      cfg_done <= reg_commit;
      if (reg_commit) begin
        cfg_error <= !s4.request_window_ok || reg_refused;
        cfg_rdata <= s4.request_window_ok && !writing && !reg_refused ? reg_rdata : '0;
      end

      trace_valid <= '0;
      if (event_valid) begin
        trace_valid[channel] <= 1'b1;
        trace_code           <= event_code;
        trace_payload        <= event_payload;
      end

      frame_done <= '0;
      tag_write  <= 1'b0;
      if (frame_completed && (channel == 3'd4 || channel == 3'd5))
        frame_done[channel[0]] <= 1'b1;
      if (frame_completed && channel == 3'd4) begin
        tag_write <= 1'b1;
        tag_value <= s4_table[31:0];
      end

      if (s4.valid) begin
        stop_level[channel] <= state_new.abort_core || state_new.abort_stop || state_new.abort_halt;
        core_level[channel] <= state_new.abort_core;
        core_abort[channel] <= state_new.abort_core;
        if (frames) begin
          drained[channel] <= !state_new.abort_core
                              || (ms.drained && !state_new.fetch_outstanding && state_new.alloc == state_new.retire
                                  && state_new.retire_phase == RETIRE_ISSUED);
          pair_current[channel] <= state_new.pair_taken == pair_number && !pair_step;
        end
      end
      if (pair_step)
        pair_current <= '0;

      // push registers and the list head of channel 6
      if (write_ok && action4 == ACTION_REGISTER && writing && !reg_refused && s4.request_window_ok && host) begin
        if (index == REG_PUSH_READ)   push_read   <= s4.request_wdata;
        if (index == REG_PUSH_WRITE)  push_write  <= s4.request_wdata;
        if (index == REG_PUSH_LENGTH) push_length <= s4.request_wdata;
        if (index == REG_PUSH_CONTROL) begin
          if (push_check != CODE_NONE) begin
            push_status <= status_word(push_check)[7:0];
            push_actual <= '0;
          end else
            push_busy <= 1'b1;
        end
      end
      if (push_complete) begin
        push_busy   <= 1'b0;
        push_status <= status_word(ms.push_code)[7:0];
        push_actual <= {5'd0, ms.push_words, 3'd0};
      end
      if (start_run && display)
        list_head <= st.fetch_pointer;
      if (generation_write)
        write_generation[generation_slot] <= generation_value;
    end

  // row fields that a stage passes on without reading
  logic unused_fields;
  assign unused_fields = &{1'b0, st1, ms1, s4, ms};

`ifndef SYNTHESIS
  logic       checking;
  logic [2:0] last_turn;

  initial checking = 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      checking  <= 1'b0;
      last_turn <= '0;
    end else begin
      checking  <= 1'b1;
      last_turn <= turn;
    end

  always_ff @(posedge clk) if (checking) begin
    if (turn != last_turn + 3'd1)
      $error("dma_processor: the turn counter skipped from %0d to %0d", last_turn, turn);
    if (s1.valid && (s1.channel != turn - 3'd1 || s2.channel != turn - 3'd2 || s3.channel != turn - 3'd3
                     || s4.channel != turn - 3'd4))
      $error("dma_processor: a visit left the rotation");
    if (table_write && !clearing && (!s4.valid || table_write_channel != s4.channel))
      $error("dma_processor: a row written outside S4 of its channel's visit");
    if (held_write && !s4.valid)
      $error("dma_processor: a held entry written outside S4");
    if (!$onehot0(trace_valid))
      $error("dma_processor: two trace events in one cycle");
  end
`endif

endmodule
