package dma_pkg;

  // descriptor control bits
  localparam int OWNED        = 0;
  localparam int END_OF_FRAME = 2;
  localparam int END_OF_CHAIN = 4;
  localparam int TO_MEMORY    = 5;

  // status error codes
  localparam logic [3:0] CODE_NONE         = 4'd0;
  localparam logic [3:0] CODE_BAD_ADDRESS  = 4'd1;
  localparam logic [3:0] CODE_ZERO_LENGTH  = 4'd2;
  localparam logic [3:0] CODE_BAD_NEXT     = 4'd3;
  localparam logic [3:0] CODE_MEMORY_ERROR = 4'd4;
  localparam logic [3:0] CODE_ABORTED      = 4'd5;

  // register indices (byte offset / 4)
  localparam logic [5:0] REG_CONTROL       = 6'h00;
  localparam logic [5:0] REG_STATUS        = 6'h01;
  localparam logic [5:0] REG_NEXT          = 6'h02;
  localparam logic [5:0] REG_FRAME_HEAD    = 6'h03;
  localparam logic [5:0] REG_DESC_COUNT    = 6'h04;
  localparam logic [5:0] REG_BYTE_COUNT    = 6'h05;
  localparam logic [5:0] REG_LAST_STATUS   = 6'h06;
  localparam logic [5:0] REG_FRAME_TAG     = 6'h07;
  localparam logic [5:0] REG_PUSH_READ     = 6'h08;
  localparam logic [5:0] REG_PUSH_WRITE    = 6'h09;
  localparam logic [5:0] REG_PUSH_LENGTH   = 6'h0A;
  localparam logic [5:0] REG_PUSH_CONTROL  = 6'h0B;
  localparam logic [5:0] REG_PUSH_STATUS   = 6'h0C;
  localparam logic [5:0] REG_PUSH_ACTUAL   = 6'h0D;

  // trace event codes
  localparam logic [2:0] EVENT_FETCH      = 3'd1;
  localparam logic [2:0] EVENT_DISPATCH   = 3'd2;
  localparam logic [2:0] EVENT_COMPLETE   = 3'd3;
  localparam logic [2:0] EVENT_WRITE_BACK = 3'd4;
  localparam logic [2:0] EVENT_ERROR      = 3'd5;

  // tags of the commands in flight, in command order
  typedef enum logic [1:0] {
    TAG_DATA,
    TAG_FETCH,
    TAG_WRITE_BACK,
    TAG_RELEASE
  } tag_kind_t;

  typedef struct packed {
    tag_kind_t  kind;
    logic       walk;
    logic       push;
    logic [1:0] slot;
    logic       generation;
    logic [5:0] words;
  } tag_t;

  // actions of a visit, in priority order
  typedef enum logic [3:0] {
    ACTION_NONE,
    ACTION_REGISTER,
    ACTION_ABORT,
    ACTION_REWIND,
    ACTION_DISPATCH,
    ACTION_FETCH_RETURN,
    ACTION_FETCH_ISSUE,
    ACTION_RETIRE_TOKEN,
    ACTION_WALK_TOKEN,
    ACTION_RETIRE,
    ACTION_WALK,
    ACTION_FINAL,
    ACTION_PUSH_DONE,
    ACTION_DISPLAY_FRAME
  } action_t;

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_READY,
    FETCH_BUSY,
    FETCH_POLL,
    FETCH_END,
    FETCH_STOP,
    FETCH_FRAME
  } fetch_state_t;

  typedef enum logic [2:0] {
    RETIRE_ISSUED,
    RETIRE_COMPLETE,
    RETIRE_WRITE_BACK,
    RETIRE_RELEASE,
    RETIRE_RELEASING
  } retire_phase_t;

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_READ,
    WALK_READING,
    WALK_CLEAR,
    WALK_CLEARING
  } walk_state_t;

  // one row of the channel state table
  typedef struct packed {
    logic          run;
    logic          halted;
    logic [3:0]    error_code;
    logic          abort_core;
    logic          abort_stop;
    logic          abort_halt;
    logic          dropped;
    logic          next_written;
    fetch_state_t  fetch_state;
    logic [21:0]   fetch_pointer;
    logic          pointer_bad;
    logic          refetch_head;
    logic          frame_start_next;
    logic          unowned_wait;
    logic          fetch_outstanding;
    logic          fetch_stale;
    logic          display_mode;
    logic [4:0]    poll_count;
    logic [2:0]    alloc;
    logic [2:0]    dispatch;
    logic [2:0]    retire;
    retire_phase_t retire_phase;
    logic [7:0]    slot_code;
    logic [3:0]    slot_write;
    logic [3:0]    slot_release;
    logic [3:0]    slot_generation;
    logic [1:0]    halt_slot;
    logic          halt_pending;
    logic          last_register;
    walk_state_t   walk_state;
    logic [21:0]   walk_pointer;
    logic [1:0]    frame_base;
    logic [2:0]    start_count;
    logic [2:0]    events;
    logic [2:0]    completed;
    logic [2:0]    pair_taken;
  } state_row_t;

  // one row of the count table
  typedef struct packed {
    logic [31:0] descriptors;
    logic [28:0] bytes;
    logic        written;
    logic [3:0]  code;
    logic [31:0] frame_tag;
  } count_row_t;

  // levels and counts that a master shows the processor, all from its own flops
  typedef struct packed {
    logic       idle;
    logic       mailbox_empty;
    logic       in_flight;
    logic       last_write;
    logic [2:0] completed;
    logic [3:0] discard;
    logic [3:0] cut;
    logic       halted;
    logic [1:0] halt_slot;
    logic       drained;
    logic       push_waiting;
    logic [23:0] push_words;
    logic [3:0] push_code;
  } master_status_t;

  // work that the processor hands to a master
  typedef struct packed {
    logic        dispatch;
    logic        skip;
    logic        dispatch_write;
    logic [1:0]  dispatch_slot;
    logic        dispatch_generation;
    logic [23:0] dispatch_start;
    logic [24:0] dispatch_end;
    logic        mailbox;
    logic        mailbox_write;
    logic [23:0] mailbox_address;
    logic [4:0]  mailbox_length;
    tag_t        mailbox_tag;
    logic [63:0] mailbox_word;
    logic        halt_taken;
    logic        push;
    logic        push_write;
    logic [23:0] push_start;
    logic [24:0] push_end;
  } master_work_t;

  function automatic logic [31:0] status_word(logic [3:0] code);
    return code == CODE_NONE ? 32'h1 : {24'h0, code, 4'h2};
  endfunction

  // the check of a fetched descriptor, in the order of the error codes
  function automatic logic [3:0] descriptor_code(logic [31:0] address, logic [31:0] length,
                                                 logic next_bad);
    logic [32:0] last;
    last = {1'b0, address} + {1'b0, length};
    if (address[31:27] != 5'd0 || address[2:0] != 3'd0 || length[2:0] != 3'd0 || last > 33'h0800_0000)
      return CODE_BAD_ADDRESS;
    if (length == 32'd0)
      return CODE_ZERO_LENGTH;
    if (next_bad)
      return CODE_BAD_NEXT;
    return CODE_NONE;
  endfunction

endpackage
