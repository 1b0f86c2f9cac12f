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

  // staged register request

  logic        request_valid;
  logic        request_write;
  logic [5:0]  request_index;
  logic [31:0] request_wdata;
  logic [2:0]  request_channel;
  logic        request_window_ok;
  logic        commit;

  // the request is staged afresh every cycle, so it lapses once the interconnect has
  // dropped cfg_valid at its time-out; cfg_valid is held through the cycle of cfg_done,
  // so the commit and that cycle clear it to avoid a second access
  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      request_valid     <= 1'b0;
      request_write     <= 1'b0;
      request_index     <= '0;
      request_wdata     <= '0;
      request_channel   <= '0;
      request_window_ok <= 1'b0;
    end else begin
      request_valid     <= cfg_valid && !cfg_done && !commit;
      request_write     <= cfg_write;
      request_index     <= cfg_addr[7:2];
      request_wdata     <= cfg_wdata;
      request_channel   <= cfg_addr[10:8];
      request_window_ok <= cfg_addr[15:11] == 5'd0 && cfg_addr[1:0] == 2'd0;
    end

  // masters

  master_status_t [7:0] master_status;
  logic [7:0]           retire_token;
  logic [7:0]           walk_token;
  logic [7:0]           push_done;
  logic [7:0]           work_valid;
  master_work_t         work;
  logic [7:0]           stop_level;
  logic [7:0]           core_level;
  logic [7:0]           fetch_word;
  logic [7:0]           walk_word;
  logic [7:0][1:0]      fetch_slot;
  logic [7:0][21:0]     fetch_address;
  logic [7:0]           read_done;
  logic [7:0]           write_done;
  logic [7:0][1:0]      done_slot;
  logic [7:0]           done_generation;
  logic [7:0][5:0]      done_words;
  logic [7:0]           done_error;
  logic [7:0]           done_drop;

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
  assign unused_channel_outputs = &{1'b0, out_valid[5:4], out_data[5:4], in_ready[6], in_ready[3:0],
                                    push_done[6:0]};

  for (genvar channel = 0; channel < 8; channel++) begin : g_master
    dma_master #(.CHANNEL(channel)) u_master (
      .clk             (clk_sys),
      .rst_n           (rst_sys_n),
      .work_valid      (work_valid[channel]),
      .work            (work),
      .stop_level      (stop_level[channel]),
      .core_level      (core_level[channel]),
      .status          (master_status[channel]),
      .retire_token    (retire_token[channel]),
      .walk_token      (walk_token[channel]),
      .push_done       (push_done[channel]),
      .out_valid       (out_valid[channel]),
      .out_ready       (out_ready[channel]),
      .out_data        (out_data[channel]),
      .in_valid        (in_valid[channel]),
      .in_ready        (in_ready[channel]),
      .in_data         (in_data[channel]),
      .core_in_reset   (core_in_reset),
      .fetch_word      (fetch_word[channel]),
      .walk_word       (walk_word[channel]),
      .fetch_slot      (fetch_slot[channel]),
      .fetch_address   (fetch_address[channel]),
      .read_done       (read_done[channel]),
      .write_done      (write_done[channel]),
      .done_slot       (done_slot[channel]),
      .done_generation (done_generation[channel]),
      .done_words      (done_words[channel]),
      .done_error      (done_error[channel]),
      .done_drop       (done_drop[channel]),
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
      .stream_level    (stream_level[channel])
    );
  end

  // descriptors, captured and checked once for all channels

  logic [7:0]  fetch_returned;
  logic [7:0]  walk_returned;
  logic [6:0]  table_row;
  logic [71:0] table_data;

  dma_descriptor_table u_descriptor_table (
    .clk            (clk_sys),
    .rst_n          (rst_sys_n),
    .fetch_word     (fetch_word),
    .walk_word      (walk_word),
    .fetch_slot     (fetch_slot),
    .fetch_address  (fetch_address),
    .mp_rd_last     (mp_rd_last),
    .mp_rd_error    (mp_rd_error),
    .mp_rd_data     (mp_rd_data),
    .fetch_returned (fetch_returned),
    .walk_returned  (walk_returned),
    .read_row       (table_row),
    .read_data      (table_data)
  );

  // actual words of every descriptor while its bursts complete

  logic        clearing;
  logic [4:0]  clear_row;
  logic [2:0]  lookup_channel;
  logic [1:0]  lookup_slot;
  logic [26:0] read_row;
  logic [26:0] write_row;

  dma_completion u_completion (
    .clk             (clk_sys),
    .rst_n           (rst_sys_n),
    .clearing        (clearing),
    .clear_row       (clear_row),
    .read_done       (read_done),
    .write_done      (write_done),
    .done_slot       (done_slot),
    .done_generation (done_generation),
    .done_words      (done_words),
    .done_error      (done_error),
    .done_drop       (done_drop),
    .lookup_channel  (lookup_channel),
    .lookup_slot     (lookup_slot),
    .read_row        (read_row),
    .write_row       (write_row)
  );

  // frame pairs of channels 4 and 5, and the restart grants of channels 0 to 5

  logic [2:0]  pair_number;
  logic        pair_step;
  logic [5:0]  pair_current;
  logic [5:0]  drained;
  logic [7:0]  core_abort;
  logic [1:0]  token_waiting;
  logic [1:0]  frame_done;
  logic [1:0]  frames_forward;
  logic [1:0]  frames_backward;
  logic [5:0]  grant;
  logic [5:0]  grant_taken;
  logic        grant_rise;

  logic unused_abort;
  assign unused_abort = &{1'b0, core_abort[7:6]};

  assign pair_step  = frames_forward != 2'd0 && frames_backward != 2'd0;

  // the grants are set once every channel has drained and taken every frame pair, and held
  // until each channel has rewound, so a rewind visit taken by other work is not lost
  assign grant_rise = !core_in_reset && grant == 6'd0 && |core_abort[5:0] && &drained
                      && &pair_current && token_waiting == 2'b00 && frame_done == 2'b00 && !pair_step;

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      pair_number     <= '0;
      frames_forward  <= '0;
      frames_backward <= '0;
      grant           <= '0;
    end else begin
      pair_number     <= pair_number + 3'(pair_step);
      frames_forward  <= frames_forward + 2'(frame_done[0]) - 2'(pair_step);
      frames_backward <= frames_backward + 2'(frame_done[1]) - 2'(pair_step);
      grant           <= grant & ~grant_taken;

      // a frame that only one output channel finished before a core reset is run again
      if (grant_rise) begin
        frames_forward  <= '0;
        frames_backward <= '0;
        grant           <= core_abort[5:0];
      end
      if (core_in_reset)
        grant <= '0;
    end

  // frame tag of channel 4 and the display request latch

  logic        tag_write;
  logic [31:0] tag_value;
  logic        head_tag_valid;
  logic        latch_valid;
  logic        latch_tag_valid;
  logic [31:0] latch_tag;
  logic        latch_taken;
  logic        latch_cancel;

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      display_frame_tag <= '0;
      head_tag_valid    <= 1'b0;
      latch_valid       <= 1'b0;
      latch_tag_valid   <= 1'b0;
      latch_tag         <= '0;
    end else begin
      if (tag_write) begin
        display_frame_tag <= tag_value;
        head_tag_valid    <= 1'b1;
      end
      if (latch_taken)
        latch_valid <= 1'b0;
      if (display_vblank) begin
        latch_valid     <= 1'b1;
        latch_tag_valid <= head_tag_valid;
        latch_tag       <= display_frame_tag;
      end
      if (latch_cancel)
        latch_valid <= 1'b0;
    end

  // the shared descriptor processor

  logic [7:0]  event_valid;
  logic [2:0]  event_code;
  logic [23:0] event_payload;

  dma_processor u_processor (
    .clk               (clk_sys),
    .rst_n             (rst_sys_n),
    .core_in_reset     (core_in_reset),
    .request_valid     (request_valid),
    .request_write     (request_write),
    .request_channel   (request_channel),
    .request_index     (request_index),
    .request_wdata     (request_wdata),
    .request_window_ok (request_window_ok),
    .cfg_valid         (cfg_valid),
    .commit            (commit),
    .cfg_done          (cfg_done),
    .cfg_rdata         (cfg_rdata),
    .cfg_error         (cfg_error),
    .master_status     (master_status),
    .retire_token      (retire_token),
    .walk_token        (walk_token),
    .push_done         (push_done[7]),
    .fetch_returned    (fetch_returned),
    .walk_returned     (walk_returned),
    .work_valid        (work_valid),
    .work              (work),
    .stop_level        (stop_level),
    .core_level        (core_level),
    .table_row         (table_row),
    .table_data        (table_data),
    .clearing          (clearing),
    .clear_row         (clear_row),
    .lookup_channel    (lookup_channel),
    .lookup_slot       (lookup_slot),
    .read_row          (read_row),
    .write_row         (write_row),
    .pair_number       (pair_number),
    .pair_step         (pair_step),
    .pair_current      (pair_current),
    .drained           (drained),
    .core_abort        (core_abort),
    .token_waiting     (token_waiting),
    .frame_done        (frame_done),
    .tag_write         (tag_write),
    .tag_value         (tag_value),
    .grant             (grant),
    .grant_taken       (grant_taken),
    .latch_valid       (latch_valid),
    .latch_tag_valid   (latch_tag_valid),
    .latch_tag         (latch_tag),
    .latch_taken       (latch_taken),
    .latch_cancel      (latch_cancel),
    .trace_valid       (event_valid),
    .trace_code        (event_code),
    .trace_payload     (event_payload)
  );

  // one event bus for all sources
  always_comb
    for (int channel = 0; channel < 8; channel++) begin
      trace_valid[channel]   = event_valid[channel];
      trace_code[channel]    = event_code;
      trace_payload[channel] = event_payload;
    end

endmodule
