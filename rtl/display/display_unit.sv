module display_unit (
  input  logic        clk_sys,
  input  logic        rst_sys_n,
  input  logic        clk_pix,
  input  logic        rst_pix_n,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,
  output logic        cfg_error,

  input  logic        display_valid,
  output logic        display_ready,
  input  logic [63:0] display_data,
  input  logic [31:0] display_frame_tag,
  output logic        display_vblank,

  output logic [7:0]  video_r,
  output logic [7:0]  video_g,
  output logic [7:0]  video_b,
  output logic        video_hsync,
  output logic        video_vsync,
  output logic        video_de,

  output logic        underrun_event,
  output logic [9:0]  underrun_line,
  output logic        line_stalled
);

  localparam int SOURCE_WIDTH = 640;
  localparam int SOURCE_LINES = 400;

  logic        enable;
  logic [15:0] color_scale;
  logic [23:0] underrun_color;
  logic        frame_active_sys;

  display_registers u_registers (
    .clk_sys           (clk_sys),
    .rst_sys_n         (rst_sys_n),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_done          (cfg_done),
    .cfg_rdata         (cfg_rdata),
    .cfg_error         (cfg_error),
    .enable            (enable),
    .color_scale       (color_scale),
    .underrun_color    (underrun_color),
    .frame_active      (frame_active_sys),
    .underrun_event    (underrun_event),
    .vblank_event      (display_vblank),
    .display_frame_tag (display_frame_tag)
  );

  // stream words split into pixels
  typedef enum logic [1:0] {
    WRITER_WAIT,
    WRITER_FEED,
    WRITER_DRAIN,
    WRITER_COMMIT
  } writer_state_t;

  writer_state_t writer_state;
  logic          word_held;
  logic          second_pixel;
  logic [63:0]   word_data;
  logic          take_pixel;
  logic [9:0]    pixel_count;
  logic          line_room;

  assign take_pixel    = enable && word_held && writer_state == WRITER_FEED;
  assign display_ready = enable && (!word_held || (take_pixel && second_pixel));

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      word_held    <= 1'b0;
      second_pixel <= 1'b0;
    end else if (display_valid && display_ready) begin
      word_held    <= 1'b1;
      second_pixel <= 1'b0;
    end else if (take_pixel) begin
      word_held    <= !second_pixel;
      second_pixel <= !second_pixel;
    end

  always_ff @(posedge clk_sys)
    if (display_valid && display_ready) word_data <= display_data;

  // color coding
  logic        coded_valid;
  logic        coded_last;
  logic [23:0] coded_color;

  flow_color_coder u_coder (
    .clk       (clk_sys),
    .rst_n     (rst_sys_n),
    .scale     (color_scale),
    .in_valid  (take_pixel),
    .in_last   (pixel_count == 10'(SOURCE_WIDTH - 1)),
    .in_word   (second_pixel ? word_data[63:32] : word_data[31:0]),
    .out_valid (coded_valid),
    .out_last  (coded_last),
    .out_color (coded_color)
  );

  // line writer
  logic       write_half;
  logic [8:0] write_line;
  logic       token_valid;
  logic       token_ready;

  assign line_room    = token_ready;
  assign token_valid  = writer_state == WRITER_COMMIT;
  assign line_stalled = (writer_state == WRITER_WAIT && enable && !line_room) || (token_valid && !token_ready);

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      writer_state <= WRITER_WAIT;
      pixel_count  <= '0;
      write_half   <= 1'b0;
      write_line   <= '0;
    end else begin
      case (writer_state)
        WRITER_WAIT:
          if (enable && line_room) begin
            writer_state <= WRITER_FEED;
            pixel_count  <= '0;
          end
        WRITER_FEED:
          if (take_pixel) begin
            pixel_count <= pixel_count + 1'b1;
            if (pixel_count == 10'(SOURCE_WIDTH - 1)) writer_state <= WRITER_DRAIN;
          end
        WRITER_DRAIN:
          if (coded_valid && coded_last) writer_state <= WRITER_COMMIT;
        default:
          if (token_ready) begin
            writer_state <= WRITER_WAIT;
            write_half   <= !write_half;
            write_line   <= (write_line == 9'(SOURCE_LINES - 1)) ? '0 : write_line + 1'b1;
          end
      endcase
    end

  // three pixels to a buffer word, the earliest in bits 23:0
  logic [1:0]  pack_lane;
  logic [7:0]  pack_word;
  logic [47:0] pack_data;
  logic        buffer_write;
  logic [71:0] buffer_wdata;

  assign buffer_write = coded_valid && (pack_lane == 2'd2 || coded_last);
  assign buffer_wdata = {
    (pack_lane == 2'd2) ? coded_color : 24'd0,
    (pack_lane == 2'd1) ? coded_color : (pack_lane == 2'd2 ? pack_data[47:24] : 24'd0),
    (pack_lane == 2'd0) ? coded_color : pack_data[23:0]
  };

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      pack_lane <= '0;
      pack_word <= '0;
    end else if (coded_valid) begin
      pack_lane <= (pack_lane == 2'd2 || coded_last) ? 2'd0 : pack_lane + 1'b1;
      pack_word <= coded_last ? 8'd0 : (pack_lane == 2'd2 ? pack_word + 1'b1 : pack_word);
    end

  always_ff @(posedge clk_sys)
    if (coded_valid) begin
      if (pack_lane == 2'd0) pack_data[23:0]  <= coded_color;
      if (pack_lane == 2'd1) pack_data[47:24] <= coded_color;
    end

  // two-line buffer
  logic [8:0]  read_address;
  logic [71:0] read_data;

  cell_ram_sdp_512x72 u_line_buffer (
    .clk_w   (clk_sys),
    .en_w    (1'b1),
    .we_w    (buffer_write),
    .addr_w  ({write_half, pack_word}),
    .wdata_w (buffer_wdata),
    .clk_r   (clk_pix),
    .en_r    (1'b1),
    .addr_r  (read_address),
    .rdata_r (read_data)
  );

  // line tokens, buffer half and source line
  logic       line_valid;
  logic [9:0] line_token;
  logic       line_release;
  logic [1:0] token_level;
  logic [1:0] line_level;

  async_fifo #(
    .WIDTH      (10),
    .DEPTH_LOG2 (1)
  ) u_line_crossing (
    .wr_clk   (clk_sys),
    .wr_rst_n (rst_sys_n),
    .wr_valid (token_valid),
    .wr_ready (token_ready),
    .wr_data  ({write_half, write_line}),
    .wr_level (token_level),
    .rd_clk   (clk_pix),
    .rd_rst_n (rst_pix_n),
    .rd_valid (line_valid),
    .rd_ready (line_release),
    .rd_data  (line_token),
    .rd_level (line_level)
  );

  // enable and underrun color toward pix
  logic        enable_pix;
  logic        color_request;
  logic        color_pending;
  logic [23:0] color_transfer;
  logic        color_ack_sys;
  logic        color_request_pix;
  logic        color_seen;
  logic [23:0] underrun_color_pix;

  sync_level u_enable_sync (
    .clk (clk_pix), .rst_n (rst_pix_n), .d (enable), .q (enable_pix)
  );

  // the transfer register changes only while no request is open, and one
  // cycle before its toggle, so it is stable whenever pix samples it
  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      color_request  <= 1'b0;
      color_pending  <= 1'b0;
      color_transfer <= 24'h40_4040;
    end else if (color_pending) begin
      color_request <= !color_request;
      color_pending <= 1'b0;
    end else if (color_request == color_ack_sys && color_transfer != underrun_color) begin
      color_transfer <= underrun_color;
      color_pending  <= 1'b1;
    end

  sync_level u_color_request_sync (
    .clk (clk_pix), .rst_n (rst_pix_n), .d (color_request), .q (color_request_pix)
  );

  always_ff @(posedge clk_pix or negedge rst_pix_n)
    if (!rst_pix_n) begin
      color_seen         <= 1'b0;
      underrun_color_pix <= 24'h40_4040;
    end else if (color_request_pix != color_seen) begin
      color_seen         <= color_request_pix;
      underrun_color_pix <= color_transfer;
    end

  sync_level u_color_ack_sync (
    .clk (clk_sys), .rst_n (rst_sys_n), .d (color_seen), .q (color_ack_sys)
  );

  // scan-out
  logic vertical_blank;
  logic frame_active;
  logic underrun_toggle;
  logic [9:0] underrun_line_pix;

  display_scanout u_scanout (
    .clk_pix         (clk_pix),
    .rst_pix_n       (rst_pix_n),
    .enable          (enable_pix),
    .underrun_color  (underrun_color_pix),
    .line_valid      (line_valid),
    .line_token      (line_token),
    .line_release    (line_release),
    .read_address    (read_address),
    .read_data       (read_data),
    .video_r         (video_r),
    .video_g         (video_g),
    .video_b         (video_b),
    .video_hsync     (video_hsync),
    .video_vsync     (video_vsync),
    .video_de        (video_de),
    .vertical_blank  (vertical_blank),
    .frame_active    (frame_active),
    .underrun_toggle (underrun_toggle),
    .underrun_line   (underrun_line_pix)
  );

  // pix status toward sys
  logic vertical_blank_sys;
  logic vertical_blank_seen;
  logic pix_running_sys;
  logic underrun_toggle_sys;
  logic underrun_toggle_late;
  logic underrun_seen;
  logic [2:0] settle_count;

  sync_level #(.WIDTH(4)) u_status_sync (
    .clk   (clk_sys),
    .rst_n (rst_sys_n),
    .d     ({vertical_blank, frame_active, rst_pix_n, underrun_toggle}),
    .q     ({vertical_blank_sys, frame_active_sys, pix_running_sys, underrun_toggle_sys})
  );

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      vertical_blank_seen <= 1'b0;
      display_vblank      <= 1'b0;
    end else begin
      vertical_blank_seen <= vertical_blank_sys;
      display_vblank      <= enable && vertical_blank_sys && !vertical_blank_seen;
    end

  // a pix reset clears the underrun toggle. The toggle takes one sys stage
  // more than the reset level, so the reset is always seen first and the
  // clearing edge is never counted. The first cycles after a sys reset only
  // pick up the toggle, because its synchronizer starts from zero.
  logic underrun_counted;
  assign underrun_counted = settle_count == 3'd7 && pix_running_sys && underrun_toggle_late != underrun_seen;

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      underrun_toggle_late <= 1'b0;
      underrun_seen        <= 1'b0;
      settle_count         <= '0;
      underrun_event       <= 1'b0;
    end else begin
      underrun_toggle_late <= underrun_toggle_sys;
      if (settle_count != 3'd7) settle_count <= settle_count + 1'b1;
      underrun_seen  <= underrun_toggle_late;
      underrun_event <= underrun_counted;
    end

  // the pix side loads the line with its toggle and holds it for a whole
  // display line, so it has settled long before the toggle is seen here
  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n)
      underrun_line <= '0;
    else if (underrun_counted)
      underrun_line <= underrun_line_pix;

  logic unused;
  assign unused = ^{token_level, line_level};

endmodule
