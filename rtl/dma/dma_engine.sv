module dma_engine
  import dma_pkg::*;
(
  input  logic              clk_sys,
  input  logic              rst_sys_n,

  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [15:0]       cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_done,
  output logic [31:0]       cfg_rdata,
  output logic              cfg_error,

  output logic [3:0]        core_rd_valid,
  input  logic [3:0]        core_rd_ready,
  output logic [3:0][63:0]  core_rd_data,
  input  logic [1:0]        core_wr_valid,
  output logic [1:0]        core_wr_ready,
  input  logic [1:0][63:0]  core_wr_data,
  output logic              display_valid,
  input  logic              display_ready,
  output logic [63:0]       display_data,
  output logic              host_rd_valid,
  input  logic              host_rd_ready,
  output logic [63:0]       host_rd_data,
  input  logic              host_wr_valid,
  output logic              host_wr_ready,
  input  logic [63:0]       host_wr_data,
  input  logic              core_in_reset,
  output logic [31:0]       display_frame_tag,
  input  logic              display_vblank,

  output logic [7:0]        mp_cmd_valid,
  input  logic [7:0]        mp_cmd_ready,
  output logic [7:0]        mp_cmd_write,
  output logic [7:0][23:0]  mp_cmd_addr,
  output logic [7:0][4:0]   mp_cmd_len,
  output logic [7:0]        mp_wr_valid,
  input  logic [7:0]        mp_wr_ready,
  output logic [7:0][63:0]  mp_wr_data,
  input  logic [7:0]        mp_rd_valid,
  input  logic [7:0][63:0]  mp_rd_data,
  input  logic [7:0]        mp_rd_last,
  input  logic [7:0]        mp_rd_error,
  input  logic [7:0]        mp_wd_valid,
  input  logic [7:0]        mp_wd_error,

  output logic [7:0]        trace_valid,
  output logic [7:0][2:0]   trace_code,
  output logic [7:0][23:0]  trace_payload,
  output logic [7:0][15:0]  stream_level
);

  // register access

  logic        access;
  logic        access_turn;
  logic [2:0]  access_channel;
  logic [7:0]  reg_write;
  logic [31:0] reg_rdata   [8];
  logic        reg_refused [8];
  logic [7:0]  reg_status  [8];
  logic [31:0] shared_rdata;
  logic [21:0] turn_pointer;
  logic [21:0] fetch_pointers [8];
  logic [31:0] frame_tags     [8];
  logic        count_pending;
  logic        clearing;
  logic [2:0]  turn_channel;
  logic [21:0] frame_head;

  // staged request
  logic        request_valid;
  logic        request_write;
  logic [5:0]  request_index;
  logic [31:0] request_wdata;
  logic [7:0]  request_channel;
  logic        request_window_ok;

  // the interconnect holds cfg_valid through the cycle of cfg_done, so the
  // staged copy is cleared there to avoid a second access
  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      request_valid     <= 1'b0;
      request_write     <= 1'b0;
      request_index     <= '0;
      request_wdata     <= '0;
      access_channel    <= '0;
      request_channel   <= '0;
      request_window_ok <= 1'b0;
    end else begin
      request_valid     <= cfg_valid && !cfg_done;
      request_write     <= cfg_write;
      request_index     <= cfg_addr[7:2];
      request_wdata     <= cfg_wdata;
      access_channel    <= cfg_addr[10:8];
      request_channel   <= 8'(1) << cfg_addr[10:8];
      request_window_ok <= cfg_addr[15:11] == 5'd0 && cfg_addr[1:0] == 2'd0;
    end

  // channels 0 to 5 are accessed in their frame-start turn
  assign access_turn = access_channel > 3'd5 || access_channel == turn_channel;
  assign access      = request_valid && !cfg_done && !count_pending && !clearing && access_turn;

  always_comb
    for (int channel = 0; channel < 8; channel++)
      reg_write[channel] = access && request_write && request_window_ok && request_channel[channel]
                           && !reg_refused[channel];

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      cfg_done  <= 1'b0;
      cfg_rdata <= '0;
      cfg_error <= 1'b0;
    end else begin
      cfg_done <= access;
      if (access) begin
        cfg_error <= !request_window_ok || reg_refused[access_channel];
        cfg_rdata <= request_window_ok && !request_write && !reg_refused[access_channel]
                     ? shared_rdata : '0;
      end
    end

  // descriptor counts, one row per channel

  logic [7:0]       count_valid;
  logic [7:0]       count_token;
  logic             count_ready;
  logic [7:0][23:0] count_words;
  logic [7:0][3:0]  count_code;
  logic             count_event;
  logic [2:0]       count_channel;
  logic [23:0]      event_words;
  logic [3:0]       event_code;
  logic [2:0]       pending_channel;
  logic [23:0]      pending_words;
  logic [3:0]       pending_code;
  logic [2:0]       clear_row;
  logic [2:0]       count_address;
  logic [65:0]      count_row [8];
  logic [65:0]      count_old;
  logic [65:0]      count_new;

  // a pushed descriptor waits for a cycle without a write-back token
  assign count_ready = !(|count_token);
  assign count_event = |count_valid;

  always_comb begin
    count_channel = '0;
    event_words   = '0;
    event_code    = '0;
    for (int channel = 0; channel < 8; channel++)
      if (count_valid[channel]) begin
        count_channel = count_channel | 3'(channel);
        event_words   = event_words | count_words[channel];
        event_code    = event_code | count_code[channel];
      end
  end

  // an update is applied a cycle after its token, and register accesses wait
  // in that cycle, so that a read sees counts and flags of one cycle
  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      count_pending   <= 1'b0;
      pending_channel <= '0;
      pending_words   <= '0;
      pending_code    <= '0;
    end else begin
      count_pending   <= count_event;
      pending_channel <= count_channel;
      pending_words   <= event_words;
      pending_code    <= event_code;
    end

  // rows hold {written, code, byte count bits 31:3, descriptor count} and are
  // zeroed one a cycle after reset, with register accesses held off meanwhile
  assign count_address = count_pending ? pending_channel : access_channel;
  assign count_old     = clearing ? '0 : count_row[count_address];
  assign count_new     = {count_pending, pending_code, count_old[60:32] + 29'(pending_words),
                          count_old[31:0] + 32'(count_pending)};

  always_ff @(posedge clk_sys)
    if (count_pending || clearing)
      count_row[clearing ? clear_row : pending_channel] <= count_new;

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      clearing  <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 3'd1;
      if (clear_row == 3'd7)
        clearing <= 1'b0;
    end

  // fields are selected by channel first, and channels 0 to 5 are read in
  // their frame-start turn, so their fetch pointer is the one of the turn
  logic [7:0]  access_status;
  logic [21:0] access_next;
  logic [31:0] access_tag;

  assign access_status = reg_status[access_channel];
  assign access_tag    = frame_tags[access_channel];
  assign access_next   = access_channel > 3'd5 ? fetch_pointers[access_channel] : turn_pointer;

  always_comb
    case (request_index)
      REG_CONTROL:     shared_rdata = {31'd0, access_status[0]};
      REG_STATUS:      shared_rdata = {20'd0, access_status[7:4], 5'd0, access_status[3:1]};
      REG_NEXT:        shared_rdata = {5'd0, access_next, 5'd0};
      REG_FRAME_TAG:   shared_rdata = access_tag;
      REG_DESC_COUNT:  shared_rdata = count_old[31:0];
      REG_BYTE_COUNT:  shared_rdata = {count_old[60:32], 3'd0};
      REG_LAST_STATUS: shared_rdata = count_old[65] ? status_word(count_old[64:61]) : '0;
      REG_FRAME_HEAD:  shared_rdata = access_channel > 3'd5 ? '0 : {5'd0, frame_head, 5'd0};
      default:         shared_rdata = reg_rdata[7];
    endcase

  // frame pairs of channels 4 and 5

  logic [7:0]       frame_done;
  logic [7:0][31:0] frame_tag;
  logic [7:0]       drained;
  logic [7:0]       core_abort;
  logic             rewind;
  logic [1:0]       frames_forward;
  logic [1:0]       frames_backward;
  logic             frame_pair_done;
  logic             frame_pair_pending;
  logic             restart;
  logic             head_tag_valid;

  assign frame_pair_pending = frames_forward != 2'd0 && frames_backward != 2'd0;

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      frames_forward  <= '0;
      frames_backward <= '0;
      frame_pair_done <= 1'b0;
      head_tag_valid  <= 1'b0;
    end else begin
      frame_pair_done <= frame_pair_pending;
      frames_forward  <= frames_forward + 2'(frame_done[4]) - 2'(frame_pair_pending);
      frames_backward <= frames_backward + 2'(frame_done[5]) - 2'(frame_pair_pending);

      // a frame that only one output channel finished before a core reset is run again
      if (rewind) begin
        frames_forward  <= '0;
        frames_backward <= '0;
      end
      if (frame_done[4])
        head_tag_valid <= 1'b1;
    end

  // channels 0 to 5 restart together, once a pending frame pair has been counted
  assign restart = &drained[5:0] && !frame_pair_pending && !frame_pair_done && frame_done[5:4] == 2'b00;
  assign rewind  = restart && !core_in_reset && |core_abort[5:0];

  assign display_frame_tag = frame_tag[4];

  // channels

  logic [7:0]       out_valid;
  logic [7:0]       out_ready;
  logic [7:0][63:0] out_data;
  logic [7:0]       in_valid;
  logic [7:0]       in_ready;
  logic [7:0][63:0] in_data;

  always_comb begin
    out_ready = '0;
    in_valid  = '0;
    in_data   = '0;
    out_ready[3:0] = core_rd_ready;
    out_ready[6]   = display_ready;
    out_ready[7]   = host_rd_ready;
    in_valid[5:4]  = core_wr_valid;
    in_data[4]     = core_wr_data[0];
    in_data[5]     = core_wr_data[1];
    in_valid[7]    = host_wr_valid;
    in_data[7]     = host_wr_data;
  end

  assign core_rd_valid   = out_valid[3:0];
  assign core_rd_data[0] = out_data[0];
  assign core_rd_data[1] = out_data[1];
  assign core_rd_data[2] = out_data[2];
  assign core_rd_data[3] = out_data[3];
  assign core_wr_ready   = in_ready[5:4];
  assign display_valid   = out_valid[6];
  assign display_data    = out_data[6];
  assign host_rd_valid   = out_valid[7];
  assign host_rd_data    = out_data[7];
  assign host_wr_ready   = in_ready[7];

  logic unused_channel_outputs;
  assign unused_channel_outputs = &{1'b0, frame_done[7:6], frame_done[3:0], reg_rdata[0], reg_rdata[1], reg_rdata[2],
                                    reg_rdata[3], reg_rdata[4], reg_rdata[5], reg_rdata[6],
                                    drained[7:6], core_abort[7:6], out_valid[5:4], out_data[5:4], in_ready[6], in_ready[3:0]};

  // descriptors, checked and stored once for all channels

  logic [7:0]       fetch_word;
  logic [7:0]       check_control;
  logic [3:0]       check_code;
  logic             check_to_memory;
  logic [21:0]      check_next;
  logic [7:0]       alloc_valid;
  logic [7:0][1:0]  alloc_slot;
  logic [7:0][21:0] alloc_address;
  logic [21:0]      alloc_descriptor;
  logic [7:0]       table_request;
  logic [7:0][2:0]  table_row;
  logic [7:0]       table_grant;
  logic [7:0]       table_response;
  logic [71:0]      table_data;

  dma_descriptor_table u_descriptor_table (
    .clk             (clk_sys),
    .rst_n           (rst_sys_n),
    .fetch_word      (fetch_word),
    .mp_rd_last      (mp_rd_last),
    .mp_rd_data      (mp_rd_data),
    .check_control   (check_control),
    .check_code      (check_code),
    .check_to_memory (check_to_memory),
    .check_next      (check_next),
    .alloc_valid     (alloc_valid),
    .alloc_slot      (alloc_slot),
    .alloc_address   (alloc_address),
    .alloc_descriptor (alloc_descriptor),
    .table_request   (table_request),
    .table_row       (table_row),
    .table_grant     (table_grant),
    .table_response  (table_response),
    .table_data      (table_data)
  );

  // frame starts of channels 0 to 5

  logic [7:0]       start_write;
  logic [7:0][1:0]  start_slot;
  logic [7:0][1:0]  frame_base;
  logic [7:0][2:0]  frame_count;
  logic [7:0][2:0]  frame_events;
  logic [5:0]       frame_turn;
  logic [5:0]       fetch_turn;
  logic             fetch_held;
  logic [21:0]      frame_oldest;
  logic [21:0]      frame_entry;

  dma_frame_starts u_frame_starts (
    .clk              (clk_sys),
    .rst_n            (rst_sys_n),
    .start_write      (start_write[5:0]),
    .start_slot       (start_slot[5:0]),
    .start_descriptor (alloc_descriptor),
    .fetch_pointer    (alloc_address[5:0]),
    .frame_base       (frame_base[5:0]),
    .frame_count      (frame_count[5:0]),
    .frame_events     (frame_events[5:0]),
    .frame_turn       (frame_turn),
    .turn_channel     (turn_channel),
    .fetch_turn       (fetch_turn),
    .fetch_held       (fetch_held),
    .frame_oldest     (frame_oldest),
    .frame_entry      (frame_entry),
    .frame_head       (frame_head),
    .turn_pointer     (turn_pointer)
  );

  logic unused_frames;
  assign unused_frames = &{1'b0, start_write[7:6], start_slot[7:6], frame_base[7:6], frame_count[7:6],
                           frame_events[7:6]};

  always_comb
    for (int channel = 0; channel < 8; channel++) begin
      fetch_pointers[channel] = alloc_address[channel];
      frame_tags[channel]     = frame_tag[channel];
    end

  for (genvar channel = 0; channel < 8; channel++) begin : g_channel
    dma_channel #(.CHANNEL(channel)) u_channel (
      .clk             (clk_sys),
      .rst_n           (rst_sys_n),
      .reg_write       (reg_write[channel]),
      .reg_writing     (request_write),
      .reg_index       (request_index),
      .reg_wdata       (request_wdata),
      .reg_rdata       (reg_rdata[channel]),
      .reg_refused     (reg_refused[channel]),
      .reg_status      (reg_status[channel]),
      .out_valid       (out_valid[channel]),
      .out_ready       (out_ready[channel]),
      .out_data        (out_data[channel]),
      .in_valid        (in_valid[channel]),
      .in_ready        (in_ready[channel]),
      .in_data         (in_data[channel]),
      .core_in_reset   (core_in_reset),
      .restart         (restart),
      .drained         (drained[channel]),
      .core_abort      (core_abort[channel]),
      .frame_pair_done (frame_pair_done),
      .frame_done      (frame_done[channel]),
      .frame_tag       (frame_tag[channel]),
      .count_valid     (count_valid[channel]),
      .count_token     (count_token[channel]),
      .count_ready     (count_ready),
      .count_words     (count_words[channel]),
      .count_code      (count_code[channel]),
      .frame_turn      (channel < 6 && frame_turn[channel % 6]),
      .fetch_turn      (channel < 6 && fetch_turn[channel % 6]),
      .fetch_held      (fetch_held),
      .frame_oldest    (frame_oldest),
      .frame_entry     (frame_entry),
      .start_write     (start_write[channel]),
      .start_slot      (start_slot[channel]),
      .frame_base      (frame_base[channel]),
      .frame_count     (frame_count[channel]),
      .frame_events    (frame_events[channel]),
      .head_tag_valid  (head_tag_valid),
      .head_tag        (frame_tag[4]),
      .display_vblank  (display_vblank),
      .fetch_word      (fetch_word[channel]),
      .check_control   (check_control),
      .check_code      (check_code),
      .check_to_memory (check_to_memory),
      .check_next      (check_next),
      .alloc_valid     (alloc_valid[channel]),
      .alloc_slot      (alloc_slot[channel]),
      .alloc_address   (alloc_address[channel]),
      .table_request   (table_request[channel]),
      .table_row       (table_row[channel]),
      .table_grant     (table_grant[channel]),
      .table_response  (table_response[channel]),
      .table_data      (table_data),
      .mp_cmd_valid    (mp_cmd_valid[channel]),
      .mp_cmd_ready    (mp_cmd_ready[channel]),
      .mp_cmd_write    (mp_cmd_write[channel]),
      .mp_cmd_addr     (mp_cmd_addr[channel]),
      .mp_cmd_len      (mp_cmd_len[channel]),
      .mp_wr_valid     (mp_wr_valid[channel]),
      .mp_wr_ready     (mp_wr_ready[channel]),
      .mp_wr_data      (mp_wr_data[channel]),
      .mp_rd_valid     (mp_rd_valid[channel]),
      .mp_rd_data      (mp_rd_data[channel]),
      .mp_rd_last      (mp_rd_last[channel]),
      .mp_rd_error     (mp_rd_error[channel]),
      .mp_wd_valid     (mp_wd_valid[channel]),
      .mp_wd_error     (mp_wd_error[channel]),
      .trace_valid     (trace_valid[channel]),
      .trace_code      (trace_code[channel]),
      .trace_payload   (trace_payload[channel]),
      .stream_level    (stream_level[channel])
    );
  end

endmodule
