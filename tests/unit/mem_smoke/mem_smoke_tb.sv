`timescale 1ns / 1ps

module mem_smoke_tb;
  localparam int INIT_CYCLES = 400;
  localparam int REFRESH_INTERVAL = 975;

  logic clk_mem = 0;
  logic clk_sys = 0;
  logic rst_mem_n = 0;
  logic rst_sys_n = 0;
  logic rst_control_n;
  logic mem_restart = 0;

  assign rst_control_n = rst_sys_n;

  always #4 clk_mem = ~clk_mem;
  initial begin
    #3;
    forever #8 clk_sys = ~clk_sys;
  end

  logic        cfg_valid = 0;
  logic        cfg_write = 0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_done;
  logic [31:0] cfg_rdata;
  logic        cfg_error;

  logic [7:0]        mp_cmd_valid;
  logic [7:0]        mp_cmd_ready;
  logic [7:0]        mp_cmd_write;
  logic [7:0][23:0]  mp_cmd_addr;
  logic [7:0][4:0]   mp_cmd_len;
  logic [7:0]        mp_wr_valid;
  logic [7:0]        mp_wr_ready;
  logic [7:0][63:0]  mp_wr_data;
  logic [7:0]        mp_rd_valid;
  logic [7:0][63:0]  mp_rd_data;
  logic [7:0]        mp_rd_last;
  logic [7:0]        mp_rd_error;
  logic [7:0]        mp_wd_valid;
  logic [7:0]        mp_wd_error;

  logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  logic [31:0] sdram_dq_out;
  logic [31:0] sdram_dq_oe;
  logic [31:0] sdram_dq_in;

  logic [2:0]  bridge_stalled;
  logic        refresh_event;
  logic [3:0]  refresh_owed;

  mem_system #(
    .INIT_CYCLES      (INIT_CYCLES),
    .REFRESH_INTERVAL (REFRESH_INTERVAL)
  ) dut (.*);

  int     responder_errors;
  longint data_words;
  longint edges;
  int     refreshes;
  int     most_owed;

  sdram_responder #(
    .INIT_CYCLES      (INIT_CYCLES),
    .REFRESH_INTERVAL (REFRESH_INTERVAL)
  ) responder (
    .clk_mem, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in,
    .errors (responder_errors), .data_words, .edges, .refreshes, .most_owed
  );

  // command trace for schedule comparisons
  string command_log_name;
  int    command_log = 0;
  initial
    if ($value$plusargs("command_log=%s", command_log_name))
      command_log = $fopen(command_log_name, "w");

  always @(posedge clk_mem)
    if (command_log != 0 && !sdram_cs_n)
      $fdisplay(command_log, "%0d %b%b%b %0d %h %h", edges, sdram_ras_n, sdram_cas_n, sdram_we_n,
                sdram_ba, sdram_a, sdram_dqm);

  logic       run = 0;
  logic       strict = 0;
  logic       stream = 0;
  int         issued_reads [8];
  int         issued_writes [8];
  int         checked_words [8];
  int         mismatches [8];
  int         cut_reads [8];
  int         cut_writes [8];
  logic [7:0] idle;

  for (genvar p = 0; p < 8; p++) begin : gen_port
    smoke_requester #(.PORT(p), .SEED(17 + 101 * p)) requester (
      .clk_sys, .rst_sys_n, .run, .strict, .stream,
      .stream_write (p == 4 || p == 5),
      .cmd_valid (mp_cmd_valid[p]), .cmd_ready (mp_cmd_ready[p]),
      .cmd_write (mp_cmd_write[p]), .cmd_addr (mp_cmd_addr[p]), .cmd_len (mp_cmd_len[p]),
      .wr_valid (mp_wr_valid[p]), .wr_ready (mp_wr_ready[p]), .wr_data (mp_wr_data[p]),
      .rd_valid (mp_rd_valid[p]), .rd_data (mp_rd_data[p]), .rd_last (mp_rd_last[p]),
      .rd_error (mp_rd_error[p]), .wd_valid (mp_wd_valid[p]), .wd_error (mp_wd_error[p]),
      .issued_reads (issued_reads[p]), .issued_writes (issued_writes[p]),
      .checked_words (checked_words[p]), .mismatches (mismatches[p]),
      .cut_reads (cut_reads[p]), .cut_writes (cut_writes[p]), .idle (idle[p])
    );
  end

  int failures = 0;

  task automatic check(bit condition, string message);
    if (!condition) begin
      failures++;
      $display("mem_smoke: FAIL %s", message);
    end
  endtask

  task automatic register_read(input logic [15:0] addr, output logic [31:0] value, output logic error);
    @(posedge clk_sys);
    cfg_valid <= 1;
    cfg_write <= 0;
    cfg_addr <= addr;
    do @(posedge clk_sys); while (!cfg_done);
    value = cfg_rdata;
    error = cfg_error;
    cfg_valid <= 0;
  endtask

  task automatic wait_idle(string phase);
    int cycles = 0;
    run = 0;
    while (idle != 8'hFF && cycles < 20000) begin
      @(posedge clk_sys);
      cycles++;
    end
    check(idle == 8'hFF, {phase, ": requesters still waiting for returns"});
  endtask

  function automatic int total(int values [8]);
    int sum = 0;
    foreach (values[p]) sum += values[p];
    return sum;
  endfunction

  logic [31:0] value;
  logic        error;
  longint      words_before;
  longint      edges_before;
  real         efficiency;
  int          cuts_before;
  int          restart_cuts = 0;

  // bursts cut on the bus by a restart, counted inside the controller
  always @(posedge clk_mem)
    if (dut.controller.cut_now)
      restart_cuts++;

  initial begin
    repeat (5) @(posedge clk_sys);
    rst_sys_n = 1;
    @(posedge clk_mem);
    rst_mem_n <= 1;

    // power-up
    do register_read(16'h0000, value, error); while (!value[0]);
    $display("mem_smoke: initialized at %0t", $time);

    // random traffic
    run = 1;
    #60us;
    wait_idle("random traffic");

    // warm restarts in mid-traffic, a short pulse and a long hold
    strict = 1;
    run = 1;
    #7us;
    @(posedge clk_mem);
    mem_restart <= 1;
    repeat (64) @(posedge clk_mem);
    mem_restart <= 0;
    #10us;
    @(posedge clk_mem);
    mem_restart <= 1;
    #3us;
    register_read(16'h0000, value, error);
    check(value[1] == 1'b1, "RESTARTING not reported during the hold");
    #37us;
    @(posedge clk_mem);
    mem_restart <= 0;
    #10us;
    wait_idle("restart");
    check(restart_cuts > 0, "no burst was cut by the restarts");
    check(total(cut_reads) + total(cut_writes) == 0,
          $sformatf("%0d read and %0d write bursts reported with an error", total(cut_reads), total(cut_writes)));
    $display("mem_smoke: restarts cut %0d bursts, %0d read and %0d write bursts reported with an error",
             restart_cuts, total(cut_reads), total(cut_writes));

    // contents survive the restarts
    strict = 0;
    run = 1;
    #30us;
    wait_idle("after restart");

    // efficiency with 256-byte bursts, six read streams and two write streams
    stream = 1;
    run = 1;
    #5us;
    words_before = data_words;
    edges_before = edges;
    #60us;
    efficiency = real'(data_words - words_before) / real'(edges - edges_before);
    wait_idle("streams");
    $display("mem_smoke: bus efficiency with 256-byte bursts %.1f %%", 100.0 * efficiency);
    check(efficiency >= 0.85, "bus efficiency below 85 %");

    // registers
    register_read(16'h0000, value, error);
    check(value[1:0] == 2'b01 && !error, $sformatf("SDRAM_STATUS %h", value));
    register_read(16'h0004, value, error);
    check(value <= 32'(refreshes) && value + 1 >= 32'(refreshes), $sformatf("SDRAM_REFRESH_COUNT %0d, responder saw %0d", value, refreshes));
    register_read(16'h0008, value, error);
    check(value >= 1 && value <= 8, $sformatf("SDRAM_REFRESH_OWED_MAX %0d", value));
    register_read(16'h000C, value, error);
    check(value == 32'(total(issued_reads)), $sformatf("SDRAM_READ_BURSTS %0d, issued %0d", value, total(issued_reads)));
    register_read(16'h0010, value, error);
    check(value == 32'(total(issued_writes)), $sformatf("SDRAM_WRITE_BURSTS %0d, issued %0d", value, total(issued_writes)));
    register_read(16'h0014, value, error);
    check(value == 32'(total(cut_reads) + total(cut_writes)), $sformatf("SDRAM_ERROR_TOKENS %0d", value));
    register_read(16'h0018, value, error);
    check(error, "unmapped register read without error");

    check(responder_errors == 0, $sformatf("%0d SDRAM protocol errors", responder_errors));
    check(total(mismatches) == 0, $sformatf("%0d data or order mismatches", total(mismatches)));
    check(total(checked_words) > 5000, "too few words checked");
    $display("mem_smoke: %0d reads, %0d writes, %0d words checked, %0d refreshes, at most %0d owed",
             total(issued_reads), total(issued_writes), total(checked_words), refreshes, most_owed);

    if (failures == 0) begin
      $display("mem_smoke: PASS");
      $finish;
    end else begin
      $fatal(1, "mem_smoke: %0d checks failed", failures);
    end
  end

  initial begin
    #2ms;
    $fatal(1, "mem_smoke: FAIL time-out");
  end
endmodule
