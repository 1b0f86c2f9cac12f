module speed_bridge (
  input  logic        clk_sys,
  input  logic        rst_sys_n,
  input  logic        clk_mem,
  input  logic        rst_mem_n,

  input  logic        sys_cmd_valid,
  output logic        sys_cmd_ready,
  output logic        sys_cmd_room,
  input  logic        sys_cmd_write,
  input  logic [23:0] sys_cmd_addr,
  input  logic [4:0]  sys_cmd_len,
  input  logic [2:0]  sys_cmd_id,
  input  logic        sys_wr_valid,
  output logic        sys_wr_ready,
  input  logic [63:0] sys_wr_data,
  output logic        sys_rd_valid,
  output logic [63:0] sys_rd_data,
  output logic [2:0]  sys_rd_id,
  output logic        sys_rd_last,
  output logic        sys_rd_error,
  output logic        sys_done_valid,
  output logic [2:0]  sys_done_id,
  output logic        sys_done_error,

  output logic        mem_cmd_valid,
  input  logic        mem_cmd_ready,
  output logic        mem_cmd_write,
  output logic [23:0] mem_cmd_addr,
  output logic [4:0]  mem_cmd_len,
  output logic [2:0]  mem_cmd_id,
  output logic        mem_wr_valid,
  input  logic        mem_wr_ready,
  output logic [63:0] mem_wr_data,
  output logic [10:0] mem_wr_level,
  output logic        mem_wr_flush,
  input  logic        mem_rd_valid,
  input  logic [63:0] mem_rd_data,
  input  logic [2:0]  mem_rd_id,
  input  logic        mem_rd_last,
  input  logic        mem_rd_error,
  output logic [10:0] mem_rd_free,
  output logic        mem_rd_ready,
  input  logic        mem_done_valid,
  input  logic [2:0]  mem_done_id,
  input  logic        mem_done_error,
  output logic [4:0]  mem_done_level
);
  logic [4:0]  command_level;
  logic [4:0]  unused_command_count;
  logic [10:0] unused_write_free;
  logic [10:0] unused_read_level;
  logic        unused_read_reset;
  logic        unused_done_ready;
  logic [4:0]  unused_done_count;
  logic [4:0]  done_level;

  // commands
  async_fifo #(.WIDTH(33), .DEPTH_LOG2(4)) command_fifo (
    .wr_clk   (clk_sys),
    .wr_rst_n (rst_sys_n),
    .wr_valid (sys_cmd_valid),
    .wr_ready (sys_cmd_ready),
    .wr_data  ({sys_cmd_write, sys_cmd_addr, sys_cmd_len, sys_cmd_id}),
    .wr_level (command_level),
    .rd_clk   (clk_mem),
    .rd_rst_n (rst_mem_n),
    .rd_valid (mem_cmd_valid),
    .rd_ready (mem_cmd_ready),
    .rd_data  ({mem_cmd_write, mem_cmd_addr, mem_cmd_len, mem_cmd_id}),
    .rd_level (unused_command_count)
  );

  // The flag is formed from a level a cycle old and used to choose a command
  // that enters a cycle later, so three commands can enter that the level
  // has not counted. A closed FIFO reports its full depth and shows no room.
  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) sys_cmd_room <= 1'b0;
    else            sys_cmd_room <= command_level <= 5'd13;

  // write data
  bridge_fifo #(.WIDTH(64)) write_fifo (
    .wr_clk        (clk_sys),
    .wr_rst_n      (rst_sys_n),
    .wr_valid      (sys_wr_valid),
    .wr_ready      (sys_wr_ready),
    .wr_data       (sys_wr_data),
    .wr_free       (unused_write_free),
    .rd_clk        (clk_mem),
    .rd_rst_n      (rst_mem_n),
    .rd_valid      (mem_wr_valid),
    .rd_ready      (mem_wr_ready),
    .rd_data       (mem_wr_data),
    .rd_level      (mem_wr_level),
    .rd_side_reset (mem_wr_flush)
  );

  // read data, never stalled on the sys side
  bridge_fifo #(.WIDTH(69)) read_fifo (
    .wr_clk        (clk_mem),
    .wr_rst_n      (rst_mem_n),
    .wr_valid      (mem_rd_valid),
    .wr_ready      (mem_rd_ready),
    .wr_data       ({mem_rd_error, mem_rd_last, mem_rd_id, mem_rd_data}),
    .wr_free       (mem_rd_free),
    .rd_clk        (clk_sys),
    .rd_rst_n      (rst_sys_n),
    .rd_valid      (sys_rd_valid),
    .rd_ready      (1'b1),
    .rd_data       ({sys_rd_error, sys_rd_last, sys_rd_id, sys_rd_data}),
    .rd_level      (unused_read_level),
    .rd_side_reset (unused_read_reset)
  );

  // write-done tokens, never stalled on the sys side
  async_fifo #(.WIDTH(4), .DEPTH_LOG2(4)) done_fifo (
    .wr_clk   (clk_mem),
    .wr_rst_n (rst_mem_n),
    .wr_valid (mem_done_valid),
    .wr_ready (unused_done_ready),
    .wr_data  ({mem_done_error, mem_done_id}),
    .wr_level (done_level),
    .rd_clk   (clk_sys),
    .rd_rst_n (rst_sys_n),
    .rd_valid (sys_done_valid),
    .rd_ready (1'b1),
    .rd_data  ({sys_done_error, sys_done_id}),
    .rd_level (unused_done_count)
  );

  // The controller sees the done level a cycle late, so that the gray decode
  // and subtraction of the FIFO get a cycle of their own. Tokens are at least
  // two cycles apart, so this adds at most one uncounted token, which the
  // controller's limit of 13 leaves room for.
  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) mem_done_level <= 5'd16;
    else            mem_done_level <= done_level;
endmodule
