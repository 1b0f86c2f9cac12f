// Stands in for the real flowref_system in the I/O pack test. flowref_top,
// sdram_phy and usb_fifo_port are the design's own, so every pad keeps its
// I/O cell, while a few flops per clock replace the rest of the system.
module flowref_system (
  input  logic        clk_mem,
  input  logic        clk_sys,
  input  logic        clk_core,
  input  logic        clk_pix,
  input  logic        clk_usb,
  input  logic        pll_a_locked,
  input  logic        pll_b_locked,
  input  logic        pll_c_locked,
  input  logic        button_reset_n,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  output logic [31:0] sdram_dq_out,
  output logic [31:0] sdram_dq_oe,
  input  logic [31:0] sdram_dq_in,
  output logic [7:0]  usb_d_out,
  output logic [7:0]  usb_d_oe,
  input  logic [7:0]  usb_d_in,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic [7:0]  video_r,
  output logic [7:0]  video_g,
  output logic [7:0]  video_b,
  output logic        video_hsync,
  output logic        video_vsync,
  output logic        video_de,
  output logic [3:0]  led,
  output logic        trace_trigger
);

  // resets
  logic rst_mem_n, rst_sys_n, rst_core_n, rst_pix_n, rst_usb_n;

  reset_sync u_reset_mem  (.clk(clk_mem),  .arst_n(button_reset_n && pll_a_locked), .rst_n(rst_mem_n));
  reset_sync u_reset_sys  (.clk(clk_sys),  .arst_n(button_reset_n && pll_a_locked), .rst_n(rst_sys_n));
  reset_sync u_reset_core (.clk(clk_core), .arst_n(button_reset_n && pll_a_locked), .rst_n(rst_core_n));
  reset_sync u_reset_pix  (.clk(clk_pix),  .arst_n(button_reset_n && pll_b_locked), .rst_n(rst_pix_n));
  reset_sync u_reset_usb  (.clk(clk_usb),  .arst_n(button_reset_n && pll_c_locked), .rst_n(rst_usb_n));

  // sdram pads
  logic [63:0] mem_pattern;
  logic [31:0] mem_dq_in;
  logic        mem_folded;

  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) mem_pattern <= 64'h1;
    else            mem_pattern <= {mem_pattern[62:0], mem_pattern[63] ^ mem_pattern[62] ^ mem_pattern[60] ^ mem_pattern[59]};

  always_ff @(posedge clk_mem)
    mem_folded <= ^mem_dq_in;

  sdram_phy u_phy (
    .clk_mem      (clk_mem),
    .rst_mem_n    (rst_mem_n),
    .cke          (mem_pattern[0]),
    .cs_n         (mem_pattern[1]),
    .ras_n        (mem_pattern[2]),
    .cas_n        (mem_pattern[3]),
    .we_n         (mem_pattern[4]),
    .ba           (mem_pattern[6:5]),
    .a            (mem_pattern[19:7]),
    .dqm          (mem_pattern[23:20]),
    .dq_out       (mem_pattern[55:24]),
    .dq_oe        (mem_pattern[56]),
    .dq_in        (mem_dq_in),
    .sdram_cke    (sdram_cke),
    .sdram_cs_n   (sdram_cs_n),
    .sdram_ras_n  (sdram_ras_n),
    .sdram_cas_n  (sdram_cas_n),
    .sdram_we_n   (sdram_we_n),
    .sdram_ba     (sdram_ba),
    .sdram_a      (sdram_a),
    .sdram_dqm    (sdram_dqm),
    .sdram_dq_out (sdram_dq_out),
    .sdram_dq_oe  (sdram_dq_oe),
    .sdram_dq_in  (sdram_dq_in)
  );

  // usb pads
  logic [31:0] usb_pattern;
  logic        usb_rx_valid;
  logic [7:0]  usb_rx_data;
  logic        usb_tx_ready;
  logic        usb_rx_stalled;
  logic        usb_folded;

  always_ff @(posedge clk_usb or negedge rst_usb_n)
    if (!rst_usb_n) usb_pattern <= 32'h1;
    else            usb_pattern <= {usb_pattern[30:0], usb_pattern[31] ^ usb_pattern[21] ^ usb_pattern[1] ^ usb_pattern[0]};

  usb_fifo_port #(.RX_DEPTH_LOG2(5)) u_usb_fifo_port (
    .clk_usb    (clk_usb),
    .rst_usb_n  (rst_usb_n),
    .flush      (usb_pattern[31] && usb_pattern[30] && usb_pattern[29]),
    .usb_d_out  (usb_d_out),
    .usb_d_oe   (usb_d_oe),
    .usb_d_in   (usb_d_in),
    .usb_rxf_n  (usb_rxf_n),
    .usb_txe_n  (usb_txe_n),
    .usb_rd_n   (usb_rd_n),
    .usb_wr_n   (usb_wr_n),
    .usb_oe_n   (usb_oe_n),
    .rx_valid   (usb_rx_valid),
    .rx_data    (usb_rx_data),
    .rx_level   (usb_pattern[13:8]),
    .tx_valid   (usb_pattern[3]),
    .tx_ready   (usb_tx_ready),
    .tx_data    (usb_pattern[23:16]),
    .rx_stalled (usb_rx_stalled)
  );

  always_ff @(posedge clk_usb)
    usb_folded <= ^{usb_rx_valid, usb_rx_data, usb_tx_ready, usb_rx_stalled};

  // video
  logic [26:0] pix_pattern;

  always_ff @(posedge clk_pix or negedge rst_pix_n)
    if (!rst_pix_n) pix_pattern <= 27'h1;
    else            pix_pattern <= {pix_pattern[25:0], pix_pattern[26] ^ pix_pattern[4] ^ pix_pattern[1] ^ pix_pattern[0]};

  assign {video_r, video_g, video_b, video_hsync, video_vsync, video_de} = pix_pattern;

  // board outputs
  logic [7:0] sys_count;
  logic [7:0] core_count;

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) sys_count <= '0;
    else            sys_count <= sys_count + 1'b1;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) core_count <= '0;
    else             core_count <= core_count + 1'b1;

  assign led           = {core_count[7], sys_count[7], usb_folded, mem_folded};
  assign trace_trigger = core_count[6] ^ sys_count[6];

endmodule
