module dma_channel
  import dma_pkg::*;
#(
  parameter int CHANNEL   = 0,
  parameter int FIFO_LOG2 = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_write,
  input  logic        reg_writing,
  input  logic [5:0]  reg_index,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_refused,
  output logic [7:0]  reg_status,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,

  input  logic        core_in_reset,
  input  logic        restart,
  output logic        drained,
  output logic        core_abort,
  input  logic        frame_pair_done,
  output logic        frame_done,
  output logic [31:0] frame_tag,

  output logic        count_valid,
  output logic        count_token,
  input  logic        count_ready,
  output logic [23:0] count_words,
  output logic [3:0]  count_code,
  input  logic        frame_turn,
  input  logic        fetch_turn,
  input  logic        fetch_held,
  input  logic [21:0] frame_oldest,
  input  logic [21:0] frame_entry,
  output logic        start_write,
  output logic [1:0]  start_slot,
  output logic [1:0]  frame_base,
  output logic [2:0]  frame_count,
  output logic [2:0]  frame_events,
  input  logic        head_tag_valid,
  input  logic [31:0] head_tag,
  input  logic        display_vblank,

  output logic        fetch_word,
  input  logic [7:0]  check_control,
  input  logic [3:0]  check_code,
  input  logic        check_to_memory,
  input  logic [21:0] check_next,
  output logic        alloc_valid,
  output logic [1:0]  alloc_slot,
  output logic [21:0] alloc_address,
  output logic        table_request,
  output logic [2:0]  table_row,
  input  logic        table_grant,
  input  logic        table_response,
  input  logic [71:0] table_data,

  output logic        mp_cmd_valid,
  input  logic        mp_cmd_ready,
  output logic        mp_cmd_write,
  output logic [23:0] mp_cmd_addr,
  output logic [4:0]  mp_cmd_len,
  output logic        mp_wr_valid,
  input  logic        mp_wr_ready,
  output logic [63:0] mp_wr_data,
  input  logic        mp_rd_valid,
  input  logic [63:0] mp_rd_data,
  input  logic        mp_rd_last,
  input  logic        mp_rd_error,
  input  logic        mp_wd_valid,
  input  logic        mp_wd_error,

  output logic        trace_valid,
  output logic [2:0]  trace_code,
  output logic [23:0] trace_payload,
  output logic [15:0] stream_level
);

  localparam bit FRAMES     = CHANNEL < 6;
  localparam bit CORE_WRITE = CHANNEL == 4 || CHANNEL == 5;
  localparam bit DISPLAY    = CHANNEL == 6;
  localparam bit HOST       = CHANNEL == 7;
  localparam bit READS      = !CORE_WRITE;
  localparam bit WRITES     = CORE_WRITE || HOST;
  localparam int DEPTH      = 1 << FIFO_LOG2;

  // phase of the retire slot once its bursts are issued
  typedef enum logic [1:0] {
    RETIRE_ISSUED,
    RETIRE_WRITE_BACK,
    RETIRE_RELEASE,
    RETIRE_RELEASING
  } retire_phase_t;

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_READY,
    FETCH_BUSY,
    FETCH_POLL,
    FETCH_END,
    FETCH_STOP,
    FETCH_FRAME
  } fetch_state_t;

  typedef enum logic [1:0] {
    LOOKUP_DISPATCH,
    LOOKUP_RETIRE,
    LOOKUP_HALT
  } lookup_t;

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_READ,
    WALK_READING,
    WALK_CLEAR,
    WALK_CLEARING
  } walk_state_t;

  // stream fifos

  logic                 out_push;
  logic                 out_fifo_valid;
  logic [63:0]          out_fifo_data;
  logic [FIFO_LOG2:0]   out_level;
  logic                 in_fifo_valid;
  logic                 in_fifo_ready;
  logic [63:0]          in_fifo_data;
  logic [FIFO_LOG2:0]   in_level;

  logic                 in_primed;
  logic                 in_discard;
  logic                 out_discard;
  logic                 out_take;
  logic                 in_take;

  if (READS) begin : g_out_fifo
    logic unused_ready;
    logic unused_primed;
    dma_stream_fifo #(.DEPTH_LOG2(FIFO_LOG2)) u_out_fifo (
      .clk      (clk),
      .rst_n    (rst_n),
      .wr_valid (out_push),
      .wr_ready (unused_ready),
      .wr_data  (mp_rd_data),
      .rd_valid (out_fifo_valid),
      .rd_ready (out_take),
      .rd_data  (out_fifo_data),
      .level    (out_level),
      .primed   (unused_primed)
    );
  end else begin : g_no_out_fifo
    logic unused_out;
    assign unused_out     = &{1'b0, out_ready, out_push, out_take};
    assign out_fifo_valid = 1'b0;
    assign out_fifo_data  = '0;
    assign out_level      = '0;
  end

  if (WRITES) begin : g_in_fifo
    dma_stream_fifo #(.DEPTH_LOG2(FIFO_LOG2), .REFILL(1)) u_in_fifo (
      .clk      (clk),
      .rst_n    (rst_n),
      .wr_valid (in_valid && in_ready),
      .wr_ready (in_fifo_ready),
      .wr_data  (in_data),
      .rd_valid (in_fifo_valid),
      .rd_ready (in_take),
      .rd_data  (in_fifo_data),
      .level    (in_level),
      .primed   (in_primed)
    );
  end else begin : g_no_in_fifo
    logic unused_in;
    assign unused_in     = &{1'b0, in_valid, in_data, in_take};
    assign in_fifo_valid = 1'b0;
    assign in_fifo_ready = 1'b0;
    assign in_fifo_data  = '0;
    assign in_level      = '0;
    assign in_primed     = 1'b0;
  end

  // tag fifos

  tag_t       read_tag;
  tag_t       write_tag;
  tag_t       read_tag_stored;
  tag_t       write_tag_stored;
  logic       read_tag_valid;
  logic       write_tag_valid;
  logic       read_tag_push;
  logic       write_tag_push;
  logic       read_tag_pop;
  logic       write_tag_pop;
  logic       read_tag_room;
  logic       write_tag_room;
  tag_t       command_tag;
  logic [3:0] unused_read_level;
  logic [3:0] unused_write_level;

  // fields a channel never uses are dropped from its tags
  always_comb begin
    read_tag  = read_tag_stored;
    write_tag = write_tag_stored;
    if (!READS) begin
      read_tag.kind  = TAG_FETCH;
      read_tag.push  = 1'b0;
      read_tag.slot  = '0;
      read_tag.words = '0;
    end
    if (!WRITES) begin
      write_tag.kind[1] = 1'b1;
      write_tag.push    = 1'b0;
      write_tag.slot    = '0;
      write_tag.words   = '0;
    end
    if (!HOST) begin
      read_tag.push  = 1'b0;
      write_tag.push = 1'b0;
    end
    if (!FRAMES) begin
      read_tag.walk  = 1'b0;
      write_tag.walk = 1'b0;
    end
  end

  sync_fifo #(.WIDTH($bits(tag_t)), .DEPTH_LOG2(3)) u_read_tags (
    .clk      (clk),
    .rst_n    (rst_n),
    .wr_valid (read_tag_push),
    .wr_ready (read_tag_room),
    .wr_data  (command_tag),
    .rd_valid (read_tag_valid),
    .rd_ready (read_tag_pop),
    .rd_data  (read_tag_stored),
    .level    (unused_read_level)
  );

  sync_fifo #(.WIDTH($bits(tag_t)), .DEPTH_LOG2(3)) u_write_tags (
    .clk      (clk),
    .rst_n    (rst_n),
    .wr_valid (write_tag_push),
    .wr_ready (write_tag_room),
    .wr_data  (command_tag),
    .rd_valid (write_tag_valid),
    .rd_ready (write_tag_pop),
    .rd_data  (write_tag_stored),
    .level    (unused_write_level)
  );

  // state

  logic         run;
  logic         halted;
  logic [3:0]   error_code;
  logic         error_recorded;
  logic [31:0]  frame_tag_value;
  logic         abort_core;
  logic         abort_stop;
  logic         abort_halt;
  logic         aborting;

  retire_phase_t retire_phase;
  logic [21:0]  slot_address     [4];
  logic [3:0]   slot_code        [4];
  logic [23:0]  slot_actual      [4];
  logic         slot_counted     [4];
  logic [23:0]  retire_actual;
  logic [2:0]   slot_outstanding [4];
  logic         slot_discard     [4];
  logic         slot_write       [4];
  logic         slot_release     [4];
  logic [2:0]   alloc_pointer;
  logic [2:0]   dispatch_pointer;
  logic [2:0]   retire_pointer;

  logic         dispatch_loaded;
  logic [23:0]  dispatch_data;
  logic [24:0]  dispatch_end;
  logic         retire_loaded;
  logic [21:0]  retire_address;
  logic [31:0]  retire_tag;
  logic [7:1]   retire_control;
  logic         halt_lookup;
  logic [1:0]   halt_lookup_slot;
  logic         lookup_waiting;
  lookup_t      lookup_kind;
  logic [1:0]   lookup_slot;
  lookup_t      request_kind;

  fetch_state_t fetch_state;
  logic [21:0]  fetch_pointer;
  logic         fetch_pointer_bad;
  logic         refetch_head;
  logic         frame_start_next;
  logic         display_mode;
  logic [21:0]  list_head;
  logic [7:0]   poll_timer;
  logic         unowned_wait;
  logic         fetched;
  logic         fetch_outstanding;
  logic         fetch_stale;
  logic         fetch_failed;
  logic         frame_request;
  logic         frame_request_tag_valid;
  logic [31:0]  frame_request_tag;

  walk_state_t  walk_state;
  logic [21:0]  walk_pointer;
  logic [1:0]   walk_word;
  logic [21:0]  walk_next;
  logic         walk_end;
  logic [63:0]  walk_release;
  logic [1:0]   start_base;
  logic [2:0]   start_count;
  logic [2:0]   events;
  logic [2:0]   completed;

  logic         current_active;
  logic         current_push;
  logic [1:0]   current_slot;
  logic         current_write;
  logic         transfer_write;
  logic [23:0]  current_address;
  logic [24:0]  current_end;
  logic         current_started;
  logic         last_write;
  logic [3:0]   data_in_flight;
  logic [FIFO_LOG2+1:0] reserved;
  logic         burst_failed;

  logic         command_valid;
  logic         command_write;
  logic [23:0]  command_address;
  logic [4:0]   command_length;
  tag_t         command_tag_q;
  logic [5:0]   supply_left;
  logic         supply_data;
  logic         supply_write_back;

  logic [31:0]  push_read;
  logic [31:0]  push_write;
  logic [31:0]  push_length;
  logic         push_to_memory;
  logic         push_busy;
  logic         push_pending;
  logic         push_issued;
  logic [3:0]   push_outstanding;
  logic [23:0]  push_actual_words;
  logic [3:0]   push_code;
  logic [7:0]   push_status;
  logic [31:0]  push_actual;

  // queue occupancy

  // slots are taken, dispatched and freed in pointer order, so the slots from
  // retire to dispatch are running or issued, and those up to alloc are queued
  logic [2:0] queue_count;
  logic       queue_full;
  logic       retire_occupied;
  logic       retire_issued;
  logic       dispatch_queued;
  logic [3:0] slot_occupied;
  logic [3:0] slot_running;

  assign queue_count     = alloc_pointer - retire_pointer;
  assign queue_full      = queue_count[2];
  assign retire_occupied = queue_count != 3'd0;
  assign dispatch_queued = dispatch_pointer != alloc_pointer;
  assign retire_issued   = retire_occupied && dispatch_pointer != retire_pointer
                           && !slot_running[retire_pointer[1:0]] && retire_phase == RETIRE_ISSUED;

  always_comb
    for (int i = 0; i < 4; i++) begin
      slot_occupied[i] = 3'(2'(i) - retire_pointer[1:0]) < queue_count;
      slot_running[i]  = current_active && !current_push && current_slot == 2'(i);
    end

  assign aborting   = abort_core || abort_stop || abort_halt;

  // stop rule over every held descriptor

  logic held;

  always_comb begin
    held = 1'b0;
    if (FRAMES) begin
      if (fetch_held)
        held = 1'b1;
      if (walk_state != WALK_IDLE && walk_pointer == fetch_pointer)
        held = 1'b1;
    end else if (!display_mode) begin
      for (int i = 0; i < 4; i++)
        if (slot_occupied[i] && slot_address[i] == fetch_pointer)
          held = 1'b1;
    end
    if (refetch_head)
      held = 1'b0;
  end

  // a registered compare is stale after an edge that may move the fetch
  // pointer or add a frame start, so that turn is skipped
  logic frame_settled;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      frame_settled <= 1'b0;
    else
      frame_settled <= !(fetched || reg_write || table_response || (abort_core && restart));

  logic fetch_allowed;
  assign fetch_allowed = fetch_state == FETCH_READY && (!FRAMES || (fetch_turn && frame_settled))
                         && run && !halted && !aborting && !fetched && !fetch_outstanding
                         && !halt_lookup
                         && !fetch_pointer_bad && !queue_full && !held
                         && !(FRAMES && frame_start_next && !refetch_head && start_count == 3'd4);

  // next burst

  // only channel 7 moves data in both directions
  assign transfer_write = HOST ? current_write : CORE_WRITE;

  logic [5:0]  burst_words;
  logic        burst_ready;
  logic [5:0]  words_to_block_end;
  logic [FIFO_LOG2+2:0] read_space_needed;
  logic [FIFO_LOG2+1:0] write_committed;

  // the buffer is kept as its end word address, so a burst ends at the next
  // 256-byte block or at the end, and every burst after the first is aligned
  logic [19:0] next_block;
  logic        in_last_block;
  logic        burst_last;

  assign next_block         = {1'b0, current_address[23:5]} + 20'd1;
  assign in_last_block      = current_end[24:5] == {1'b0, current_address[23:5]};
  assign burst_last         = in_last_block || (current_end[24:5] == next_block && current_end[4:0] == 5'd0);
  assign words_to_block_end = 6'd32 - {1'b0, current_address[4:0]};
  assign burst_words        = in_last_block ? {1'b0, current_end[4:0]} - {1'b0, current_address[4:0]}
                                            : words_to_block_end;
  assign read_space_needed = {1'b0, out_level} + {1'b0, reserved} + (FIFO_LOG2+3)'(burst_words);
  assign write_committed = supply_data ? (FIFO_LOG2+2)'(supply_left) : '0;

  always_comb begin
    burst_ready = current_active && !(aborting && !current_push) && data_in_flight < 4'd7;
    if (transfer_write)
      burst_ready = burst_ready && in_primed && !in_discard
                    && (FIFO_LOG2+2)'(in_level) >= write_committed + (FIFO_LOG2+2)'(burst_words);
    else
      burst_ready = burst_ready && !out_discard && read_space_needed <= (FIFO_LOG2+3)'(DEPTH);
  end

  // command requests, write-back first

  logic        request_write_back;
  logic        request_release;
  logic        request_walk_read;
  logic        request_walk_clear;
  logic        request_fetch;
  logic        request_data;
  logic        load_command;
  logic [1:0]  retire_slot;
  logic [1:0]  dispatch_slot;
  assign dispatch_slot = dispatch_pointer[1:0];

  assign retire_slot = retire_pointer[1:0];
  assign request_write_back = retire_issued && slot_outstanding[retire_slot] == 3'd0
                              && !slot_discard[retire_slot] && retire_loaded && write_tag_room;
  assign request_release    = !FRAMES && retire_phase == RETIRE_RELEASE && retire_loaded && write_tag_room;
  assign request_walk_read  = FRAMES && walk_state == WALK_READ && read_tag_room;
  assign request_walk_clear = FRAMES && walk_state == WALK_CLEAR && write_tag_room;
  assign request_fetch      = fetch_allowed && read_tag_room;
  assign request_data       = burst_ready && (transfer_write ? write_tag_room : read_tag_room);
  assign load_command       = !command_valid && (request_write_back || request_release || request_walk_read
                              || request_walk_clear || request_fetch || request_data);

  logic        next_write;
  logic [23:0] next_address;
  logic [4:0]  next_length;
  tag_t        next_tag;

  always_comb begin
    next_write   = 1'b0;
    next_address = '0;
    next_length  = '0;
    next_tag     = '{kind: TAG_DATA, walk: 1'b0, push: 1'b0, slot: 2'd0, words: 6'd1};
    if (request_write_back) begin
      next_write      = 1'b1;
      next_address    = {retire_address, 2'd2};
      next_tag.kind   = TAG_WRITE_BACK;
      next_tag.slot   = retire_slot;
    end else if (request_release) begin
      next_write      = 1'b1;
      next_address    = {retire_address, 2'd3};
      next_tag.kind   = TAG_RELEASE;
      next_tag.slot   = retire_slot;
    end else if (request_walk_read) begin
      next_address    = {walk_pointer, 2'd0};
      next_length     = 5'd3;
      next_tag.kind   = TAG_FETCH;
      next_tag.walk   = 1'b1;
      next_tag.words  = 6'd4;
    end else if (request_walk_clear) begin
      next_write      = 1'b1;
      next_address    = {walk_pointer, 2'd3};
      next_tag.kind   = TAG_RELEASE;
      next_tag.walk   = 1'b1;
    end else if (request_fetch) begin
      next_address    = {fetch_pointer, 2'd0};
      next_length     = 5'd3;
      next_tag.kind   = TAG_FETCH;
      next_tag.words  = 6'd4;
    end else begin
      next_write      = transfer_write;
      next_address    = current_address;
      next_length     = 5'(burst_words - 6'd1);
      next_tag.kind   = TAG_DATA;
      next_tag.push   = current_push;
      next_tag.slot   = current_slot;
      next_tag.words  = burst_words;
    end
  end

  // memory port

  logic command_accepted;
  assign command_accepted = command_valid && mp_cmd_ready;
  assign mp_cmd_valid     = command_valid;
  assign mp_cmd_write     = command_write;
  assign mp_cmd_addr      = command_address;
  assign mp_cmd_len       = command_length;
  assign command_tag      = command_tag_q;
  assign read_tag_push    = command_accepted && !command_write;
  assign write_tag_push   = command_accepted && command_write;

  assign mp_wr_valid = supply_left != 6'd0 && (!supply_data || in_fifo_valid);

  // descriptor words are formed while they leave, from fields that stay put
  // until their write-done token returns
  // channels 0 to 5 return ownership only through the release walk
  always_comb
    if (WRITES && supply_data)
      mp_wr_data = in_fifo_data;
    else if (supply_write_back)
      mp_wr_data = {status_word(slot_code[retire_slot]), 5'd0, retire_actual, 3'd0};
    else if (FRAMES)
      mp_wr_data = walk_release;
    else
      mp_wr_data = {24'd0, retire_control, 1'b0, retire_tag};

  logic supply_moves;
  assign supply_moves = mp_wr_valid && mp_wr_ready;

  // stale words of channels 4 and 5 are dropped once no burst still needs them
  // a stopped channel keeps taking words from the crossing, so a core reset
  // empties its fifo too, and no burst starts until the fifo is empty
  logic in_flush;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      in_discard <= 1'b0;
    else if (CORE_WRITE && core_in_reset)
      in_discard <= 1'b1;
    else if (in_level == '0)
      in_discard <= 1'b0;

  assign in_flush = CORE_WRITE && (abort_core || in_discard) && supply_left == 6'd0
                    && !(command_valid && command_write && command_tag_q.kind == TAG_DATA);
  assign in_take  = (supply_left != 6'd0 && supply_data && mp_wr_ready) || in_flush;
  assign in_ready = in_fifo_ready && !(CORE_WRITE && (core_in_reset || abort_core || in_discard));

  // A stopped channel keeps the words it has read, so a core reset empties its
  // fifo too and drops the read data still returning. No burst starts until
  // both are gone, because they would otherwise open the next frame.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      out_discard <= 1'b0;
    else if (FRAMES && READS && core_in_reset)
      out_discard <= 1'b1;
    else if (out_level == '0 && data_in_flight == 4'd0)
      out_discard <= 1'b0;

  // read returns

  logic  data_word;
  logic  data_drop;
  assign data_word     = mp_rd_valid && read_tag_valid && read_tag.kind == TAG_DATA;
  assign data_drop     = abort_core || out_discard || (!read_tag.push && slot_discard[read_tag.slot]);
  assign out_push      = READS && data_word && !data_drop;
  assign read_tag_pop  = mp_rd_valid && mp_rd_last;
  assign write_tag_pop = mp_wd_valid && write_tag_valid;

  assign out_take  = (out_ready && !(FRAMES && (core_in_reset || abort_core || out_discard)))
                     || (FRAMES && (abort_core || out_discard));
  assign out_valid = out_fifo_valid && !(FRAMES && (core_in_reset || abort_core || out_discard));
  assign out_data  = out_fifo_data;

  // drain status toward the engine

  logic local_drained;
  assign local_drained = queue_count == 3'd0 && !current_active && data_in_flight == 4'd0 && !halt_lookup
                         && !fetch_outstanding && !fetched && !command_valid && supply_left == 6'd0
                         && !(abort_core && (out_level != '0 || in_level != '0));
  assign drained    = !(abort_core || in_discard) || (local_drained && !in_discard);
  assign core_abort = abort_core;

  // fetched descriptor fields

  logic        fetched_to_memory;
  logic        fetched_owned;
  logic [7:0]  fetched_control;
  logic [3:0]  fetched_code;
  logic        alloc_now;

  assign fetched_control   = check_control;
  assign fetched_code      = check_code;
  assign fetched_to_memory = check_to_memory;
  assign fetched_owned     = fetched_control[OWNED] || display_mode;
  assign alloc_now         = fetched && !fetch_stale && !aborting && run && fetch_state == FETCH_BUSY
                             && !fetch_failed && fetched_owned;

  assign fetch_word    = mp_rd_valid && read_tag.kind == TAG_FETCH && !read_tag.walk;
  assign alloc_valid   = alloc_now;
  assign alloc_slot    = alloc_pointer[1:0];
  assign alloc_address = fetch_pointer;

  // descriptor table lookups, one at a time

  always_comb begin
    table_request = 1'b0;
    table_row     = '0;
    request_kind  = LOOKUP_DISPATCH;
    if (!lookup_waiting) begin
      if (halt_lookup) begin
        table_request = 1'b1;
        table_row     = {halt_lookup_slot, 1'b1};
        request_kind  = LOOKUP_HALT;
      end else if (retire_occupied && !retire_loaded) begin
        table_request = 1'b1;
        table_row     = {retire_slot, 1'b1};
        request_kind  = LOOKUP_RETIRE;
      end else if (dispatch_queued && !dispatch_loaded) begin
        table_request = 1'b1;
        table_row     = {dispatch_pointer[1:0], 1'b0};
        request_kind  = LOOKUP_DISPATCH;
      end
    end
  end

  logic [31:0] push_address;
  logic [3:0]  push_check;
  logic [23:0] push_start;
  assign push_start   = push_to_memory ? push_write[26:3] : push_read[26:3];
  assign push_address = reg_wdata[TO_MEMORY] ? push_write : push_read;
  assign push_check   = descriptor_code(push_address, push_length, 1'b0);

  // register writes

  logic write_control;
  logic write_next;
  logic write_push_control;
  logic start_run;
  logic stop_run;
  logic poke;

  assign write_control      = reg_write && reg_index == REG_CONTROL;
  assign write_next         = reg_write && reg_index == REG_NEXT && !run;
  assign write_push_control = HOST && reg_write && reg_index == REG_PUSH_CONTROL && !push_busy;
  assign start_run          = write_control && reg_wdata[0] && !run;
  assign stop_run           = write_control && !reg_wdata[0] && run;
  assign poke               = write_control && reg_wdata[0] && run;

  // frame starts are kept by the engine, in a ring from start_base

  assign start_write  = FRAMES && alloc_now && !refetch_head && frame_start_next;
  assign start_slot   = start_base + start_count[1:0];
  assign frame_base   = start_base;
  assign frame_count  = start_count;
  assign frame_events = events;

  // sequential part

  logic [2:0] outstanding_add [4];
  logic [2:0] outstanding_sub [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      outstanding_add[i] = '0;
      outstanding_sub[i] = '0;
    end
    if (load_command && !request_write_back && !request_release && !request_walk_read
        && !request_walk_clear && !request_fetch && !current_push)
      outstanding_add[current_slot] = 3'd1;
    if (mp_rd_valid && mp_rd_last && read_tag.kind == TAG_DATA && !read_tag.push)
      outstanding_sub[read_tag.slot] = outstanding_sub[read_tag.slot] + 3'd1;
    if (mp_wd_valid && write_tag.kind == TAG_DATA && !write_tag.push)
      outstanding_sub[write_tag.slot] = outstanding_sub[write_tag.slot] + 3'd1;
  end

  // read completions and write tokens never meet in one channel, since
  // channel 7 changes direction only with no data burst in flight
  logic        read_counted;
  logic        write_counted;
  logic        actual_add;
  logic [2:0]  actual_key;
  logic [5:0]  actual_words;
  logic [23:0] actual_sum;
  logic [23:0] actual_total;
  logic [2:0]  actual_last;
  logic        actual_open;

  assign read_counted  = READS && data_word && mp_rd_last && !burst_failed && !mp_rd_error && !data_drop;
  assign write_counted = mp_wd_valid && write_tag_valid && write_tag.kind == TAG_DATA && !mp_wd_error;
  assign actual_add    = read_counted || write_counted;
  assign actual_key    = read_counted ? {read_tag.push, read_tag.slot} : {write_tag.push, write_tag.slot};
  assign actual_words  = read_counted ? read_tag.words : write_tag.words;

  // bursts complete in dispatch order, so one running sum serves the slot or
  // pushed descriptor whose bursts are completing, and each slot keeps a copy
  assign actual_sum    = (actual_open && actual_last == actual_key ? actual_total : 24'd0) + 24'(actual_words);
  assign retire_actual = slot_counted[retire_slot] ? slot_actual[retire_slot] : 24'd0;

  // slot sums sit in distributed ram, read only at the retire slot
  always_ff @(posedge clk)
    if (actual_add && !actual_key[2])
      slot_actual[actual_key[1:0]] <= actual_sum;

  // counts of written-back and pushed descriptors, kept by the engine
  logic token_write_back;
  logic push_done;

  assign token_write_back = mp_wd_valid && write_tag_valid && write_tag.kind == TAG_WRITE_BACK;
  assign push_done        = HOST && push_busy && push_issued && push_outstanding == 4'd0 && !push_pending
                            && !current_push && count_ready;
  assign count_token      = token_write_back;
  assign count_valid      = token_write_back || push_done;
  assign count_words      = token_write_back ? retire_actual : push_actual_words;
  assign count_code       = token_write_back ? slot_code[retire_slot] : push_code;

  logic loading_data;
  assign loading_data = load_command && !request_write_back && !request_release && !request_walk_read
                        && !request_walk_clear && !request_fetch;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      run               <= 1'b0;
      halted            <= 1'b0;
      error_code        <= '0;
      error_recorded    <= 1'b0;
      frame_tag_value   <= '0;
      frame_done        <= 1'b0;
      abort_core        <= 1'b0;
      abort_stop        <= 1'b0;
      abort_halt        <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        slot_address[i]     <= '0;
        slot_code[i]        <= '0;
        slot_counted[i]     <= 1'b0;
        slot_outstanding[i] <= '0;
        slot_discard[i]     <= 1'b0;
        slot_write[i]       <= 1'b0;
        slot_release[i]     <= 1'b0;
      end
      retire_phase      <= RETIRE_ISSUED;
      alloc_pointer     <= '0;
      dispatch_pointer  <= '0;
      retire_pointer    <= '0;
      fetch_state       <= FETCH_IDLE;
      fetch_pointer     <= '0;
      fetch_pointer_bad <= 1'b0;
      refetch_head      <= 1'b0;
      frame_start_next  <= 1'b1;
      display_mode      <= 1'b0;
      list_head         <= '0;
      poll_timer        <= '0;
      unowned_wait      <= 1'b0;
      fetched           <= 1'b0;
      fetch_outstanding <= 1'b0;
      fetch_stale       <= 1'b0;
      fetch_failed      <= 1'b0;
      frame_request     <= 1'b0;
      frame_request_tag_valid <= 1'b0;
      frame_request_tag <= '0;
      dispatch_loaded   <= 1'b0;
      dispatch_data     <= '0;
      dispatch_end      <= '0;
      retire_loaded     <= 1'b0;
      retire_address    <= '0;
      retire_tag        <= '0;
      retire_control    <= '0;
      halt_lookup       <= 1'b0;
      halt_lookup_slot  <= '0;
      lookup_waiting    <= 1'b0;
      lookup_kind       <= LOOKUP_DISPATCH;
      lookup_slot       <= '0;
      walk_state        <= WALK_IDLE;
      walk_pointer      <= '0;
      walk_word         <= '0;
      walk_next         <= '0;
      walk_end          <= 1'b0;
      walk_release      <= '0;
      start_base        <= '0;
      start_count       <= '0;
      events            <= '0;
      completed         <= '0;
      current_active    <= 1'b0;
      current_push      <= 1'b0;
      current_slot      <= '0;
      current_write     <= 1'b0;
      current_address   <= '0;
      current_end       <= '0;
      current_started   <= 1'b0;
      last_write        <= 1'b0;
      data_in_flight    <= '0;
      reserved          <= '0;
      burst_failed      <= 1'b0;
      command_valid     <= 1'b0;
      command_write     <= 1'b0;
      command_address   <= '0;
      command_length    <= '0;
      command_tag_q     <= '{kind: TAG_DATA, walk: 1'b0, push: 1'b0, slot: 2'd0, words: 6'd1};
      supply_left       <= '0;
      supply_data       <= 1'b0;
      supply_write_back <= 1'b0;
      push_read         <= '0;
      push_write        <= '0;
      push_length       <= '0;
      push_to_memory    <= 1'b0;
      push_busy         <= 1'b0;
      push_pending      <= 1'b0;
      push_issued       <= 1'b0;
      push_outstanding  <= '0;
      push_actual_words <= '0;
      actual_total      <= '0;
      actual_last       <= '0;
      actual_open       <= 1'b0;
      push_code         <= '0;
      push_status       <= '0;
      push_actual       <= '0;
    end else begin
      automatic logic [2:0] start_count_next = start_count;
      automatic logic [2:0] events_next      = events;
      automatic logic [2:0] completed_next   = completed;
      automatic logic       halt_now         = 1'b0;
      automatic logic [1:0] halt_slot        = 2'd0;
      automatic logic       halt_has_slot    = 1'b0;
      automatic logic [3:0] in_flight_next   = data_in_flight;
      automatic logic       retire_step      = 1'b0;

      frame_done     <= 1'b0;
      error_recorded <= 1'b0;

      for (int i = 0; i < 4; i++)
        slot_outstanding[i] <= slot_outstanding[i] + outstanding_add[i] - outstanding_sub[i];
      // a new owner of the summed slot starts from zero
      if (alloc_now && actual_last == {1'b0, alloc_pointer[1:0]})
        actual_open <= 1'b0;
      if (write_push_control && actual_last[2])
        actual_open <= 1'b0;
      if (actual_add) begin
        actual_total <= actual_sum;
        actual_last  <= actual_key;
        actual_open  <= 1'b1;
        if (actual_key[2]) begin
          push_actual_words <= actual_sum;
        end else begin
          slot_counted[actual_key[1:0]] <= 1'b1;
        end
      end

      // register writes
      if (write_control) begin
        if (reg_wdata[1]) begin
          halted     <= 1'b0;
          abort_halt <= 1'b0;
          if (fetch_state == FETCH_STOP)
            fetch_state <= reg_wdata[0] ? FETCH_READY : FETCH_IDLE;
        end
        run <= reg_wdata[0];
      end
      if (start_run) begin
        fetch_state      <= FETCH_READY;
        refetch_head     <= 1'b0;
        frame_start_next <= 1'b1;
        display_mode     <= 1'b0;
        list_head        <= fetch_pointer;
        start_count_next = '0;
        events_next      = '0;
        completed_next   = '0;
      end
      if (stop_run) begin
        abort_stop   <= 1'b1;
        fetch_state  <= FETCH_IDLE;
        unowned_wait <= 1'b0;
      end
      if (poke && fetch_state == FETCH_POLL)
        fetch_state <= FETCH_READY;
      if (write_next) begin
        fetch_pointer     <= reg_wdata[26:5];
        fetch_pointer_bad <= reg_wdata[31:27] != 5'd0 || reg_wdata[4:0] != 5'd0;
      end
      if (HOST && reg_write) begin
        if (reg_index == REG_PUSH_READ)   push_read   <= reg_wdata;
        if (reg_index == REG_PUSH_WRITE)  push_write  <= reg_wdata;
        if (reg_index == REG_PUSH_LENGTH) push_length <= reg_wdata;
      end
      if (write_push_control) begin
        push_to_memory <= reg_wdata[TO_MEMORY];
        if (push_check != CODE_NONE) begin
          push_status <= status_word(push_check)[7:0];
          push_actual <= '0;
        end else begin
          push_busy         <= 1'b1;
          push_pending      <= 1'b1;
          push_issued       <= 1'b0;
          push_actual_words <= '0;
          push_code         <= CODE_NONE;
        end
      end

      // core reset of channels 0 to 5
      if (FRAMES && core_in_reset && run)
        abort_core <= 1'b1;

      // command register and write data
      if (command_accepted) begin
        command_valid <= 1'b0;
        if (command_write) begin
          supply_left <= 6'(command_length) + 6'd1;
          supply_data <= command_tag_q.kind == TAG_DATA;
          supply_write_back <= command_tag_q.kind == TAG_WRITE_BACK;
        end
      end
      if (supply_moves)
        supply_left <= supply_left - 6'd1;

      if (load_command) begin
        command_valid   <= 1'b1;
        command_write   <= next_write;
        command_address <= next_address;
        command_length  <= next_length;
        command_tag_q   <= next_tag;
      end

      // prefetcher
      if (request_fetch && load_command && !request_write_back && !request_release
          && !request_walk_read && !request_walk_clear) begin
        fetch_state       <= FETCH_BUSY;
        fetch_outstanding <= 1'b1;
        fetch_failed      <= 1'b0;
      end
      if (fetch_state == FETCH_READY && run && !halted && !aborting && fetch_pointer_bad) begin
        fetch_state <= FETCH_STOP;
        halt_now    = 1'b1;
        error_code  <= CODE_BAD_NEXT;
        error_recorded <= 1'b1;
      end
      // display lists are entered afresh at the frame requested by each vertical blank
      if (DISPLAY) begin
        if (fetch_state == FETCH_FRAME && frame_request) begin
          fetch_state       <= FETCH_READY;
          fetch_pointer     <= frame_request_tag_valid ? frame_request_tag[26:5] : list_head;
          fetch_pointer_bad <= frame_request_tag_valid
                               && (frame_request_tag[31:27] != 5'd0 || frame_request_tag[4:0] != 5'd0);
          frame_request     <= 1'b0;
        end
        if (display_vblank) begin
          frame_request           <= 1'b1;
          frame_request_tag_valid <= head_tag_valid;
          frame_request_tag       <= head_tag;
        end
        if (start_run)
          frame_request <= 1'b0;
      end

      if (fetch_state == FETCH_POLL) begin
        poll_timer <= poll_timer - 8'd1;
        if (poll_timer == 8'd0)
          fetch_state <= FETCH_READY;
      end

      if (mp_rd_valid && read_tag.kind == TAG_FETCH) begin
        if (read_tag.walk) begin
          if (walk_word == 2'd1) walk_next <= mp_rd_data[58:37];
          if (walk_word == 2'd3) begin
            walk_end     <= mp_rd_data[32 + END_OF_FRAME];
            walk_release <= {24'd0, mp_rd_data[39:33], 1'b0, mp_rd_data[31:0]};
          end
          walk_word <= walk_word + 2'd1;
          if (mp_rd_last) begin
            walk_word  <= '0;
            walk_state <= WALK_CLEAR;
          end
        end else begin
          if (mp_rd_error)
            fetch_failed <= 1'b1;
          if (mp_rd_last)
            fetched <= 1'b1;
        end
      end

      if (fetched) begin
        fetched           <= 1'b0;
        fetch_outstanding <= 1'b0;
        fetch_stale       <= 1'b0;
        if (fetch_stale || aborting || !run || fetch_state != FETCH_BUSY) begin
          if (fetch_state == FETCH_BUSY)
            fetch_state <= run && !abort_halt ? FETCH_READY : FETCH_IDLE;
        end else if (fetch_failed) begin
          fetch_state <= FETCH_STOP;
          halt_now    = 1'b1;
          error_code  <= CODE_MEMORY_ERROR;
          error_recorded <= 1'b1;
        end else if (!fetched_owned) begin
          fetch_state  <= FETCH_POLL;
          poll_timer   <= 8'hFF;
          unowned_wait <= 1'b1;
        end else begin
          unowned_wait <= 1'b0;
          slot_address[alloc_slot] <= fetch_pointer;
          slot_code[alloc_slot]    <= fetched_code;
          slot_counted[alloc_slot] <= 1'b0;
          slot_discard[alloc_slot] <= 1'b0;
          slot_write[alloc_slot]   <= fetched_to_memory;
          slot_release[alloc_slot] <= HOST || (DISPLAY && !display_mode);
          alloc_pointer <= alloc_pointer + 3'd1;

          if (FRAMES) begin
            if (refetch_head)
              refetch_head <= 1'b0;
            else if (frame_start_next)
              start_count_next = start_count_next + 3'd1;
            frame_start_next <= fetched_control[END_OF_FRAME];
          end

          if (fetched_code != CODE_NONE) begin
            fetch_state <= FETCH_STOP;
          end else if (fetched_control[END_OF_CHAIN]) begin
            fetch_state <= FETCH_END;
          end else if (DISPLAY && fetched_control[END_OF_FRAME]) begin
            fetch_state  <= FETCH_FRAME;
            display_mode <= 1'b1;
          end else begin
            fetch_state   <= FETCH_READY;
            fetch_pointer <= check_next;
          end
        end
      end

      // dispatcher
      if (!current_active && !halted) begin
        if (HOST && push_pending && (push_to_memory == last_write || data_in_flight == 4'd0)) begin
          current_active  <= 1'b1;
          current_push    <= 1'b1;
          current_write   <= push_to_memory;
          current_address <= push_start;
          current_end     <= 25'(push_start) + 25'(push_length[26:3]);
          current_started <= 1'b0;
          last_write      <= push_to_memory;
          push_pending    <= 1'b0;
        end else if (!aborting && run && dispatch_queued && dispatch_loaded
                     && (!HOST || slot_write[dispatch_slot] == last_write || data_in_flight == 4'd0)) begin
          dispatch_pointer <= dispatch_pointer + 3'd1;
          dispatch_loaded  <= 1'b0;
          last_write       <= slot_write[dispatch_slot];
          if (slot_code[dispatch_slot] != CODE_NONE) begin
            halt_now      = 1'b1;
            halt_slot     = dispatch_slot;
            halt_has_slot = 1'b1;
          end else begin
            current_active  <= 1'b1;
            current_push    <= 1'b0;
            current_slot    <= dispatch_slot;
            current_write   <= slot_write[dispatch_slot];
            current_address <= dispatch_data;
            current_end     <= dispatch_end;
            current_started <= 1'b0;
          end
        end
      end

      if (loading_data) begin
        current_address <= {next_block[18:0], 5'd0};
        current_started <= 1'b1;
        in_flight_next  = in_flight_next + 4'd1;
        if (burst_last) begin
          current_active <= 1'b0;
          if (current_push)
            push_issued <= 1'b1;
        end
        if (current_push)
          push_outstanding <= push_outstanding + 4'd1;
      end

      // abort at a burst boundary
      if (aborting && current_active && !current_push && !loading_data) begin
        current_active <= 1'b0;
        if (!current_started)
          slot_discard[current_slot] <= 1'b1;
        else if (slot_code[current_slot] == CODE_NONE)
          slot_code[current_slot] <= CODE_ABORTED;
      end
      if (aborting) begin
        alloc_pointer   <= dispatch_pointer;
        dispatch_loaded <= 1'b0;
        if (retire_occupied && dispatch_pointer == retire_pointer)
          retire_loaded <= 1'b0;
      end

      // read data
      if (READS && data_word) begin
        reserved <= reserved - (FIFO_LOG2+2)'(1) + (loading_data && !transfer_write ? (FIFO_LOG2+2)'(burst_words) : '0);
        if (mp_rd_last) begin
          in_flight_next = in_flight_next - 4'd1;
          burst_failed   <= 1'b0;
        end else if (mp_rd_error) begin
          burst_failed <= 1'b1;
        end
        if (read_tag.push) begin
          if (mp_rd_error)
            push_code <= CODE_MEMORY_ERROR;
          if (mp_rd_last) begin
            push_outstanding <= push_outstanding - 4'd1 + (loading_data && current_push ? 4'd1 : 4'd0);
          end
        end else begin
          if (mp_rd_error && slot_code[read_tag.slot] == CODE_NONE && !slot_discard[read_tag.slot]) begin
            slot_code[read_tag.slot] <= CODE_MEMORY_ERROR;
            halt_now      = 1'b1;
            halt_slot     = read_tag.slot;
            halt_has_slot = 1'b1;
          end else if ((abort_core || out_discard) && slot_code[read_tag.slot] == CODE_NONE) begin
            slot_code[read_tag.slot] <= CODE_ABORTED;
          end
        end
      end else if (loading_data && !transfer_write) begin
        reserved <= reserved + (FIFO_LOG2+2)'(burst_words);
      end

      // write-done tokens
      if (mp_wd_valid && write_tag_valid) begin
        case (write_tag.kind)
          TAG_DATA: begin
            in_flight_next = in_flight_next - 4'd1;
            if (write_tag.push) begin
              if (mp_wd_error)
                push_code <= CODE_MEMORY_ERROR;
              push_outstanding <= push_outstanding - 4'd1 + (loading_data && current_push ? 4'd1 : 4'd0);
            end else if (mp_wd_error) begin
              if (slot_code[write_tag.slot] == CODE_NONE && !slot_discard[write_tag.slot]) begin
                slot_code[write_tag.slot] <= CODE_MEMORY_ERROR;
                halt_now      = 1'b1;
                halt_slot     = write_tag.slot;
                halt_has_slot = 1'b1;
              end
            end
          end
          TAG_WRITE_BACK: begin
            if (slot_code[retire_slot] != CODE_NONE && slot_code[retire_slot] != CODE_ABORTED) begin
              error_code     <= slot_code[retire_slot];
              error_recorded <= 1'b1;
            end
            if (retire_control[END_OF_FRAME] && slot_code[retire_slot] == CODE_NONE) begin
              frame_tag_value <= retire_tag;
              if (FRAMES) begin
                frame_done     <= 1'b1;
                completed_next = completed_next + 3'd1;
              end
            end
            if (slot_release[retire_slot])
              retire_phase <= RETIRE_RELEASE;
            else
              retire_step = 1'b1;
          end
          TAG_RELEASE: begin
            if (write_tag.walk) begin
              if (walk_end) begin
                start_base       <= start_base + 2'd1;
                start_count_next = start_count_next - 3'd1;
                events_next      = events_next - 3'd1;
                completed_next   = completed_next - 3'd1;
                walk_state <= WALK_IDLE;
              end else begin
                walk_pointer <= walk_next;
                walk_state   <= WALK_READ;
              end
            end else begin
              retire_step = 1'b1;
            end
          end
          default: ;
        endcase
      end

      // pushed descriptor completes once its bursts are back
      if (push_done) begin
        push_busy   <= 1'b0;
        push_status <= status_word(push_code)[7:0];
        push_actual <= {5'd0, push_actual_words, 3'd0};
      end
      if (HOST && current_push && loading_data && burst_last)
        current_push <= 1'b0;

      // retire stage
      if (retire_issued && slot_outstanding[retire_slot] == 3'd0 && slot_discard[retire_slot])
        retire_step = 1'b1;
      if (load_command && request_write_back)
        retire_phase <= RETIRE_WRITE_BACK;
      else if (load_command && request_release)
        retire_phase <= RETIRE_RELEASING;

      // release walk of channels 0 to 5
      if (FRAMES) begin
        if (frame_pair_done && events_next < start_count_next)
          events_next = events_next + 3'd1;
        if (walk_state == WALK_IDLE && frame_turn && run && events > 3'd0 && completed > 3'd0
            && start_count > 3'd0) begin
          walk_state   <= WALK_READ;
          walk_pointer <= frame_oldest;
        end
        // the walk steps only when its own command is the one loaded
        if (load_command && request_walk_read && !request_write_back && !request_release)
          walk_state <= WALK_READING;
        else if (load_command && request_walk_clear && !request_write_back && !request_release)
          walk_state <= WALK_CLEARING;
      end

      // halt after the failing descriptor
      if (halt_now) begin
        abort_halt <= 1'b1;
        if (halt_has_slot) begin
          halt_lookup      <= 1'b1;
          halt_lookup_slot <= halt_slot;
          for (int i = 0; i < 4; i++)
            if (2'(i) != halt_slot && (slot_running[i] || slot_outstanding[i] != 3'd0))
              slot_discard[i] <= 1'b1;
        end
        fetch_state <= FETCH_STOP;
      end

      // end of an abort once everything in flight has come back
      if (aborting && local_drained && !halt_now) begin
        if (abort_halt) begin
          abort_halt  <= 1'b0;
          halted      <= 1'b1;
          fetch_state <= FETCH_STOP;
        end
        if (abort_stop)
          abort_stop <= 1'b0;
        if (abort_core && restart && !core_in_reset && frame_turn) begin
          abort_core <= 1'b0;
          if (run && !abort_halt) begin
            // rewind to the frame head
            // the head entry sits at start_base + events before this edge, also
            // when a walk ends in the same cycle
            if (start_count_next > events_next) begin
              fetch_pointer    <= frame_entry;
              refetch_head     <= 1'b1;
              start_count_next = events_next + 3'd1;
              fetch_state      <= FETCH_READY;
            end else begin
              refetch_head     <= 1'b0;
              frame_start_next <= 1'b1;
              if (fetch_state != FETCH_END)
                fetch_state <= FETCH_READY;
            end
            if (completed_next > events_next)
              completed_next = events_next;
          end
        end
      end

      // a fetch still in flight when the channel stops or restarts is dropped on return
      if ((stop_run || start_run || aborting || halt_now) && fetch_outstanding && !fetched)
        fetch_stale <= 1'b1;

      // lookups and the pointer moves that void them
      if (table_grant) begin
        lookup_waiting <= 1'b1;
        lookup_kind    <= request_kind;
        lookup_slot    <= table_row[2:1];
      end
      if (table_response) begin
        lookup_waiting <= 1'b0;
        case (lookup_kind)
          // an answer that meets an abort is dropped with its slot and asked for again
          LOOKUP_DISPATCH:
            if (lookup_slot == dispatch_slot && dispatch_queued && !aborting) begin
              dispatch_loaded <= 1'b1;
              dispatch_data   <= table_data[23:0];
              dispatch_end    <= table_data[48:24];
            end
          LOOKUP_RETIRE:
            if (lookup_slot == retire_slot && retire_occupied
                && !(aborting && dispatch_pointer == retire_pointer)) begin
              retire_loaded  <= 1'b1;
              retire_tag     <= table_data[31:0];
              retire_control <= table_data[38:32];
              retire_address <= table_data[60:39];
            end
          default:
            if (halt_lookup && lookup_slot == halt_lookup_slot) begin
              halt_lookup   <= 1'b0;
              fetch_pointer <= table_data[60:39];
            end
        endcase
      end
      if (write_next || start_run)
        halt_lookup <= 1'b0;
      if (retire_step) begin
        retire_pointer <= retire_pointer + 3'd1;
        retire_phase   <= RETIRE_ISSUED;
        retire_loaded  <= 1'b0;
      end

      start_count    <= start_count_next;
      events         <= events_next;
      completed      <= completed_next;
      data_in_flight <= in_flight_next;
    end

  // trace events

  localparam int FETCH_EVENT      = 0;
  localparam int DISPATCH_EVENT   = 1;
  localparam int COMPLETE_EVENT   = 2;
  localparam int WRITE_BACK_EVENT = 3;
  localparam int ERROR_EVENT      = 4;

  logic [4:0] event_raise;
  logic [4:0] event_pending;
  logic [4:0] event_served;
  logic [2:0] event_kind;
  logic [1:0] fetch_event_slot;
  logic [1:0] dispatch_event_slot;
  logic [1:0] event_slot;
  logic       transfer_seen;
  logic       complete_level;
  logic       complete_seen;

  assign complete_level = retire_issued && slot_outstanding[retire_slot] == 3'd0 && !slot_discard[retire_slot];

  assign event_raise[FETCH_EVENT]      = alloc_now;
  assign event_raise[DISPATCH_EVENT]   = current_active && !current_push && !transfer_seen;
  assign event_raise[COMPLETE_EVENT]   = complete_level && !complete_seen;
  assign event_raise[WRITE_BACK_EVENT] = load_command && request_write_back;
  assign event_raise[ERROR_EVENT]      = error_recorded;

  always_comb begin
    event_served = '0;
    event_kind   = '0;
    for (int kind = 4; kind >= 0; kind--)
      if (event_pending[kind]) begin
        event_served = 5'(1 << kind);
        event_kind   = 3'(kind);
      end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      event_pending       <= '0;
      fetch_event_slot    <= '0;
      dispatch_event_slot <= '0;
      transfer_seen       <= 1'b0;
      complete_seen       <= 1'b0;
    end else begin
      event_pending <= (event_pending & ~event_served) | event_raise;
      if (event_raise[FETCH_EVENT])
        fetch_event_slot <= alloc_pointer[1:0];
      if (event_raise[DISPATCH_EVENT])
        dispatch_event_slot <= current_slot;
      transfer_seen <= current_active && !current_push;
      complete_seen <= complete_level;
    end

  // slot addresses stay until the slot is taken again, which is many cycles
  // after any event of the slot has been presented
  always_comb
    case (event_kind)
      3'(FETCH_EVENT):    event_slot = fetch_event_slot;
      3'(DISPATCH_EVENT): event_slot = dispatch_event_slot;
      default:            event_slot = retire_slot;
    endcase

  assign trace_valid = |event_pending;
  assign trace_code  = event_kind + 3'd1;

  always_comb
    case (event_kind)
      3'(COMPLETE_EVENT): trace_payload = retire_actual;
      3'(ERROR_EVENT):    trace_payload = {20'd0, error_code};
      default:            trace_payload = {slot_address[event_slot], 2'd0};
    endcase

  assign stream_level = {8'(in_level), 8'(out_level)};

  // register reads

  logic waiting;
  logic busy;
  // a descriptor that is written back no longer counts, although its release may follow
  logic written_back_all;
  // only the retire slot can wait for its release
  assign written_back_all = !current_active
                            && (queue_count == 3'd0 || (queue_count == 3'd1 && retire_phase[1]));

  assign waiting = (unowned_wait && fetch_state != FETCH_IDLE && fetch_state != FETCH_STOP)
                   || (fetch_state == FETCH_END && written_back_all);
  assign busy    = !written_back_all || push_busy;

  // the engine reads the common registers from reg_status, frame_tag and
  // alloc_address, so only the push registers of channel 7 are read here
  assign reg_status = {error_code, waiting, halted, busy, run};

  always_comb begin
    reg_rdata   = '0;
    reg_refused = 1'b0;
    case (reg_index)
      REG_CONTROL,
      REG_STATUS,
      REG_NEXT,
      REG_FRAME_HEAD,
      REG_DESC_COUNT,
      REG_BYTE_COUNT,
      REG_LAST_STATUS,
      REG_FRAME_TAG:    reg_rdata = '0;
      REG_PUSH_READ:    reg_rdata = push_read;
      REG_PUSH_WRITE:   reg_rdata = push_write;
      REG_PUSH_LENGTH:  reg_rdata = push_length;
      REG_PUSH_CONTROL: reg_rdata = '0;
      REG_PUSH_STATUS:  reg_rdata = {15'd0, push_busy, 8'd0, push_status};
      REG_PUSH_ACTUAL:  reg_rdata = push_actual;
      default:          reg_refused = 1'b1;
    endcase
    if (!HOST && reg_index >= REG_PUSH_READ)
      reg_refused = 1'b1;
    if (reg_writing && (reg_index == REG_STATUS || reg_index == REG_FRAME_HEAD || reg_index == REG_DESC_COUNT
                      || reg_index == REG_BYTE_COUNT || reg_index == REG_LAST_STATUS
                      || reg_index == REG_FRAME_TAG || reg_index == REG_PUSH_STATUS
                      || reg_index == REG_PUSH_ACTUAL))
      reg_refused = 1'b1;
    if (reg_writing && reg_index == REG_NEXT && run)
      reg_refused = 1'b1;
    if (reg_writing && reg_index == REG_PUSH_CONTROL && push_busy)
      reg_refused = 1'b1;
    if (!reg_writing && reg_index == REG_PUSH_CONTROL)
      reg_refused = 1'b1;
  end

  assign frame_tag = frame_tag_value;

  logic unused_table;
  assign unused_table = &{1'b0, table_data[71:61]};

`ifndef SYNTHESIS
  // the running sum needs every burst of one descriptor to complete before a
  // burst of the next one is counted. checking starts clear, because flops
  // hold random values until the first reset
  logic checking;

  initial checking = 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      checking <= 1'b0;
    else
      checking <= 1'b1;

  always_ff @(posedge clk)
    if (checking && actual_add && actual_open && actual_last != actual_key
        && (actual_last[2] ? push_outstanding != 4'd0 : slot_outstanding[actual_last[1:0]] != 3'd0))
      $error("dma_channel %0d: a burst completed ahead of the running descriptor", CHANNEL);

  always_ff @(posedge clk)
    if (checking && |(event_raise & event_pending & ~event_served))
      $error("dma_channel %0d: trace event raised while the last one of its kind still waits", CHANNEL);
`endif

endmodule
