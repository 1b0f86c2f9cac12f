module register_bus_unit (
  input  logic        clk_sys,
  input  logic        rst_control_n,
  input  logic        rst_sys_n,
  input  logic [5:0]  hold,

  input  logic        rb_req_valid,
  output logic        rb_req_ready,
  input  logic        rb_req_write,
  input  logic [31:0] rb_req_addr,
  input  logic [31:0] rb_req_wdata,
  output logic        rb_rsp_valid,
  output logic [31:0] rb_rsp_rdata,
  output logic        rb_rsp_error,

  output logic [5:0]  cfg_valid,
  output logic [5:0]  cfg_done
);

  // The interconnect is on the control reset and the sys-domain blocks on
  // rst_sys_n, as in flowref_system. hold keeps a request away from its block,
  // which then sees cfg_valid rise late, like a block that is slow to start.
  logic [5:0]  block_valid;
  assign block_valid = cfg_valid & ~hold;

  logic        system_cfg_write,  dma_cfg_write,  sdram_cfg_write,  display_cfg_write,  trace_cfg_write,  core_cfg_write;
  logic [15:0] system_cfg_addr,   dma_cfg_addr,   sdram_cfg_addr,   display_cfg_addr,   trace_cfg_addr,   core_cfg_addr;
  logic [31:0] system_cfg_wdata,  dma_cfg_wdata,  sdram_cfg_wdata,  display_cfg_wdata,  trace_cfg_wdata,  core_cfg_wdata;
  logic [31:0] dma_cfg_rdata, display_cfg_rdata, trace_cfg_rdata;
  logic        dma_cfg_error, display_cfg_error, trace_cfg_error;

  register_interconnect u_interconnect (
    .clk_sys, .rst_sys_n (rst_control_n),
    .rb_req_valid, .rb_req_ready, .rb_req_write, .rb_req_addr, .rb_req_wdata,
    .rb_rsp_valid, .rb_rsp_rdata, .rb_rsp_error,
    .system_cfg_valid  (cfg_valid[0]), .system_cfg_write  (system_cfg_write),  .system_cfg_addr  (system_cfg_addr),
    .system_cfg_wdata  (system_cfg_wdata),  .system_cfg_done  (cfg_done[0]), .system_cfg_rdata  (32'h0),
    .system_cfg_error  (1'b0),
    .dma_cfg_valid     (cfg_valid[1]), .dma_cfg_write     (dma_cfg_write),     .dma_cfg_addr     (dma_cfg_addr),
    .dma_cfg_wdata     (dma_cfg_wdata),     .dma_cfg_done     (cfg_done[1]), .dma_cfg_rdata     (dma_cfg_rdata),
    .dma_cfg_error     (dma_cfg_error),
    .sdram_cfg_valid   (cfg_valid[2]), .sdram_cfg_write   (sdram_cfg_write),   .sdram_cfg_addr   (sdram_cfg_addr),
    .sdram_cfg_wdata   (sdram_cfg_wdata),   .sdram_cfg_done   (cfg_done[2]), .sdram_cfg_rdata   (32'h0),
    .sdram_cfg_error   (1'b0),
    .display_cfg_valid (cfg_valid[3]), .display_cfg_write (display_cfg_write), .display_cfg_addr (display_cfg_addr),
    .display_cfg_wdata (display_cfg_wdata), .display_cfg_done (cfg_done[3]), .display_cfg_rdata (display_cfg_rdata),
    .display_cfg_error (display_cfg_error),
    .trace_cfg_valid   (cfg_valid[4]), .trace_cfg_write   (trace_cfg_write),   .trace_cfg_addr   (trace_cfg_addr),
    .trace_cfg_wdata   (trace_cfg_wdata),   .trace_cfg_done   (cfg_done[4]), .trace_cfg_rdata   (trace_cfg_rdata),
    .trace_cfg_error   (trace_cfg_error),
    .core_cfg_valid    (cfg_valid[5]), .core_cfg_write    (core_cfg_write),    .core_cfg_addr    (core_cfg_addr),
    .core_cfg_wdata    (core_cfg_wdata),    .core_cfg_done    (cfg_done[5]), .core_cfg_rdata    (32'h0),
    .core_cfg_error    (1'b0)
  );

  // system, sdram and core windows are not exercised here
  assign cfg_done[0] = 1'b0;
  assign cfg_done[2] = 1'b0;
  assign cfg_done[5] = 1'b0;

  // dma with a memory that answers one read burst at a time, and channel 7 drained toward the host
  logic [7:0]       mp_cmd_valid;
  logic [7:0]       mp_cmd_write;
  logic [7:0][4:0]  mp_cmd_len;
  logic [7:0]       mp_rd_valid;
  logic             mp_rd_last;
  logic             reading;
  logic [2:0]       read_port;
  logic [4:0]       words_left;

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      reading     <= 1'b0;
      read_port   <= '0;
      words_left  <= '0;
      mp_rd_valid <= '0;
      mp_rd_last  <= 1'b0;
    end else begin
      mp_rd_valid <= '0;
      mp_rd_last  <= 1'b0;
      if (reading) begin
        mp_rd_valid[read_port] <= 1'b1;
        mp_rd_last             <= words_left == 0;
        words_left             <= words_left - 5'd1;
        reading                <= words_left != 0;
      end else
        for (int port = 0; port < 8; port++)
          if (mp_cmd_valid[port] && !mp_cmd_write[port] && !reading) begin
            reading    <= 1'b1;
            read_port  <= 3'(port);
            words_left <= mp_cmd_len[port];
          end
    end

  logic [7:0] mp_cmd_ready;
  always_comb
    for (int port = 0; port < 8; port++)
      mp_cmd_ready[port] = !reading && !mp_cmd_write[port] && (mp_cmd_valid & ((8'(1) << port) - 8'(1))) == 0;

  /* verilator lint_off PINCONNECTEMPTY */
  dma_engine u_dma (
    .clk_sys, .rst_sys_n,
    .cfg_valid (block_valid[1]), .cfg_write (dma_cfg_write), .cfg_addr (dma_cfg_addr), .cfg_wdata (dma_cfg_wdata),
    .cfg_done (cfg_done[1]), .cfg_rdata (dma_cfg_rdata), .cfg_error (dma_cfg_error),
    .core_rd_valid (), .core_rd_ready (4'h0), .core_rd_data (),
    .core_wr_valid (2'h0), .core_wr_ready (), .core_wr_data ('0),
    .display_valid (), .display_ready (1'b0), .display_data (),
    .host_rd_valid (), .host_rd_ready (1'b1), .host_rd_data (),
    .host_wr_valid (1'b0), .host_wr_ready (), .host_wr_data ('0),
    .core_in_reset (1'b0), .display_frame_tag (), .display_vblank (1'b0),
    .mp_cmd_valid (mp_cmd_valid), .mp_cmd_ready (mp_cmd_ready), .mp_cmd_write (mp_cmd_write), .mp_cmd_addr (),
    .mp_cmd_len (mp_cmd_len),
    .mp_wr_valid (), .mp_wr_ready (8'h0), .mp_wr_data (),
    .mp_rd_valid (mp_rd_valid), .mp_rd_data ({2{32'h600D_F00D}}), .mp_rd_last ({8{mp_rd_last}}),
    .mp_rd_error (8'h0), .mp_wd_valid (8'h0), .mp_wd_error (8'h0),
    .trace_valid (), .trace_code (), .trace_payload (), .stream_level ()
  );

  display_registers u_display (
    .clk_sys, .rst_sys_n,
    .cfg_valid (block_valid[3]), .cfg_write (display_cfg_write), .cfg_addr (display_cfg_addr),
    .cfg_wdata (display_cfg_wdata), .cfg_done (cfg_done[3]), .cfg_rdata (display_cfg_rdata),
    .cfg_error (display_cfg_error),
    .enable (), .color_scale (), .underrun_color (),
    .frame_active (1'b0), .underrun_event (1'b0), .vblank_event (1'b0), .display_frame_tag (32'h0)
  );

  trace_unit u_trace (
    .clk_sys, .rst_sys_n,
    .cfg_valid (block_valid[4]), .cfg_write (trace_cfg_write), .cfg_addr (trace_cfg_addr),
    .cfg_wdata (trace_cfg_wdata), .cfg_done (cfg_done[4]), .cfg_rdata (trace_cfg_rdata),
    .cfg_error (trace_cfg_error),
    .event_valid ('0), .event_code ('0), .event_payload ('0), .level_value ('0),
    .trace_trigger ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
