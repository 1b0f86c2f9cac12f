module dma_master
  import dma_pkg::*;
#(
  parameter int CHANNEL   = 0,
  parameter int FIFO_LOG2 = 6
) (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           work_valid,
  input  master_work_t   work,
  input  logic           stop_level,
  input  logic           core_level,
  output master_status_t status,
  output logic           retire_token,
  output logic           walk_token,
  output logic           push_done,

  output logic           out_valid,
  input  logic           out_ready,
  output logic [63:0]    out_data,
  input  logic           in_valid,
  output logic           in_ready,
  input  logic [63:0]    in_data,
  input  logic           core_in_reset,

  output logic           fetch_word,
  output logic           walk_word,
  output logic [1:0]     fetch_slot,
  output logic [21:0]    fetch_address,

  output logic           read_done,
  output logic           write_done,
  output logic [1:0]     done_slot,
  output logic           done_generation,
  output logic [5:0]     done_words,
  output logic           done_error,
  output logic           done_drop,

  output logic           mp_cmd_valid,
  input  logic           mp_cmd_ready,
  output logic           mp_cmd_write,
  output logic [23:0]    mp_cmd_addr,
  output logic [4:0]     mp_cmd_len,
  output logic           mp_wr_valid,
  input  logic           mp_wr_ready,
  output logic [63:0]    mp_wr_data,
  input  logic           mp_rd_valid,
  input  logic [63:0]    mp_rd_data,
  input  logic           mp_rd_last,
  input  logic           mp_rd_error,
  input  logic           mp_wd_valid,
  input  logic           mp_wd_error,

  output logic [15:0]    stream_level
);

  localparam bit FRAMES     = CHANNEL < 6;
  localparam bit CORE_WRITE = CHANNEL == 4 || CHANNEL == 5;
  localparam bit HOST       = CHANNEL == 7;
  localparam bit READS      = !CORE_WRITE;
  localparam bit WRITES     = CORE_WRITE || HOST;
  localparam int DEPTH      = 1 << FIFO_LOG2;

  // work and levels come from the output flops of S4
  logic         load;
  master_work_t order;
  logic         stop;
  logic         core;

  assign load  = work_valid;
  assign order = work;
  assign stop  = stop_level;
  assign core  = core_level;

  // stream fifos

  logic               out_push;
  logic               out_fifo_valid;
  logic [63:0]        out_fifo_data;
  logic [FIFO_LOG2:0] out_level;
  logic               in_fifo_valid;
  logic               in_fifo_ready;
  logic [63:0]        in_fifo_data;
  logic [FIFO_LOG2:0] in_level;
  logic               in_primed;
  logic               in_discard;
  logic               out_take;
  logic               in_take;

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
    assign unused_out     = &{1'b0, out_ready, out_push, out_take, mp_rd_data};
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
      read_tag.kind       = TAG_FETCH;
      read_tag.push       = 1'b0;
      read_tag.generation = 1'b0;
      read_tag.words      = '0;
    end
    if (!WRITES) begin
      write_tag.kind[1]    = 1'b1;
      write_tag.push       = 1'b0;
      write_tag.slot       = '0;
      write_tag.generation = 1'b0;
      write_tag.words      = '0;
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

  // running descriptor

  logic         current_active;
  logic         current_push;
  logic [1:0]   current_slot;
  logic         current_generation;
  logic         current_write;
  logic [23:0]  current_address;
  logic [24:0]  current_end;
  logic         current_started;
  logic         last_write;
  logic [3:0]   data_in_flight;
  logic [FIFO_LOG2+1:0] reserved;
  logic         burst_failed;
  logic         burst_dropped;

  // descriptors taken, in dispatch order
  logic [3:0]   slot_live;
  logic [3:0]   slot_issued;
  logic [2:0]   slot_outstanding [4];
  logic [3:0]   slot_discard;
  logic [3:0]   slot_cut;
  logic [2:0]   completed;
  logic         local_halt;
  logic [1:0]   local_halt_slot;

  logic         mailbox_valid;
  logic         mailbox_write;
  logic [23:0]  mailbox_address;
  logic [4:0]   mailbox_length;
  tag_t         mailbox_tag;
  logic [63:0]  mailbox_word;

  logic         command_valid;
  logic         command_write;
  logic [23:0]  command_address;
  logic [4:0]   command_length;
  tag_t         command_tag_q;
  logic [63:0]  command_word;
  logic [5:0]   supply_left;
  logic         supply_data;

  logic         push_pending;
  logic         push_write;
  logic [23:0]  push_start;
  logic [24:0]  push_end;
  logic         push_issued;
  logic         push_running;
  logic [3:0]   push_outstanding;
  logic [23:0]  push_words;
  logic [3:0]   push_code;

  logic [21:0]  fetch_address_q;

  // next burst

  logic                 transfer_write;
  assign transfer_write = HOST ? current_write : CORE_WRITE;

  logic [5:0]           burst_words;
  logic                 burst_ready;
  logic [5:0]           words_to_block_end;
  logic [FIFO_LOG2+2:0] read_space_needed;
  logic [FIFO_LOG2+1:0] write_committed;
  logic [19:0]          next_block;
  logic                 in_last_block;
  logic                 burst_last;

  // the buffer is kept as its end word address, so a burst ends at the next
  // 256-byte block or at the end, and every burst after the first is aligned
  assign next_block         = {1'b0, current_address[23:5]} + 20'd1;
  assign in_last_block      = current_end[24:5] == {1'b0, current_address[23:5]};
  assign burst_last         = in_last_block || (current_end[24:5] == next_block && current_end[4:0] == 5'd0);
  assign words_to_block_end = 6'd32 - {1'b0, current_address[4:0]};
  assign burst_words        = in_last_block ? {1'b0, current_end[4:0]} - {1'b0, current_address[4:0]}
                                            : words_to_block_end;
  assign read_space_needed  = {1'b0, out_level} + {1'b0, reserved} + (FIFO_LOG2+3)'(burst_words);
  // a write burst owes its words from its load, so the words of one still in the command
  // register count as owed too
  assign write_committed    = (supply_data ? (FIFO_LOG2+2)'(supply_left) : '0)
                              + (command_valid && command_write && command_tag_q.kind == TAG_DATA
                                 ? (FIFO_LOG2+2)'(command_length) + (FIFO_LOG2+2)'(1) : '0);

  logic request_mailbox;
  logic request_data;
  logic load_command;
  logic loading_data;

  // the burst and its credit are decided a cycle ahead of the load. Until the load the
  // read-side sum of level and reserved words can only fall, the write-side level beyond
  // the owed words can only rise and fewer bursts can be in flight, so an old grant
  // still holds; the cycle after a load or a new descriptor decides afresh and never loads
  logic       credit_ok;
  logic       burst_granted;
  logic [5:0] granted_words;
  logic       granted_last;
  logic [18:0] granted_block;

  always_comb begin
    credit_ok = data_in_flight < 4'd7;
    if (transfer_write)
      credit_ok = credit_ok && (FIFO_LOG2+2)'(in_level) >= write_committed + (FIFO_LOG2+2)'(burst_words);
    else
      credit_ok = credit_ok && read_space_needed <= (FIFO_LOG2+3)'(DEPTH);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      burst_granted <= 1'b0;
      granted_words <= '0;
      granted_last  <= 1'b0;
      granted_block <= '0;
    end else begin
      burst_granted <= current_active && credit_ok && !loading_data && !(load && order.dispatch);
      granted_words <= burst_words;
      granted_last  <= burst_last;
      granted_block <= next_block[18:0];
    end

  assign burst_ready = burst_granted && current_active && !((stop || local_halt) && !current_push)
                       && !(FRAMES && core_in_reset) && !(transfer_write && (!in_primed || in_discard));

  // command register, mailbox first


  // a descriptor word stays in the command word register until it has left
  assign request_mailbox = mailbox_valid && (mailbox_write ? write_tag_room : read_tag_room);
  assign request_data    = burst_ready && (transfer_write ? write_tag_room : read_tag_room);
  assign load_command    = !command_valid && !(supply_left != 6'd0 && !supply_data)
                           && (request_mailbox || request_data);
  assign loading_data    = load_command && !request_mailbox;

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
  assign mp_wr_data  = WRITES && supply_data ? in_fifo_data : command_word;

  // stale words of channels 4 and 5 are dropped once no burst still needs them
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      in_discard <= 1'b0;
    else if (CORE_WRITE && core_in_reset)
      in_discard <= 1'b1;
    else if (in_level == '0)
      in_discard <= 1'b0;

  logic in_flush;
  assign in_flush = CORE_WRITE && (core || in_discard) && supply_left == 6'd0
                    && !(command_valid && command_write && command_tag_q.kind == TAG_DATA);
  assign in_take  = (supply_left != 6'd0 && supply_data && mp_wr_ready) || in_flush;
  assign in_ready = in_fifo_ready && !(CORE_WRITE && (core_in_reset || core || in_discard));

  // read returns

  logic data_word;
  logic data_drop;
  assign data_word    = mp_rd_valid && read_tag_valid && read_tag.kind == TAG_DATA;
  assign data_drop    = !read_tag.push && ((FRAMES && (core || core_in_reset)) || slot_discard[read_tag.slot]);
  assign out_push     = READS && data_word && !data_drop;
  assign read_tag_pop = mp_rd_valid && mp_rd_last;
  assign write_tag_pop = mp_wd_valid && write_tag_valid;

  assign out_take  = (out_ready && !(FRAMES && (core_in_reset || core))) || (FRAMES && core);
  assign out_valid = out_fifo_valid && !(FRAMES && (core_in_reset || core));
  assign out_data  = out_fifo_data;

  assign fetch_word    = mp_rd_valid && read_tag_valid && read_tag.kind == TAG_FETCH && !read_tag.walk;
  assign walk_word     = mp_rd_valid && read_tag_valid && read_tag.kind == TAG_FETCH && read_tag.walk;
  assign fetch_slot    = read_tag.slot;
  assign fetch_address = fetch_address_q;

  // completion of data bursts

  logic read_burst_done;
  logic write_burst_done;
  assign read_burst_done  = READS && data_word && mp_rd_last && !read_tag.push;
  assign write_burst_done = mp_wd_valid && write_tag_valid && write_tag.kind == TAG_DATA && !write_tag.push;

  assign read_done       = read_burst_done;
  assign write_done      = write_burst_done;
  assign done_slot       = read_burst_done ? read_tag.slot : write_tag.slot;
  assign done_generation = read_burst_done ? read_tag.generation : write_tag.generation;
  assign done_error      = read_burst_done ? burst_failed || mp_rd_error : mp_wd_error;
  assign done_drop       = read_burst_done && (burst_dropped || data_drop);
  assign done_words      = read_burst_done ? (burst_failed || mp_rd_error || burst_dropped || data_drop ? 6'd0 : read_tag.words)
                                           : (mp_wd_error ? 6'd0 : write_tag.words);

  // descriptor write tokens
  assign retire_token = mp_wd_valid && write_tag_valid && !write_tag.walk
                        && (write_tag.kind == TAG_WRITE_BACK || write_tag.kind == TAG_RELEASE);
  assign walk_token   = mp_wd_valid && write_tag_valid && write_tag.walk && write_tag.kind == TAG_RELEASE;

  // the slot whose bursts complete next in dispatch order
  logic [1:0] complete_slot;
  logic       complete_now;
  assign complete_slot = completed[1:0];
  assign complete_now  = slot_live[complete_slot] && slot_issued[complete_slot]
                         && slot_outstanding[complete_slot] == 3'd0;

  logic [2:0] outstanding_add [4];
  logic [2:0] outstanding_sub [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      outstanding_add[i] = '0;
      outstanding_sub[i] = '0;
    end
    if (loading_data && !current_push)
      outstanding_add[current_slot] = 3'd1;
    if (read_burst_done)
      outstanding_sub[read_tag.slot] = 3'd1;
    if (write_burst_done)
      outstanding_sub[write_tag.slot] = outstanding_sub[write_tag.slot] + 3'd1;
  end

  logic push_read_counted;
  logic push_write_counted;
  assign push_read_counted  = HOST && data_word && mp_rd_last && read_tag.push && !burst_failed && !mp_rd_error;
  assign push_write_counted = HOST && mp_wd_valid && write_tag_valid && write_tag.kind == TAG_DATA
                              && write_tag.push && !mp_wd_error;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      current_active     <= 1'b0;
      current_push       <= 1'b0;
      current_slot       <= '0;
      current_generation <= 1'b0;
      current_write      <= 1'b0;
      current_address    <= '0;
      current_end        <= '0;
      current_started    <= 1'b0;
      last_write         <= 1'b0;
      data_in_flight     <= '0;
      reserved           <= '0;
      burst_failed       <= 1'b0;
      burst_dropped      <= 1'b0;
      slot_live          <= '0;
      slot_issued        <= '0;
      slot_discard       <= '0;
      slot_cut           <= '0;
      for (int i = 0; i < 4; i++)
        slot_outstanding[i] <= '0;
      completed          <= '0;
      local_halt         <= 1'b0;
      local_halt_slot    <= '0;
      mailbox_valid      <= 1'b0;
      mailbox_write      <= 1'b0;
      mailbox_address    <= '0;
      mailbox_length     <= '0;
      mailbox_tag        <= '0;
      mailbox_word       <= '0;
      command_valid      <= 1'b0;
      command_write      <= 1'b0;
      command_address    <= '0;
      command_length     <= '0;
      command_tag_q      <= '0;
      command_word       <= '0;
      supply_left        <= '0;
      supply_data        <= 1'b0;
      push_pending       <= 1'b0;
      push_write         <= 1'b0;
      push_start         <= '0;
      push_end           <= '0;
      push_issued        <= 1'b0;
      push_running       <= 1'b0;
      push_outstanding   <= '0;
      push_words         <= '0;
      push_code          <= '0;
      fetch_address_q    <= '0;
    end else begin
      automatic logic [3:0] in_flight_next = data_in_flight;
      automatic logic [3:0] live_next      = slot_live;
      automatic logic       halt_now       = 1'b0;
      automatic logic [1:0] halt_slot      = 2'd0;

      for (int i = 0; i < 4; i++)
        slot_outstanding[i] <= slot_outstanding[i] + outstanding_add[i] - outstanding_sub[i];

      // descriptors complete in dispatch order, one a cycle, at the edge at
      // which the completion unit writes the row of the last burst
      if (complete_now) begin
        live_next[complete_slot] = 1'b0;
        completed <= completed + 3'd1;
      end

      // work from the processor
      if (load && order.mailbox) begin
        mailbox_valid   <= 1'b1;
        mailbox_write   <= order.mailbox_write;
        mailbox_address <= order.mailbox_address;
        mailbox_length  <= order.mailbox_length;
        mailbox_tag     <= order.mailbox_tag;
        mailbox_word    <= order.mailbox_word;
        if (order.mailbox_tag.kind == TAG_FETCH && !order.mailbox_tag.walk)
          fetch_address_q <= order.mailbox_address[23:2];
      end
      if (load && order.halt_taken)
        local_halt <= 1'b0;
      if (HOST && load && order.push) begin
        push_pending     <= 1'b1;
        push_write       <= order.push_write;
        push_start       <= order.push_start;
        push_end         <= order.push_end;
        push_issued      <= 1'b0;
        push_words       <= '0;
        push_code        <= CODE_NONE;
      end

      // a dispatch that reaches a halted master is refused, so its slot retires without a write-back
      if (load && order.dispatch) begin
        live_next[order.dispatch_slot] = 1'b1;
        slot_issued[order.dispatch_slot]  <= 1'b1;
        slot_discard[order.dispatch_slot] <= 1'b0;
        slot_cut[order.dispatch_slot]     <= 1'b0;
        if (local_halt)
          slot_discard[order.dispatch_slot] <= 1'b1;
        else if (!order.skip) begin
          slot_issued[order.dispatch_slot] <= 1'b0;
          current_active     <= 1'b1;
          current_push       <= 1'b0;
          current_slot       <= order.dispatch_slot;
          current_generation <= order.dispatch_generation;
          current_write      <= order.dispatch_write;
          current_address    <= order.dispatch_start;
          current_end        <= order.dispatch_end;
          current_started    <= 1'b0;
          last_write         <= order.dispatch_write;
        end
      end

      // pushed descriptor at a descriptor boundary
      if (HOST && !current_active && push_pending && !(load && order.dispatch)
          && (push_write == last_write || data_in_flight == 4'd0)) begin
        current_active  <= 1'b1;
        current_push    <= 1'b1;
        current_write   <= push_write;
        current_address <= push_start;
        current_end     <= push_end;
        current_started <= 1'b0;
        last_write      <= push_write;
        push_pending    <= 1'b0;
        push_running    <= 1'b1;
      end

      // command register and write data
      if (command_accepted) begin
        command_valid <= 1'b0;
        if (command_write) begin
          supply_left <= 6'(command_length) + 6'd1;
          supply_data <= command_tag_q.kind == TAG_DATA;
        end
      end
      if (mp_wr_valid && mp_wr_ready)
        supply_left <= supply_left - 6'd1;

      if (load_command) begin
        command_valid <= 1'b1;
        if (request_mailbox) begin
          mailbox_valid   <= 1'b0;
          command_write   <= mailbox_write;
          command_address <= mailbox_address;
          command_length  <= mailbox_length;
          command_tag_q   <= mailbox_tag;
          command_word    <= mailbox_word;
        end else begin
          command_write   <= transfer_write;
          command_address <= current_address;
          command_length  <= 5'(granted_words - 6'd1);
          command_tag_q   <= '{kind: TAG_DATA, walk: 1'b0, push: current_push, slot: current_slot,
                               generation: current_generation, words: granted_words};
        end
      end

      if (loading_data) begin
        current_address <= {granted_block, 5'd0};
        current_started <= 1'b1;
        in_flight_next  = in_flight_next + 4'd1;
        if (granted_last) begin
          current_active <= 1'b0;
          current_push   <= 1'b0;
          if (current_push)
            push_issued <= 1'b1;
          else
            slot_issued[current_slot] <= 1'b1;
        end
        if (current_push)
          push_outstanding <= push_outstanding + 4'd1;
      end

      // stop at a burst boundary; a descriptor without a burst retires without a write-back
      if ((stop || local_halt) && current_active && !current_push && !loading_data
          && !(load && order.dispatch)) begin
        current_active <= 1'b0;
        slot_issued[current_slot] <= 1'b1;
        if (!current_started)
          slot_discard[current_slot] <= 1'b1;
        else
          slot_cut[current_slot] <= 1'b1;
      end

      // read data
      if (READS && data_word) begin
        reserved <= reserved - (FIFO_LOG2+2)'(1) + (loading_data && !transfer_write ? (FIFO_LOG2+2)'(granted_words) : '0);
        if (mp_rd_last) begin
          in_flight_next = in_flight_next - 4'd1;
          burst_failed   <= 1'b0;
          burst_dropped  <= 1'b0;
        end else begin
          if (mp_rd_error)
            burst_failed <= 1'b1;
          if (data_drop)
            burst_dropped <= 1'b1;
        end
        if (read_tag.push) begin
          if (mp_rd_error)
            push_code <= CODE_MEMORY_ERROR;
          if (mp_rd_last)
            push_outstanding <= push_outstanding - 4'd1 + (loading_data && current_push ? 4'd1 : 4'd0);
        end else if (mp_rd_error && !slot_discard[read_tag.slot]) begin
          halt_now  = 1'b1;
          halt_slot = read_tag.slot;
        end
      end else if (loading_data && !transfer_write) begin
        reserved <= reserved + (FIFO_LOG2+2)'(granted_words);
      end

      // write-done tokens of data bursts
      if (mp_wd_valid && write_tag_valid && write_tag.kind == TAG_DATA) begin
        in_flight_next = in_flight_next - 4'd1;
        if (write_tag.push) begin
          if (mp_wd_error)
            push_code <= CODE_MEMORY_ERROR;
          push_outstanding <= push_outstanding - 4'd1 + (loading_data && current_push ? 4'd1 : 4'd0);
        end else if (mp_wd_error && !slot_discard[write_tag.slot]) begin
          halt_now  = 1'b1;
          halt_slot = write_tag.slot;
        end
      end

      if (push_read_counted)
        push_words <= push_words + 24'(read_tag.words);
      else if (push_write_counted)
        push_words <= push_words + 24'(write_tag.words);
      if (HOST && push_running && push_issued && push_outstanding == 4'd0 && !current_push)
        push_running <= 1'b0;

      // a local halt discards every slot taken after the failing one
      if (halt_now && !local_halt) begin
        local_halt      <= 1'b1;
        local_halt_slot <= halt_slot;
        for (int i = 0; i < 4; i++)
          if (2'(i) != halt_slot && live_next[i])
            slot_discard[i] <= 1'b1;
      end

      slot_live      <= live_next;
      data_in_flight <= in_flight_next;
    end

  assign push_done = HOST && push_running && push_issued && push_outstanding == 4'd0 && !current_push;

  // status toward the processor, from flops

  logic drained_now;
  assign drained_now = !current_active && data_in_flight == 4'd0 && !command_valid && !mailbox_valid
                       && supply_left == 6'd0 && slot_live == 4'd0 && !in_discard
                       && !(core && (out_level != '0 || in_level != '0));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      status <= '0;
    else begin
      status.idle          <= !current_active && !(HOST && (push_pending || load && order.push));
      status.mailbox_empty <= !mailbox_valid;
      status.in_flight     <= data_in_flight != 4'd0;
      status.last_write    <= last_write;
      status.completed     <= completed;
      status.discard       <= slot_discard;
      status.cut           <= slot_cut;
      status.halted        <= local_halt;
      status.halt_slot     <= local_halt_slot;
      status.drained       <= drained_now;
      status.push_waiting  <= HOST && (push_pending || push_running || (load && order.push));
      status.push_words    <= HOST ? push_words : '0;
      status.push_code     <= HOST ? push_code : '0;
    end

  assign stream_level = {8'(in_level), 8'(out_level)};

`ifndef SYNTHESIS
  // a grant a cycle old must still hold at the load
  logic checking;

  initial checking = 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      checking <= 1'b0;
    else
      checking <= 1'b1;

  always_ff @(posedge clk) if (checking && loading_data) begin
    if (transfer_write && (FIFO_LOG2+2)'(in_level) < write_committed + (FIFO_LOG2+2)'(granted_words))
      $error("dma_master %0d: write burst loaded without its words in the fifo", CHANNEL);
    if (!transfer_write && {1'b0, out_level} + {1'b0, reserved} + (FIFO_LOG2+3)'(granted_words)
                           > (FIFO_LOG2+3)'(DEPTH))
      $error("dma_master %0d: read burst loaded without room in the fifo", CHANNEL);
    if (granted_words != burst_words || granted_last != burst_last)
      $error("dma_master %0d: burst loaded with a size decided for another address", CHANNEL);
  end
`endif

endmodule
