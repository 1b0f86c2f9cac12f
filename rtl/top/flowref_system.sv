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
  logic       rst_control_n;
  logic       rst_mem_n;
  logic       mem_restart;
  logic       rst_sys_n;
  logic       rst_core_n;
  logic       rst_pix_n;
  logic       rst_usb_n;
  logic       core_in_reset;
  logic       core_reset_status;
  logic       core_reset_seen;
  logic [4:0] reset_pulse;
  logic [4:0] reset_hold;
  logic [4:0] reset_status;
  logic [2:0] pll_locked_sys;

  reset_control u_reset_control (
    .clk_mem           (clk_mem),
    .clk_sys           (clk_sys),
    .clk_core          (clk_core),
    .clk_pix           (clk_pix),
    .clk_usb           (clk_usb),
    .pll_a_locked      (pll_a_locked),
    .pll_b_locked      (pll_b_locked),
    .pll_c_locked      (pll_c_locked),
    .button_reset_n    (button_reset_n),
    .reset_pulse       (reset_pulse),
    .reset_hold        (reset_hold),
    .reset_status      (reset_status),
    .pll_locked_sys    (pll_locked_sys),
    .rst_control_n     (rst_control_n),
    .rst_mem_n         (rst_mem_n),
    .mem_restart       (mem_restart),
    .rst_sys_n         (rst_sys_n),
    .rst_core_n        (rst_core_n),
    .rst_pix_n         (rst_pix_n),
    .rst_usb_n         (rst_usb_n),
    .core_in_reset     (core_in_reset),
    .core_reset_status (core_reset_status),
    .core_reset_seen   (core_reset_seen)
  );

  // register bus
  logic        rb_req_valid;
  logic        rb_req_ready;
  logic        rb_req_write;
  logic [31:0] rb_req_addr;
  logic [31:0] rb_req_wdata;
  logic        rb_rsp_valid;
  logic [31:0] rb_rsp_rdata;
  logic        rb_rsp_error;

  logic        system_cfg_valid,  dma_cfg_valid,  sdram_cfg_valid;
  logic        display_cfg_valid, trace_cfg_valid, core_cfg_valid;
  logic        system_cfg_write,  dma_cfg_write,  sdram_cfg_write;
  logic        display_cfg_write, trace_cfg_write, core_cfg_write;
  logic [15:0] system_cfg_addr,   dma_cfg_addr,   sdram_cfg_addr;
  logic [15:0] display_cfg_addr,  trace_cfg_addr,  core_cfg_addr;
  logic [31:0] system_cfg_wdata,  dma_cfg_wdata,  sdram_cfg_wdata;
  logic [31:0] display_cfg_wdata, trace_cfg_wdata, core_cfg_wdata;
  logic        system_cfg_done,   dma_cfg_done,   sdram_cfg_done;
  logic        display_cfg_done,  trace_cfg_done,  core_cfg_done;
  logic [31:0] system_cfg_rdata,  dma_cfg_rdata,  sdram_cfg_rdata;
  logic [31:0] display_cfg_rdata, trace_cfg_rdata, core_cfg_rdata;
  logic        system_cfg_error,  dma_cfg_error,  sdram_cfg_error;
  logic        display_cfg_error, trace_cfg_error, core_cfg_error;

  // channel 7 streams
  logic        usb_receive_stalled;
  logic        usb_transmit_stalled;
  logic        host_wr_valid;
  logic        host_wr_ready;
  logic [63:0] host_wr_data;
  logic        host_rd_valid;
  logic        host_rd_ready;
  logic [63:0] host_rd_data;

  // host bridge and interconnect stay up through a host sys reset, so the
  // reply to the write that asked for it still reaches the host
  host_bridge u_host_bridge (
    .clk_usb       (clk_usb),
    .rst_usb_n     (rst_usb_n),
    .clk_sys       (clk_sys),
    .rst_sys_n     (rst_control_n),
    .usb_d_out     (usb_d_out),
    .usb_d_oe      (usb_d_oe),
    .usb_d_in      (usb_d_in),
    .usb_rxf_n     (usb_rxf_n),
    .usb_txe_n     (usb_txe_n),
    .usb_rd_n      (usb_rd_n),
    .usb_wr_n      (usb_wr_n),
    .usb_oe_n      (usb_oe_n),
    .rb_req_valid  (rb_req_valid),
    .rb_req_ready  (rb_req_ready),
    .rb_req_write  (rb_req_write),
    .rb_req_addr   (rb_req_addr),
    .rb_req_wdata  (rb_req_wdata),
    .rb_rsp_valid  (rb_rsp_valid),
    .rb_rsp_rdata  (rb_rsp_rdata),
    .rb_rsp_error  (rb_rsp_error),
    .host_wr_valid (host_wr_valid),
    .host_wr_ready (host_wr_ready),
    .host_wr_data  (host_wr_data),
    .host_rd_valid (host_rd_valid),
    .host_rd_ready (host_rd_ready),
    .host_rd_data  (host_rd_data),
    .receive_stalled  (usb_receive_stalled),
    .transmit_stalled (usb_transmit_stalled)
  );

  register_interconnect u_register_interconnect (
    .clk_sys           (clk_sys),
    .rst_sys_n         (rst_control_n),
    .rb_req_valid      (rb_req_valid),
    .rb_req_ready      (rb_req_ready),
    .rb_req_write      (rb_req_write),
    .rb_req_addr       (rb_req_addr),
    .rb_req_wdata      (rb_req_wdata),
    .rb_rsp_valid      (rb_rsp_valid),
    .rb_rsp_rdata      (rb_rsp_rdata),
    .rb_rsp_error      (rb_rsp_error),
    .system_cfg_valid  (system_cfg_valid),
    .system_cfg_write  (system_cfg_write),
    .system_cfg_addr   (system_cfg_addr),
    .system_cfg_wdata  (system_cfg_wdata),
    .system_cfg_done   (system_cfg_done),
    .system_cfg_rdata  (system_cfg_rdata),
    .system_cfg_error  (system_cfg_error),
    .dma_cfg_valid     (dma_cfg_valid),
    .dma_cfg_write     (dma_cfg_write),
    .dma_cfg_addr      (dma_cfg_addr),
    .dma_cfg_wdata     (dma_cfg_wdata),
    .dma_cfg_done      (dma_cfg_done),
    .dma_cfg_rdata     (dma_cfg_rdata),
    .dma_cfg_error     (dma_cfg_error),
    .sdram_cfg_valid   (sdram_cfg_valid),
    .sdram_cfg_write   (sdram_cfg_write),
    .sdram_cfg_addr    (sdram_cfg_addr),
    .sdram_cfg_wdata   (sdram_cfg_wdata),
    .sdram_cfg_done    (sdram_cfg_done),
    .sdram_cfg_rdata   (sdram_cfg_rdata),
    .sdram_cfg_error   (sdram_cfg_error),
    .display_cfg_valid (display_cfg_valid),
    .display_cfg_write (display_cfg_write),
    .display_cfg_addr  (display_cfg_addr),
    .display_cfg_wdata (display_cfg_wdata),
    .display_cfg_done  (display_cfg_done),
    .display_cfg_rdata (display_cfg_rdata),
    .display_cfg_error (display_cfg_error),
    .trace_cfg_valid   (trace_cfg_valid),
    .trace_cfg_write   (trace_cfg_write),
    .trace_cfg_addr    (trace_cfg_addr),
    .trace_cfg_wdata   (trace_cfg_wdata),
    .trace_cfg_done    (trace_cfg_done),
    .trace_cfg_rdata   (trace_cfg_rdata),
    .trace_cfg_error   (trace_cfg_error),
    .core_cfg_valid    (core_cfg_valid),
    .core_cfg_write    (core_cfg_write),
    .core_cfg_addr     (core_cfg_addr),
    .core_cfg_wdata    (core_cfg_wdata),
    .core_cfg_done     (core_cfg_done),
    .core_cfg_rdata    (core_cfg_rdata),
    .core_cfg_error    (core_cfg_error)
  );

  // system registers and core control
  logic        core_run;
  logic        step_start;
  logic [23:0] step_cycles;
  logic        step_ready;
  logic        core_running;
  logic        core_stepping;

  system_registers u_system_registers (
    .clk_sys       (clk_sys),
    .rst_control_n (rst_control_n),
    .cfg_valid     (system_cfg_valid),
    .cfg_write     (system_cfg_write),
    .cfg_addr      (system_cfg_addr),
    .cfg_wdata     (system_cfg_wdata),
    .cfg_done      (system_cfg_done),
    .cfg_rdata     (system_cfg_rdata),
    .cfg_error     (system_cfg_error),
    .pll_locked    (pll_locked_sys),
    .reset_pulse   (reset_pulse),
    .reset_hold    (reset_hold),
    .reset_status  (reset_status),
    .core_run      (core_run),
    .step_start    (step_start),
    .step_cycles   (step_cycles),
    .step_ready    (step_ready),
    .core_running  (core_running),
    .core_stepping (core_stepping),
    .core_in_reset (core_reset_status),
    .led           (led)
  );

  logic        core_clock_enable;
  logic        reg_req_toggle;
  logic        reg_req_write;
  logic [12:2] reg_req_addr;
  logic [31:0] reg_req_wdata;
  logic        reg_ack_toggle;
  logic [31:0] reg_ack_rdata;
  logic        reg_ack_error;

  core_control u_core_control (
    .clk_sys           (clk_sys),
    .rst_control_n     (rst_control_n),
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .core_run          (core_run),
    .step_start        (step_start),
    .step_cycles       (step_cycles),
    .step_ready        (step_ready),
    .running           (core_running),
    .stepping          (core_stepping),
    .core_reset_status (core_reset_status),
    .core_reset_seen   (core_reset_seen),
    .cfg_valid         (core_cfg_valid),
    .cfg_write         (core_cfg_write),
    .cfg_addr          (core_cfg_addr),
    .cfg_wdata         (core_cfg_wdata),
    .cfg_done          (core_cfg_done),
    .cfg_rdata         (core_cfg_rdata),
    .cfg_error         (core_cfg_error),
    .core_clock_enable (core_clock_enable),
    .reg_req_toggle    (reg_req_toggle),
    .reg_req_write     (reg_req_write),
    .reg_req_addr      (reg_req_addr),
    .reg_req_wdata     (reg_req_wdata),
    .reg_ack_toggle    (reg_ack_toggle),
    .reg_ack_rdata     (reg_ack_rdata),
    .reg_ack_error     (reg_ack_error)
  );

  // core streams
  logic [3:0]       core_rd_valid;
  logic [3:0]       core_rd_ready;
  logic [3:0][63:0] core_rd_data;
  logic [1:0]       core_wr_valid;
  logic [1:0]       core_wr_ready;
  logic [1:0][63:0] core_wr_data;
  logic [3:0]       core_in_valid;
  logic [3:0]       core_in_ready;
  logic [3:0][31:0] core_in_data;
  logic [1:0]       core_out_valid;
  logic [1:0]       core_out_ready;
  logic [1:0][31:0] core_out_data;

  core_stream_crossings u_core_stream_crossings (
    .clk_sys       (clk_sys),
    .core_in_reset (core_in_reset),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .core_rd_valid (core_rd_valid),
    .core_rd_ready (core_rd_ready),
    .core_rd_data  (core_rd_data),
    .core_wr_valid (core_wr_valid),
    .core_wr_ready (core_wr_ready),
    .core_wr_data  (core_wr_data),
    .in_valid      (core_in_valid),
    .in_ready      (core_in_ready),
    .in_data       (core_in_data),
    .out_valid     (core_out_valid),
    .out_ready     (core_out_ready),
    .out_data      (core_out_data)
  );

  logic frame_active;

  refine_core u_refine_core (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .core_clock_enable (core_clock_enable),
    .fwd_in_valid      (core_in_valid[0]),
    .fwd_in_ready      (core_in_ready[0]),
    .fwd_in_data       (core_in_data[0]),
    .bwd_in_valid      (core_in_valid[1]),
    .bwd_in_ready      (core_in_ready[1]),
    .bwd_in_data       (core_in_data[1]),
    .guide0_in_valid   (core_in_valid[2]),
    .guide0_in_ready   (core_in_ready[2]),
    .guide0_in_data    (core_in_data[2]),
    .guide1_in_valid   (core_in_valid[3]),
    .guide1_in_ready   (core_in_ready[3]),
    .guide1_in_data    (core_in_data[3]),
    .fwd_out_valid     (core_out_valid[0]),
    .fwd_out_ready     (core_out_ready[0]),
    .fwd_out_data      (core_out_data[0]),
    .bwd_out_valid     (core_out_valid[1]),
    .bwd_out_ready     (core_out_ready[1]),
    .bwd_out_data      (core_out_data[1]),
    .reg_req_toggle    (reg_req_toggle),
    .reg_req_write     (reg_req_write),
    .reg_req_addr      (reg_req_addr),
    .reg_req_wdata     (reg_req_wdata),
    .reg_ack_toggle    (reg_ack_toggle),
    .reg_ack_rdata     (reg_ack_rdata),
    .reg_ack_error     (reg_ack_error),
    .frame_active      (frame_active)
  );

  // dma and memory
  logic             display_vblank;
  logic             display_valid;
  logic             display_ready;
  logic [63:0]      display_data;
  logic [31:0]      display_frame_tag;

  logic [7:0]       mp_cmd_valid;
  logic [7:0]       mp_cmd_ready;
  logic [7:0]       mp_cmd_write;
  logic [7:0][23:0] mp_cmd_addr;
  logic [7:0][4:0]  mp_cmd_len;
  logic [7:0]       mp_wr_valid;
  logic [7:0]       mp_wr_ready;
  logic [7:0][63:0] mp_wr_data;
  logic [7:0]       mp_rd_valid;
  logic [7:0][63:0] mp_rd_data;
  logic [7:0]       mp_rd_last;
  logic [7:0]       mp_rd_error;
  logic [7:0]       mp_wd_valid;
  logic [7:0]       mp_wd_error;
  logic [7:0]       dma_event_valid;
  logic [7:0][2:0]  dma_event_code;
  logic [7:0][23:0] dma_event_payload;
  logic [7:0][15:0] dma_stream_level;

  dma_engine u_dma_engine (
    .clk_sys           (clk_sys),
    .rst_sys_n         (rst_sys_n),
    .cfg_valid         (dma_cfg_valid),
    .cfg_write         (dma_cfg_write),
    .cfg_addr          (dma_cfg_addr),
    .cfg_wdata         (dma_cfg_wdata),
    .cfg_done          (dma_cfg_done),
    .cfg_rdata         (dma_cfg_rdata),
    .cfg_error         (dma_cfg_error),
    .core_rd_valid     (core_rd_valid),
    .core_rd_ready     (core_rd_ready),
    .core_rd_data      (core_rd_data),
    .core_wr_valid     (core_wr_valid),
    .core_wr_ready     (core_wr_ready),
    .core_wr_data      (core_wr_data),
    .display_valid     (display_valid),
    .display_ready     (display_ready),
    .display_data      (display_data),
    .host_rd_valid     (host_rd_valid),
    .host_rd_ready     (host_rd_ready),
    .host_rd_data      (host_rd_data),
    .host_wr_valid     (host_wr_valid),
    .host_wr_ready     (host_wr_ready),
    .host_wr_data      (host_wr_data),
    .core_in_reset     (core_in_reset),
    .display_frame_tag (display_frame_tag),
    .display_vblank    (display_vblank),
    .mp_cmd_valid      (mp_cmd_valid),
    .mp_cmd_ready      (mp_cmd_ready),
    .mp_cmd_write      (mp_cmd_write),
    .mp_cmd_addr       (mp_cmd_addr),
    .mp_cmd_len        (mp_cmd_len),
    .mp_wr_valid       (mp_wr_valid),
    .mp_wr_ready       (mp_wr_ready),
    .mp_wr_data        (mp_wr_data),
    .mp_rd_valid       (mp_rd_valid),
    .mp_rd_data        (mp_rd_data),
    .mp_rd_last        (mp_rd_last),
    .mp_rd_error       (mp_rd_error),
    .mp_wd_valid       (mp_wd_valid),
    .mp_wd_error       (mp_wd_error),
    .trace_valid       (dma_event_valid),
    .trace_code        (dma_event_code),
    .trace_payload     (dma_event_payload),
    .stream_level      (dma_stream_level)
  );

  logic [2:0] bridge_stalled;
  logic       refresh_event;
  logic [3:0] refresh_owed;

  mem_system u_mem_system (
    .clk_sys      (clk_sys),
    .rst_sys_n    (rst_sys_n),
    .clk_mem      (clk_mem),
    .rst_mem_n    (rst_mem_n),
    .mem_restart  (mem_restart),
    .cfg_valid    (sdram_cfg_valid),
    .cfg_write    (sdram_cfg_write),
    .cfg_addr     (sdram_cfg_addr),
    .cfg_wdata    (sdram_cfg_wdata),
    .cfg_done     (sdram_cfg_done),
    .cfg_rdata    (sdram_cfg_rdata),
    .cfg_error    (sdram_cfg_error),
    .mp_cmd_valid (mp_cmd_valid),
    .mp_cmd_ready (mp_cmd_ready),
    .mp_cmd_write (mp_cmd_write),
    .mp_cmd_addr  (mp_cmd_addr),
    .mp_cmd_len   (mp_cmd_len),
    .mp_wr_valid  (mp_wr_valid),
    .mp_wr_ready  (mp_wr_ready),
    .mp_wr_data   (mp_wr_data),
    .mp_rd_valid  (mp_rd_valid),
    .mp_rd_data   (mp_rd_data),
    .mp_rd_last   (mp_rd_last),
    .mp_rd_error  (mp_rd_error),
    .mp_wd_valid  (mp_wd_valid),
    .mp_wd_error  (mp_wd_error),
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
    .sdram_dq_in  (sdram_dq_in),
    .bridge_stalled (bridge_stalled),
    .refresh_event  (refresh_event),
    .refresh_owed   (refresh_owed)
  );

  // display
  logic       display_underrun;
  logic [9:0] display_underrun_line;
  logic       display_line_stalled;

  display_unit u_display (
    .clk_sys           (clk_sys),
    .rst_sys_n         (rst_sys_n),
    .clk_pix           (clk_pix),
    .rst_pix_n         (rst_pix_n),
    .cfg_valid         (display_cfg_valid),
    .cfg_write         (display_cfg_write),
    .cfg_addr          (display_cfg_addr),
    .cfg_wdata         (display_cfg_wdata),
    .cfg_done          (display_cfg_done),
    .cfg_rdata         (display_cfg_rdata),
    .cfg_error         (display_cfg_error),
    .display_valid     (display_valid),
    .display_ready     (display_ready),
    .display_data      (display_data),
    .display_frame_tag (display_frame_tag),
    .display_vblank    (display_vblank),
    .video_r           (video_r),
    .video_g           (video_g),
    .video_b           (video_b),
    .video_hsync       (video_hsync),
    .video_vsync       (video_vsync),
    .video_de          (video_de),
    .underrun_event    (display_underrun),
    .underrun_line     (display_underrun_line),
    .line_stalled      (display_line_stalled)
  );

  // trace events
  localparam int TRACE_SOURCES = 16;
  localparam int TRACE_LEVELS  = 8;
  localparam int CROSSINGS     = 12;

  logic [TRACE_SOURCES-1:0]       trace_valid;
  logic [TRACE_SOURCES-1:0][7:0]  trace_code;
  logic [TRACE_SOURCES-1:0][23:0] trace_payload;

  // stall state of each crossing as last presented, and cycles since its start
  logic [CROSSINGS-1:0]       crossing_stalled;
  logic [CROSSINGS-1:0]       crossing_reported;
  logic [CROSSINGS-1:0]       crossing_served;
  logic [CROSSINGS-1:0][23:0] stall_cycles;

  assign crossing_stalled = {display_line_stalled, usb_transmit_stalled, usb_receive_stalled, bridge_stalled,
                             core_wr_valid & ~core_wr_ready, core_rd_valid & ~core_rd_ready};

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      crossing_reported <= '0;
      stall_cycles      <= '0;
    end else begin
      for (int crossing = 0; crossing < CROSSINGS; crossing++) begin
        if (crossing_served[crossing])
          crossing_reported[crossing] <= crossing_stalled[crossing];
        if (crossing_served[crossing] && crossing_stalled[crossing])
          stall_cycles[crossing] <= 24'd1;
        else if (stall_cycles[crossing] != '1)
          stall_cycles[crossing] <= stall_cycles[crossing] + 24'd1;
      end
    end

  // refresh, underrun and core control events wait for their turn
  logic       reset_last;
  logic       stepping_last;
  logic       running_reported;
  logic       refresh_pending;
  logic       refresh_served;
  logic       underrun_pending;
  logic       reset_pending;
  logic       step_pending;
  logic [23:0] step_traced;
  logic       underrun_served;
  logic       reset_served;
  logic       step_served;
  logic       run_served;

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      reset_last         <= 1'b0;
      stepping_last      <= 1'b0;
      running_reported   <= 1'b0;
      refresh_pending    <= 1'b0;
      underrun_pending   <= 1'b0;
      reset_pending      <= 1'b0;
      step_pending       <= 1'b0;
      step_traced        <= '0;
    end else begin
      reset_last         <= core_reset_status;
      stepping_last      <= core_stepping;
      if (run_served)
        running_reported <= core_running;
      refresh_pending  <= (refresh_pending && !refresh_served) || refresh_event;
      underrun_pending <= (underrun_pending && !underrun_served) || display_underrun;
      reset_pending    <= (reset_pending && !reset_served) || (core_reset_status && !reset_last);
      step_pending     <= (step_pending && !step_served) || (core_stepping && !stepping_last);
      if (core_stepping && !stepping_last)
        step_traced <= step_cycles;
    end

  always_comb begin
    trace_valid     = '0;
    trace_code      = '0;
    trace_payload   = '0;
    crossing_served = '0;
    refresh_served  = 1'b0;
    underrun_served = 1'b0;
    reset_served    = 1'b0;
    step_served     = 1'b0;
    run_served      = 1'b0;

    for (int channel = 0; channel < 8; channel++) begin
      trace_valid[channel]   = dma_event_valid[channel];
      trace_code[channel]    = 8'(dma_event_code[channel]);
      trace_payload[channel] = dma_event_payload[channel];
    end

    // lowest crossing first where several share a source
    for (int crossing = 0; crossing < CROSSINGS; crossing++) begin
      automatic int source = crossing < 6 ? 8 + crossing : (crossing < 9 ? 14 : 15);
      if (crossing_stalled[crossing] != crossing_reported[crossing] && !trace_valid[source]) begin
        trace_valid[source]       = 1'b1;
        crossing_served[crossing] = 1'b1;
        trace_code[source]        = (crossing_stalled[crossing] ? trace_pkg::STALL_START : trace_pkg::STALL_END)
                                    | 8'(crossing);
        trace_payload[source]     = crossing_stalled[crossing] ? 24'd0 : stall_cycles[crossing];
      end
    end

    if (!trace_valid[14] && refresh_pending) begin
      trace_valid[14]   = 1'b1;
      refresh_served    = 1'b1;
      trace_code[14]    = trace_pkg::REFRESH;
      trace_payload[14] = 24'(refresh_owed);
    end

    if (!trace_valid[15]) begin
      trace_valid[15] = 1'b1;
      if (underrun_pending) begin
        underrun_served   = 1'b1;
        trace_code[15]    = trace_pkg::DISPLAY_UNDERRUN;
        trace_payload[15] = 24'(display_underrun_line);
      end else if (reset_pending) begin
        reset_served   = 1'b1;
        trace_code[15] = trace_pkg::CORE_RESET;
      end else if (step_pending) begin
        step_served       = 1'b1;
        trace_code[15]    = trace_pkg::CORE_STEP;
        trace_payload[15] = step_traced;
      end else if (core_running != running_reported) begin
        run_served     = 1'b1;
        trace_code[15] = core_running ? trace_pkg::CORE_RUN : trace_pkg::CORE_STOP;
      end else begin
        trace_valid[15] = 1'b0;
      end
    end
  end

  trace_unit #(
    .SOURCES (TRACE_SOURCES),
    .LEVELS  (TRACE_LEVELS)
  ) u_trace (
    .clk_sys       (clk_sys),
    .rst_sys_n     (rst_sys_n),
    .cfg_valid     (trace_cfg_valid),
    .cfg_write     (trace_cfg_write),
    .cfg_addr      (trace_cfg_addr),
    .cfg_wdata     (trace_cfg_wdata),
    .cfg_done      (trace_cfg_done),
    .cfg_rdata     (trace_cfg_rdata),
    .cfg_error     (trace_cfg_error),
    .event_valid   (trace_valid),
    .event_code    (trace_code),
    .event_payload (trace_payload),
    .level_value   (dma_stream_level),
    .trace_trigger (trace_trigger)
  );

  logic unused;
  assign unused = frame_active;

endmodule
