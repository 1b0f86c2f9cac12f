module flowref_top #(
  parameter int MEM_OUT_PHASE_STEPS = 3,
  parameter int USB_PHASE_STEPS     = 0
) (
  input  logic        clk_ref,
  input  logic        button_reset_n,
  output logic [3:0]  led,
  output logic        trace_trigger,

  output logic [1:0]  sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  output logic        video_clk,
  output logic [7:0]  video_r,
  output logic [7:0]  video_g,
  output logic [7:0]  video_b,
  output logic        video_hsync,
  output logic        video_vsync,
  output logic        video_de,

  input  logic        usb_clkout,
  inout  wire  [7:0]  usb_d,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n
);

  logic clk_mem;
  logic clk_mem_out;
  logic clk_sys;
  logic clk_core;
  logic clk_pix;
  logic clk_usb;
  logic pll_b_feedback;
  logic pll_c_feedback;
  logic pll_a_locked;
  logic pll_b_locked;
  logic pll_c_locked;
  logic unused_pll_a_intlock, unused_pll_a_refclk, unused_pll_a_clkintfb;
  logic unused_pll_b_clkos2, unused_pll_b_clkos3;
  logic unused_pll_b_intlock, unused_pll_b_refclk, unused_pll_b_clkintfb;
  logic unused_pll_c_clkos2, unused_pll_c_clkos3;
  logic unused_pll_c_intlock, unused_pll_c_refclk, unused_pll_c_clkintfb;

  // pll a: 25 MHz in, 500 MHz vco
  // a phase step is an eighth of a vco period, 11.25 degrees of mem_out and
  // 4.5 degrees of usb
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (5),
    .CLKOP_DIV     (4),
    .CLKOS_DIV     (4),
    .CLKOS2_DIV    (8),
    .CLKOS3_DIV    (10),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS3_ENABLE ("ENABLED"),
    .CLKOP_CPHASE  (3),
    .CLKOP_FPHASE  (0),
    .CLKOS_CPHASE  (3 + MEM_OUT_PHASE_STEPS / 8),
    .CLKOS_FPHASE  (MEM_OUT_PHASE_STEPS % 8),
    .CLKOS2_CPHASE (7),
    .CLKOS2_FPHASE (0),
    .CLKOS3_CPHASE (9),
    .CLKOS3_FPHASE (0),
    .FEEDBK_PATH   ("CLKOP")
  ) u_pll_a (
    .CLKI         (clk_ref),
    .CLKFB        (clk_mem),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_mem),
    .CLKOS        (clk_mem_out),
    .CLKOS2       (clk_sys),
    .CLKOS3       (clk_core),
    .LOCK         (pll_a_locked),
    .INTLOCK      (unused_pll_a_intlock),
    .REFCLK       (unused_pll_a_refclk),
    .CLKINTFB     (unused_pll_a_clkintfb)
  );

  // pll b: 5 MHz pfd, 10 MHz feedback on clkop, 710 MHz vco
  EHXPLLL #(
    .CLKI_DIV      (5),
    .CLKFB_DIV     (2),
    .CLKOP_DIV     (71),
    .CLKOS_DIV     (10),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOP_CPHASE  (70),
    .CLKOP_FPHASE  (0),
    .CLKOS_CPHASE  (9),
    .CLKOS_FPHASE  (0),
    .FEEDBK_PATH   ("CLKOP")
  ) u_pll_b (
    .CLKI         (clk_ref),
    .CLKFB        (pll_b_feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (pll_b_feedback),
    .CLKOS        (clk_pix),
    .CLKOS2       (unused_pll_b_clkos2),
    .CLKOS3       (unused_pll_b_clkos3),
    .LOCK         (pll_b_locked),
    .INTLOCK      (unused_pll_b_intlock),
    .REFCLK       (unused_pll_b_refclk),
    .CLKINTFB     (unused_pll_b_clkintfb)
  );

  // pll c: usb clkout on its dedicated input, 600 MHz vco
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (1),
    .CLKOP_DIV     (10),
    .CLKOS_DIV     (10),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOP_CPHASE  (9),
    .CLKOP_FPHASE  (0),
    .CLKOS_CPHASE  (9 + USB_PHASE_STEPS / 8),
    .CLKOS_FPHASE  (USB_PHASE_STEPS % 8),
    .FEEDBK_PATH   ("CLKOP")
  ) u_pll_c (
    .CLKI         (usb_clkout),
    .CLKFB        (pll_c_feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (pll_c_feedback),
    .CLKOS        (clk_usb),
    .CLKOS2       (unused_pll_c_clkos2),
    .CLKOS3       (unused_pll_c_clkos3),
    .LOCK         (pll_c_locked),
    .INTLOCK      (unused_pll_c_intlock),
    .REFCLK       (unused_pll_c_refclk),
    .CLKINTFB     (unused_pll_c_clkintfb)
  );

  // forwarded clocks
  for (genvar i = 0; i < 2; i++) begin : g_sdram_clk
    ODDRX1F u_oddr (
      .D0   (1'b1),
      .D1   (1'b0),
      .SCLK (clk_mem_out),
      .RST  (1'b0),
      .Q    (sdram_clk[i])
    );
  end

  // video clock is inverted so the sink samples mid-way through each pixel
  ODDRX1F u_video_clk (
    .D0   (1'b0),
    .D1   (1'b1),
    .SCLK (clk_pix),
    .RST  (1'b0),
    .Q    (video_clk)
  );

  // pads
  logic [31:0] sdram_dq_out;
  logic [31:0] sdram_dq_oe;
  logic [31:0] sdram_dq_in;
  logic [7:0]  usb_d_out;
  logic [7:0]  usb_d_oe;
  logic [7:0]  usb_d_in;

  for (genvar i = 0; i < 32; i++) begin : g_sdram_dq
    BB u_pad (
      .I (sdram_dq_out[i]),
      .T (!sdram_dq_oe[i]),
      .O (sdram_dq_in[i]),
      .B (sdram_dq[i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_usb_d
    BB u_pad (
      .I (usb_d_out[i]),
      .T (!usb_d_oe[i]),
      .O (usb_d_in[i]),
      .B (usb_d[i])
    );
  end

  // video output registers
  logic [26:0] video_system;
  logic [26:0] video_pad;

  for (genvar i = 0; i < 27; i++) begin : g_video
    OFS1P3DX u_register (
      .D    (video_system[i]),
      .SP   (1'b1),
      .SCLK (clk_pix),
      .CD   (1'b0),
      .Q    (video_pad[i])
    );
  end

  assign {video_r, video_g, video_b, video_hsync, video_vsync, video_de} = video_pad;

  flowref_system u_system (
    .clk_mem        (clk_mem),
    .clk_sys        (clk_sys),
    .clk_core       (clk_core),
    .clk_pix        (clk_pix),
    .clk_usb        (clk_usb),
    .pll_a_locked   (pll_a_locked),
    .pll_b_locked   (pll_b_locked),
    .pll_c_locked   (pll_c_locked),
    .button_reset_n (button_reset_n),
    .sdram_cke      (sdram_cke),
    .sdram_cs_n     (sdram_cs_n),
    .sdram_ras_n    (sdram_ras_n),
    .sdram_cas_n    (sdram_cas_n),
    .sdram_we_n     (sdram_we_n),
    .sdram_ba       (sdram_ba),
    .sdram_a        (sdram_a),
    .sdram_dqm      (sdram_dqm),
    .sdram_dq_out   (sdram_dq_out),
    .sdram_dq_oe    (sdram_dq_oe),
    .sdram_dq_in    (sdram_dq_in),
    .usb_d_out      (usb_d_out),
    .usb_d_oe       (usb_d_oe),
    .usb_d_in       (usb_d_in),
    .usb_rxf_n      (usb_rxf_n),
    .usb_txe_n      (usb_txe_n),
    .usb_rd_n       (usb_rd_n),
    .usb_wr_n       (usb_wr_n),
    .usb_oe_n       (usb_oe_n),
    .video_r        (video_system[26:19]),
    .video_g        (video_system[18:11]),
    .video_b        (video_system[10:3]),
    .video_hsync    (video_system[2]),
    .video_vsync    (video_system[1]),
    .video_de       (video_system[0]),
    .led            (led),
    .trace_trigger  (trace_trigger)
  );

endmodule
