`timescale 1ps / 1ps

module sys_smoke_tb;

  logic clk_mem = 0, clk_sys = 0, clk_core = 0, clk_pix = 0, clk_usb = 0;
  always #4000 clk_mem  = !clk_mem;
  always #8000 clk_sys  = !clk_sys;
  always #10000 clk_core = !clk_core;
  always #7042 clk_pix  = !clk_pix;
  always #8333 clk_usb  = !clk_usb;

  logic       pll_a_locked = 0, pll_b_locked = 0, pll_c_locked = 0;
  logic       button_reset_n = 0;
  int         failures = 0;

  // device under test
  logic       rst_control_n, rst_mem_n, mem_restart, rst_sys_n, rst_core_n, rst_pix_n, rst_usb_n;
  logic       core_in_reset, core_reset_status, core_reset_seen;
  logic [4:0] reset_pulse, reset_hold, reset_status;
  logic [2:0] pll_locked_sys;

  reset_control u_reset_control (.*);

  logic        sys_valid = 0, sys_write = 0, sys_done, sys_error;
  logic [15:0] sys_addr = 0;
  logic [31:0] sys_wdata = 0, sys_rdata;
  logic        core_run, step_start, step_ready, core_running, core_stepping, core_enabled;
  logic [23:0] step_cycles;
  logic [3:0]  led;

  system_registers u_system_registers (
    .clk_sys, .rst_control_n,
    .cfg_valid (sys_valid), .cfg_write (sys_write), .cfg_addr (sys_addr), .cfg_wdata (sys_wdata),
    .cfg_done (sys_done), .cfg_rdata (sys_rdata), .cfg_error (sys_error),
    .pll_locked (pll_locked_sys), .reset_pulse, .reset_hold, .reset_status,
    .core_run, .step_start, .step_cycles, .step_ready,
    .core_running, .core_stepping, .core_in_reset (core_reset_status), .led
  );

  logic        core_valid = 0, core_write = 0, core_done, core_error;
  logic [15:0] core_addr = 0;
  logic [31:0] core_wdata = 0, core_rdata;
  logic        core_clock_enable, reg_req_toggle, reg_req_write, reg_ack_toggle, reg_ack_error;
  logic [12:2] reg_req_addr;
  logic [31:0] reg_req_wdata, reg_ack_rdata;

  // the stand-in core below answers after up to 200 core cycles, slower than the register file
  core_control #(.IN_FLIGHT_LIMIT(512)) u_core_control (
    .clk_sys, .rst_control_n, .clk_core, .rst_core_n,
    .core_run, .step_start, .step_cycles, .step_ready,
    .running (core_running), .stepping (core_stepping), .enabled (core_enabled),
    .core_reset_status, .core_reset_seen,
    .cfg_valid (core_valid), .cfg_write (core_write), .cfg_addr (core_addr), .cfg_wdata (core_wdata),
    .cfg_done (core_done), .cfg_rdata (core_rdata), .cfg_error (core_error),
    .core_clock_enable, .reg_req_toggle, .reg_req_write, .reg_req_addr, .reg_req_wdata,
    .reg_ack_toggle, .reg_ack_rdata, .reg_ack_error
  );

  // core control events, each taken in the cycle it is presented
  logic        event_request;
  logic [7:0]  event_code;
  logic [23:0] event_payload;

  core_events u_core_events (
    .clk_sys, .rst_sys_n, .core_reset_status, .stepping (core_stepping), .step_cycles,
    .enabled (core_enabled), .event_taken (1'b1), .event_request, .event_code, .event_payload
  );

  logic [3:0]       dma_rd_valid = 0, dma_rd_ready;
  logic [3:0][63:0] dma_rd_data = '0;
  logic [1:0]       dma_wr_valid, dma_wr_ready = 2'b11;
  logic [1:0][63:0] dma_wr_data;
  logic [3:0]       in_valid, in_ready;
  logic [3:0][31:0] in_data;
  logic [1:0]       out_valid, out_ready;
  logic [1:0][31:0] out_data;

  core_stream_crossings u_crossings (
    .clk_sys, .core_in_reset, .clk_core, .rst_core_n,
    .core_rd_valid (dma_rd_valid), .core_rd_ready (dma_rd_ready), .core_rd_data (dma_rd_data),
    .core_wr_valid (dma_wr_valid), .core_wr_ready (dma_wr_ready), .core_wr_data (dma_wr_data),
    .in_valid, .in_ready, .in_data, .out_valid, .out_ready, .out_data
  );

  // core stand-in: register port on the enabled core clock, streams looped back
  int          ack_delay = 4;
  logic [1:0]  request_sync;
  logic        request_seen;
  int          pending;
  logic [31:0] scratch;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_sync   <= '0;
      request_seen   <= 1'b0;
      pending        <= 0;
      reg_ack_toggle <= 1'b0;
      reg_ack_rdata  <= '0;
      reg_ack_error  <= 1'b0;
      scratch        <= '0;
    end else if (core_clock_enable) begin
      request_sync <= {request_sync[0], reg_req_toggle};
      if (pending == 0 && request_sync[1] != request_seen) begin
        request_seen <= request_sync[1];
        pending      <= ack_delay;
      end else if (pending == 1) begin
        reg_ack_error <= reg_req_addr == 11'h7FF;
        if (reg_req_write)
          scratch <= reg_req_wdata;
        reg_ack_rdata <= reg_req_addr == 11'h001 ? scratch : {16'hC0DE, 3'b0, reg_req_addr, 2'b00};
        pending <= 0;
      end else if (pending > 1) begin
        pending <= pending - 1;
      end
      if (pending == 0 && reg_ack_toggle != request_seen && !(request_sync[1] != request_seen))
        reg_ack_toggle <= request_seen;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_loop
    assign out_valid[c] = in_valid[c] && core_clock_enable && rst_core_n;
    assign out_data[c]  = in_data[c];
    assign in_ready[c]  = out_ready[c] && core_clock_enable && rst_core_n;
  end
  assign in_ready[3:2] = {2{core_clock_enable && rst_core_n}};

  // bus tasks
  task automatic expect_true(input bit condition, input string what);
    if (!condition) begin
      failures++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  task automatic sys_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int cycles = 0;
    @(posedge clk_sys);
    sys_valid <= 1; sys_write <= write; sys_addr <= addr; sys_wdata <= wdata;
    do begin
      @(posedge clk_sys);
      cycles++;
    end while (!sys_done && cycles < 4096);
    expect_true(sys_done, "system register access ended");
    rdata = sys_rdata;
    error = sys_error;
    sys_valid <= 0;
  endtask

  task automatic core_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output logic error);
    int cycles = 0;
    @(posedge clk_sys);
    core_valid <= 1; core_write <= write; core_addr <= addr; core_wdata <= wdata;
    do begin
      @(posedge clk_sys);
      cycles++;
    end while (!core_done && cycles < 4096);
    expect_true(core_done, "core register access ended");
    rdata = core_rdata;
    error = core_error;
    core_valid <= 0;
  endtask

  task automatic sys_write_expect(input logic [15:0] addr, input logic [31:0] wdata, input bit error_expected);
    logic [31:0] rdata;
    logic        error;
    sys_access(1, addr, wdata, rdata, error);
    expect_true(error == error_expected, $sformatf("write 0x%02h = 0x%0h error %0b", addr, wdata, error));
  endtask

  task automatic sys_read(input logic [15:0] addr, output logic [31:0] rdata);
    logic error;
    sys_access(0, addr, 0, rdata, error);
    expect_true(!error, $sformatf("read 0x%02h without error", addr));
  endtask

  // reset and enable monitors
  int core_reset_cycles, mem_restart_cycles, enable_cycles;
  bit core_reset_outside_bracket;

  always @(posedge clk_core) begin
    if (!rst_core_n) core_reset_cycles++;
    if (core_clock_enable) enable_cycles++;
  end
  always @(posedge clk_mem) if (mem_restart) mem_restart_cycles++;
  always @(negedge rst_core_n) if (rst_control_n && !core_in_reset) core_reset_outside_bracket = 1;
  always @(posedge rst_core_n) #1 if (rst_control_n && !core_in_reset) core_reset_outside_bracket = 1;

  // event log and step monitor
  typedef struct {
    logic [7:0]  code;
    logic [23:0] payload;
    realtime     at;
  } core_event_t;

  core_event_t events [$];
  int          step_starts, stepping_rises;
  logic        stepping_last = 0;

  always @(posedge clk_sys) begin
    if (event_request)
      events.push_back('{event_code, event_payload, $realtime});
    if (step_start)
      step_starts++;
    if (core_stepping && !stepping_last)
      stepping_rises++;
    stepping_last <= core_stepping;
  end

  function automatic string event_list();
    string text = "";
    foreach (events[i])
      text = {text, $sformatf(" %02h:%0d", events[i].code, events[i].payload)};
    return text;
  endfunction

  task automatic expect_events(input string expected, input string what);
    expect_true(event_list() == expected, $sformatf("%s gave events%s, expected%s", what, event_list(), expected));
  endtask

  task automatic wait_status_clear(input int bit_index);
    logic [31:0] status;
    int          tries = 0;
    do begin
      sys_read(16'h18, status);
      tries++;
    end while (status[bit_index] && tries < 100);
    expect_true(!status[bit_index], $sformatf("RESET_STATUS bit %0d clears", bit_index));
  endtask

  // streams, sampled at the falling edge ahead of the transfer edge
  task automatic stream_words(input int count);
    logic [63:0] sent [$];
    int          received = 0;
    fork
      begin
        for (int i = 0; i < count; i++) begin
          logic [63:0] word = {16'hB000 | 16'(2 * i + 1), 16'(i), 16'hA000 | 16'(2 * i), 16'(i)};
          bit          moved;
          dma_rd_data[0]  = word;
          dma_rd_valid[0] = 1;
          sent.push_back(word);
          do begin
            @(negedge clk_sys);
            moved = dma_rd_ready[0];
            @(posedge clk_sys);
            #1;
          end while (!moved);
        end
        dma_rd_valid[0] = 0;
      end
      begin
        while (received < count) begin
          @(negedge clk_sys);
          if (dma_wr_valid[0] && dma_wr_ready[0]) begin
            expect_true(sent.size() > 0 && dma_wr_data[0] == sent[0],
                        $sformatf("stream word %0d returns in order", received));
            void'(sent.pop_front());
            received++;
          end
        end
      end
    join
  endtask

  // sequence
  initial begin
    logic [31:0] rdata;
    logic        error;
    int          enable_start;

    #100000 pll_a_locked = 1; pll_b_locked = 1; pll_c_locked = 1;
    #50000 button_reset_n = 1;
    repeat (20) @(posedge clk_sys);

    sys_read(16'h00, rdata);
    expect_true(rdata == 32'h464C_5250, "SYS_ID");
    sys_read(16'h0C, rdata);
    expect_true(rdata == 32'h7, "CLOCK_STATUS after lock");
    wait_status_clear(0);
    sys_read(16'h18, rdata);
    expect_true(rdata == 0, "no domain in reset after power-up");
    expect_true(!core_in_reset, "core_in_reset low after power-up");
    sys_write_expect(16'h00, 32'h1, 1);
    sys_write_expect(16'h40, 32'h1, 1);

    // core access refused while stopped
    core_access(0, 16'h0000, 0, rdata, error);
    expect_true(error, "core access while stopped ends with an error");

    // run and access
    sys_write_expect(16'h20, 32'h1, 0);
    repeat (10) @(posedge clk_sys);
    core_access(0, 16'h0010, 0, rdata, error);
    expect_true(!error && rdata == 32'hC0DE_0010, $sformatf("core read returns 0x%08h", rdata));
    core_access(1, 16'h0004, 32'h1234_5678, rdata, error);
    expect_true(!error, "core write");
    core_access(0, 16'h0004, 0, rdata, error);
    expect_true(!error && rdata == 32'h1234_5678, "core read back");
    core_access(0, 16'h1FFC, 0, rdata, error);
    expect_true(error, "core error response passed on");
    core_access(0, 16'h2000, 0, rdata, error);
    expect_true(error, "core access outside the window refused");

    // streams through the crossings
    stream_words(40);

    // stop requested while an access is in flight waits for the acknowledge
    ack_delay = 60;
    fork
      core_access(0, 16'h0020, 0, rdata, error);
      begin
        repeat (8) @(posedge clk_sys);
        sys_write_expect(16'h20, 32'h0, 0);
        expect_true(core_running, "stop deferred while an access is in flight");
      end
    join
    expect_true(!error && rdata == 32'hC0DE_0020, "access in flight completes across a stop");
    repeat (10) @(posedge clk_core);
    expect_true(!core_clock_enable, "core clock stopped after the access");
    ack_delay = 4;

    // gated step of exactly N cycles
    sys_write_expect(16'h24, 32'h0, 1);
    sys_write_expect(16'h24, 32'h0100_0000, 1);
    enable_start = enable_cycles;
    events.delete();
    sys_write_expect(16'h24, 32'd100, 0);
    repeat (140) @(posedge clk_core);
    expect_true(enable_cycles - enable_start == 100, $sformatf("step of 100 gave %0d cycles", enable_cycles - enable_start));
    sys_read(16'h28, rdata);
    expect_true(rdata == 0, "CORE_STATUS idle after the step");

    // the step raises and lowers the clock enable, seen within a sys cycle
    expect_events(" 3a:100 38:0 39:0", "step of 100");
    if (events.size() == 3) begin
      $display("step of 100: clock enable seen high for %0t ps", events[2].at - events[1].at);
      expect_true(events[2].at - events[1].at >= 1984ns && events[2].at - events[1].at <= 2016ns,
                  $sformatf("enable seen high for %0t ps in a step of 100", events[2].at - events[1].at));
    end

    // core reset after the step, core idle
    events.delete();
    sys_write_expect(16'h10, 32'h4, 0);
    wait_status_clear(2);
    repeat (20) @(posedge clk_sys);
    expect_events(" 3b:0", "core reset after a step");
    sys_read(16'h28, rdata);
    expect_true(rdata == 0, "CORE_STATUS idle after the core reset");
    sys_write_expect(16'h20, 32'h1, 0);
    sys_write_expect(16'h24, 32'd5, 1);

    // core reset pulse: exactly 64 cycles, bracketed by core_in_reset
    core_reset_cycles = 0;
    repeat (10) @(posedge clk_sys);
    events.delete();
    sys_write_expect(16'h10, 32'h4, 0);
    wait_status_clear(2);
    expect_true(core_reset_cycles == 64, $sformatf("core reset pulse of %0d cycles", core_reset_cycles));
    expect_true(!core_reset_outside_bracket, "core reset inside the core_in_reset interval");

    // access in the first cycle after the reset ends
    core_access(0, 16'h0010, 0, rdata, error);
    expect_true(!error && rdata == 32'hC0DE_0010, "core access right after reset");
    stream_words(8);
    expect_events(" 3b:0 39:0 38:0", "core reset while running");

    // a core reset ends an access in flight with an error
    ack_delay = 200;
    fork
      core_access(0, 16'h0030, 0, rdata, error);
      begin
        repeat (10) @(posedge clk_sys);
        sys_write_expect(16'h10, 32'h4, 0);
      end
    join
    expect_true(error, "access in flight ended by a core reset");
    ack_delay = 4;
    wait_status_clear(2);
    core_access(0, 16'h0010, 0, rdata, error);
    expect_true(!error && rdata == 32'hC0DE_0010, "toggles paired after the reset");

    // core hold
    sys_write_expect(16'h14, 32'h4, 0);
    repeat (200) @(posedge clk_core);
    expect_true(!rst_core_n && core_in_reset, "core held in reset");
    core_access(0, 16'h0010, 0, rdata, error);
    expect_true(error, "core access while held in reset ends with an error");
    sys_write_expect(16'h14, 32'h0, 0);
    wait_status_clear(2);
    expect_true(rst_core_n && !core_in_reset, "core released after the hold");

    // mem restart: a level of 64 mem cycles, rst_mem_n untouched
    mem_restart_cycles = 0;
    sys_write_expect(16'h10, 32'h1, 0);
    wait_status_clear(0);
    expect_true(mem_restart_cycles == 64, $sformatf("mem restart of %0d cycles", mem_restart_cycles));
    expect_true(rst_mem_n, "rst_mem_n stays high on a host mem reset");

    // sys, pix and usb pulses
    sys_write_expect(16'h10, 32'h1A, 0);
    for (int i = 0; i < 20 && rst_sys_n; i++)
      @(posedge clk_sys);
    @(posedge clk_sys);
    expect_true(core_in_reset && !rst_sys_n, "sys pulse reaches the crossings");
    wait_status_clear(1);
    wait_status_clear(3);
    wait_status_clear(4);
    expect_true(rst_sys_n && rst_pix_n && rst_usb_n && rst_control_n, "domains back after pulses");
    stream_words(8);

    // loss of lock
    pll_b_locked = 0;
    repeat (4) @(posedge clk_pix);
    expect_true(!rst_pix_n && rst_sys_n, "pll b loss resets pix alone");
    pll_b_locked = 1;
    wait_status_clear(3);

    sys_write_expect(16'h30, 32'h5, 0);
    expect_true(led == 4'h5, "LEDS");

    expect_true(stepping_rises == step_starts,
                $sformatf("CORE_STATUS stepping rose %0d times for %0d steps", stepping_rises, step_starts));

    if (failures == 0)
      $display("sys_smoke: PASS");
    else
      $display("sys_smoke: FAIL (%0d)", failures);
    $finish(failures != 0);
  end

  initial begin
    #20ms;
    $display("sys_smoke: FAIL (time-out)");
    $finish(1);
  end

endmodule
