module display_scanout (
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic        enable,
  input  logic [23:0] underrun_color,

  input  logic        line_valid,
  input  logic [9:0]  line_token,
  output logic        line_release,

  output logic [8:0]  read_address,
  input  logic [71:0] read_data,

  output logic [7:0]  video_r,
  output logic [7:0]  video_g,
  output logic [7:0]  video_b,
  output logic        video_hsync,
  output logic        video_vsync,
  output logic        video_de,

  output logic        vertical_blank,
  output logic        frame_active,
  output logic        underrun_toggle,
  output logic [9:0]  underrun_line
);

  localparam int H_ACTIVE     = 1280;
  localparam int H_SYNC_START = 1280 + 48;
  localparam int H_SYNC_END   = 1280 + 48 + 32;
  localparam int H_TOTAL      = 1440;
  localparam int V_ACTIVE     = 800;
  localparam int V_SYNC_START = 800 + 3;
  localparam int V_SYNC_END   = 800 + 3 + 6;
  localparam int V_TOTAL      = 823;

  // the next line is decided in the back porch, after the last pixel of this
  // line has left the read pipeline and before the first read of the next
  localparam int H_DECIDE = 1408;

  typedef enum logic [1:0] {
    MODE_BLACK,
    MODE_SHOW,
    MODE_UNDERRUN
  } mode_t;

  // raster counters
  logic [10:0] h_count;
  logic [9:0]  v_count;
  logic [9:0]  next_line;

  always_ff @(posedge clk_pix or negedge rst_pix_n)
    if (!rst_pix_n) begin
      h_count <= '0;
      v_count <= '0;
    end else if (h_count == 11'(H_TOTAL - 1)) begin
      h_count <= '0;
      v_count <= (v_count == 10'(V_TOTAL - 1)) ? '0 : v_count + 1'b1;
    end else begin
      h_count <= h_count + 1'b1;
    end

  assign next_line = (v_count == 10'(V_TOTAL - 1)) ? '0 : v_count + 1'b1;

  // source pixel position, three pixels to a buffer word
  logic [1:0] lane;
  logic [7:0] word;

  always_ff @(posedge clk_pix or negedge rst_pix_n)
    if (!rst_pix_n) begin
      lane <= '0;
      word <= '0;
    end else if (h_count == 11'(H_TOTAL - 1)) begin
      lane <= '0;
      word <= '0;
    end else if (h_count[0]) begin
      lane <= (lane == 2'd2) ? 2'd0 : lane + 1'b1;
      word <= (lane == 2'd2) ? word + 1'b1 : word;
    end

  // line selection
  mode_t      mode;
  logic       line_half;
  logic [8:0] needed;
  logic       head_matches;

  assign head_matches = line_valid && line_token[8:0] == needed;
  assign line_release = line_valid && line_token[8:0] != needed;

  always_ff @(posedge clk_pix or negedge rst_pix_n)
    if (!rst_pix_n) begin
      mode            <= MODE_BLACK;
      line_half       <= 1'b0;
      needed          <= '0;
      frame_active    <= 1'b0;
      underrun_toggle <= 1'b0;
      underrun_line   <= '0;
    end else if (!enable) begin
      mode         <= MODE_BLACK;
      needed       <= '0;
      frame_active <= 1'b0;
    end else begin
      if (h_count == 11'(H_DECIDE)) begin
        line_half <= line_token[9];
        if (next_line == '0) begin
          frame_active <= head_matches;
          mode         <= head_matches ? MODE_SHOW : MODE_BLACK;
        end else if (next_line < 10'(V_ACTIVE) && frame_active) begin
          mode <= head_matches ? MODE_SHOW : MODE_UNDERRUN;
          if (!head_matches) begin
            underrun_toggle <= !underrun_toggle;
            underrun_line   <= next_line;
          end
        end else begin
          mode <= MODE_BLACK;
        end
      end

      // the second display line of a source line hands it back
      if (h_count == 11'(H_ACTIVE) && v_count < 10'(V_ACTIVE) && v_count[0] && frame_active)
        needed <= (v_count == 10'(V_ACTIVE - 1)) ? '0 : 9'(v_count[9:1]) + 1'b1;
    end

  assign read_address = {line_half, word};

  // syncs delayed by the two read cycles
  logic       de0, hsync0, vsync0;
  logic [2:1] de_delay, hsync_delay, vsync_delay;
  logic [1:0] lane1, lane2;
  logic [23:0] pixel2;

  assign de0    = h_count < 11'(H_ACTIVE) && v_count < 10'(V_ACTIVE);
  assign hsync0 = h_count >= 11'(H_SYNC_START) && h_count < 11'(H_SYNC_END);
  assign vsync0 = !(v_count >= 10'(V_SYNC_START) && v_count < 10'(V_SYNC_END));

  always_ff @(posedge clk_pix or negedge rst_pix_n)
    if (!rst_pix_n) begin
      de_delay    <= '0;
      hsync_delay <= '0;
      vsync_delay <= '1;
      lane1       <= '0;
      lane2       <= '0;
    end else begin
      de_delay    <= {de_delay[1], de0};
      hsync_delay <= {hsync_delay[1], hsync0};
      vsync_delay <= {vsync_delay[1], vsync0};
      lane1       <= lane;
      lane2       <= lane1;
    end

  always_comb
    case (lane2)
      2'd0:    pixel2 = read_data[23:0];
      2'd1:    pixel2 = read_data[47:24];
      default: pixel2 = read_data[71:48];
    endcase

  // output registers
  always_ff @(posedge clk_pix or negedge rst_pix_n)
    if (!rst_pix_n) begin
      video_de    <= 1'b0;
      video_hsync <= 1'b0;
      video_vsync <= 1'b1;
      {video_r, video_g, video_b} <= '0;
    end else begin
      video_de    <= de_delay[2];
      video_hsync <= hsync_delay[2];
      video_vsync <= vsync_delay[2];
      if (!de_delay[2])
        {video_r, video_g, video_b} <= '0;
      else if (mode == MODE_SHOW)
        {video_r, video_g, video_b} <= pixel2;
      else if (mode == MODE_UNDERRUN)
        {video_r, video_g, video_b} <= underrun_color;
      else
        {video_r, video_g, video_b} <= '0;
    end

  always_ff @(posedge clk_pix or negedge rst_pix_n)
    if (!rst_pix_n) vertical_blank <= 1'b0;
    else            vertical_blank <= v_count >= 10'(V_ACTIVE);

endmodule
