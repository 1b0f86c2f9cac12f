module mem_system #(
  parameter int INIT_CYCLES = 12500,
  parameter int REFRESH_INTERVAL = 975,
  parameter int INPUT_DELAY_TAPS = 80
) (
  input  logic              clk_sys,
  input  logic              rst_sys_n,
  input  logic              rst_control_n,
  input  logic              clk_mem,
  input  logic              rst_mem_n,
  input  logic              mem_restart,

  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [15:0]       cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_done,
  output logic [31:0]       cfg_rdata,
  output logic              cfg_error,

  input  logic [7:0]        mp_cmd_valid,
  output logic [7:0]        mp_cmd_ready,
  input  logic [7:0]        mp_cmd_write,
  input  logic [7:0][23:0]  mp_cmd_addr,
  input  logic [7:0][4:0]   mp_cmd_len,
  input  logic [7:0]        mp_wr_valid,
  output logic [7:0]        mp_wr_ready,
  input  logic [7:0][63:0]  mp_wr_data,
  output logic [7:0]        mp_rd_valid,
  output logic [7:0][63:0]  mp_rd_data,
  output logic [7:0]        mp_rd_last,
  output logic [7:0]        mp_rd_error,
  output logic [7:0]        mp_wd_valid,
  output logic [7:0]        mp_wd_error,

  output logic              sdram_cke,
  output logic              sdram_cs_n,
  output logic              sdram_ras_n,
  output logic              sdram_cas_n,
  output logic              sdram_we_n,
  output logic [1:0]        sdram_ba,
  output logic [12:0]       sdram_a,
  output logic [3:0]        sdram_dqm,
  output logic [31:0]       sdram_dq_out,
  output logic [31:0]       sdram_dq_oe,
  input  logic [31:0]       sdram_dq_in,

  output logic [2:0]        bridge_stalled,
  output logic              refresh_event,
  output logic [3:0]        refresh_owed
);
  // sys side of the bridge
  logic        sys_cmd_valid;
  logic        sys_cmd_ready;
  logic        sys_cmd_room;
  logic        sys_cmd_write;
  logic [23:0] sys_cmd_addr;
  logic [4:0]  sys_cmd_len;
  logic [2:0]  sys_cmd_id;
  logic        sys_wr_valid;
  logic        sys_wr_ready;
  logic [63:0] sys_wr_data;
  logic        sys_rd_valid;
  logic [63:0] sys_rd_data;
  logic [2:0]  sys_rd_id;
  logic        sys_rd_last;
  logic        sys_rd_error;
  logic        sys_done_valid;
  logic [2:0]  sys_done_id;
  logic        sys_done_error;
  logic        read_granted;
  logic        write_granted;
  logic        error_returned;
  logic        command_stalled;

  // mem side of the bridge
  logic        mem_cmd_valid;
  logic        mem_cmd_ready;
  logic        mem_cmd_write;
  logic [23:0] mem_cmd_addr;
  logic [4:0]  mem_cmd_len;
  logic [2:0]  mem_cmd_id;
  logic        mem_wr_valid;
  logic        mem_wr_ready;
  logic [63:0] mem_wr_data;
  logic [10:0] mem_wr_level;
  logic        mem_wr_flush;
  logic        mem_rd_valid;
  logic [63:0] mem_rd_data;
  logic [2:0]  mem_rd_id;
  logic        mem_rd_last;
  logic        mem_rd_error;
  logic [10:0] mem_rd_free;
  logic        mem_rd_ready;
  logic        mem_done_valid;
  logic [2:0]  mem_done_id;
  logic        mem_done_error;
  logic [4:0]  mem_done_level;

  // controller to phy
  logic        cke;
  logic        cs_n;
  logic        ras_n;
  logic        cas_n;
  logic        we_n;
  logic [1:0]  ba;
  logic [12:0] a;
  logic [3:0]  dqm;
  logic [31:0] dq_out;
  logic        dq_oe;
  logic [31:0] dq_in;

  logic        initialized;
  logic        restarting;
  logic [31:0] refresh_count_gray;
  logic [3:0]  refresh_owed_max_gray;
  logic        refresh_toggle;
  logic [1:0][3:0] refresh_owed_held;

  mem_arbiter arbiter (
    .clk_sys, .rst_sys_n,
    .mp_cmd_valid, .mp_cmd_ready, .mp_cmd_write, .mp_cmd_addr, .mp_cmd_len,
    .mp_wr_valid, .mp_wr_ready, .mp_wr_data,
    .mp_rd_valid, .mp_rd_data, .mp_rd_last, .mp_rd_error,
    .mp_wd_valid, .mp_wd_error,
    .cmd_valid   (sys_cmd_valid),
    .cmd_ready   (sys_cmd_ready),
    .cmd_room    (sys_cmd_room),
    .cmd_write   (sys_cmd_write),
    .cmd_addr    (sys_cmd_addr),
    .cmd_len     (sys_cmd_len),
    .cmd_id      (sys_cmd_id),
    .wr_valid    (sys_wr_valid),
    .wr_ready    (sys_wr_ready),
    .wr_data     (sys_wr_data),
    .rd_valid    (sys_rd_valid),
    .rd_data     (sys_rd_data),
    .rd_id       (sys_rd_id),
    .rd_last     (sys_rd_last),
    .rd_error    (sys_rd_error),
    .done_valid  (sys_done_valid),
    .done_id     (sys_done_id),
    .done_error  (sys_done_error),
    .read_granted, .write_granted, .error_returned, .command_stalled
  );

  speed_bridge bridge (
    .clk_sys, .rst_sys_n, .clk_mem, .rst_mem_n,
    .sys_cmd_valid, .sys_cmd_ready, .sys_cmd_room, .sys_cmd_write, .sys_cmd_addr, .sys_cmd_len, .sys_cmd_id,
    .sys_wr_valid, .sys_wr_ready, .sys_wr_data,
    .sys_rd_valid, .sys_rd_data, .sys_rd_id, .sys_rd_last, .sys_rd_error,
    .sys_done_valid, .sys_done_id, .sys_done_error,
    .mem_cmd_valid, .mem_cmd_ready, .mem_cmd_write, .mem_cmd_addr, .mem_cmd_len, .mem_cmd_id,
    .mem_wr_valid, .mem_wr_ready, .mem_wr_data, .mem_wr_level, .mem_wr_flush,
    .mem_rd_valid, .mem_rd_data, .mem_rd_id, .mem_rd_last, .mem_rd_error, .mem_rd_free, .mem_rd_ready,
    .mem_done_valid, .mem_done_id, .mem_done_error, .mem_done_level
  );

  sdram_controller #(
    .INIT_CYCLES      (INIT_CYCLES),
    .REFRESH_INTERVAL (REFRESH_INTERVAL)
  ) controller (
    .clk_mem, .rst_mem_n, .mem_restart,
    .cmd_valid   (mem_cmd_valid),
    .cmd_ready   (mem_cmd_ready),
    .cmd_write   (mem_cmd_write),
    .cmd_addr    (mem_cmd_addr),
    .cmd_len     (mem_cmd_len),
    .cmd_id      (mem_cmd_id),
    .wdata_valid (mem_wr_valid),
    .wdata_ready (mem_wr_ready),
    .wdata       (mem_wr_data),
    .wdata_level (mem_wr_level),
    .wdata_flush (mem_wr_flush),
    .rdata_valid (mem_rd_valid),
    .rdata       (mem_rd_data),
    .rdata_id    (mem_rd_id),
    .rdata_last  (mem_rd_last),
    .rdata_error (mem_rd_error),
    .rdata_free  (mem_rd_free),
    .done_valid  (mem_done_valid),
    .done_id     (mem_done_id),
    .done_error  (mem_done_error),
    .done_level  (mem_done_level),
    .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .a, .dqm, .dq_out, .dq_oe, .dq_in,
    .initialized, .restarting, .refresh_count_gray, .refresh_owed_max_gray,
    .refresh_toggle, .refresh_owed_held
  );

  sdram_phy #(
    .INPUT_DELAY_TAPS (INPUT_DELAY_TAPS)
  ) phy (
    .clk_mem, .rst_mem_n,
    .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .a, .dqm, .dq_out, .dq_oe, .dq_in,
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in
  );

  mem_registers registers (
    .clk_sys, .rst_sys_n, .rst_control_n,
    .cfg_valid, .cfg_write, .cfg_addr, .cfg_wdata, .cfg_done, .cfg_rdata, .cfg_error,
    .initialized, .restarting, .refresh_count_gray, .refresh_owed_max_gray,
    .read_granted, .write_granted, .error_returned
  );

  // trace: read data stall, refresh toggle and owed counts toward sys
  logic            read_stalled_mem;
  logic            read_stalled_sys;
  logic            refresh_toggle_sys;
  logic [1:0][3:0] refresh_owed_sys;
  logic            refresh_seen;
  logic            refresh_edge;

  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) read_stalled_mem <= 1'b0;
    else            read_stalled_mem <= mem_rd_valid && !mem_rd_ready;

  sync_level #(.WIDTH(10)) trace_sync (
    .clk   (clk_sys),
    .rst_n (rst_sys_n),
    .d     ({refresh_owed_held, refresh_toggle, read_stalled_mem}),
    .q     ({refresh_owed_sys, refresh_toggle_sys, read_stalled_sys})
  );

  assign bridge_stalled = {read_stalled_sys, sys_wr_valid && !sys_wr_ready, command_stalled};

  // An owed half is read one cycle after its toggle edge, so every bit has
  // settled even where it was captured a cycle later than the toggle. The
  // half is not written again for two refresh times. rst_mem_n comes only
  // from the button or a loss of PLL A lock, which reset sys too, so the
  // clearing of the toggle is never taken for a refresh.
  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      refresh_seen  <= 1'b0;
      refresh_edge  <= 1'b0;
      refresh_event <= 1'b0;
      refresh_owed  <= '0;
    end else begin
      refresh_seen  <= refresh_toggle_sys;
      refresh_edge  <= refresh_toggle_sys != refresh_seen;
      refresh_event <= refresh_edge;
      if (refresh_edge)
        refresh_owed <= refresh_owed_sys[refresh_seen];
    end

endmodule
