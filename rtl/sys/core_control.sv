module core_control #(
  parameter int IN_FLIGHT_LIMIT = 64
) (
  input  logic        clk_sys,
  input  logic        rst_control_n,
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        core_run,
  input  logic        step_start,
  input  logic [23:0] step_cycles,
  output logic        step_ready,
  output logic        running,
  output logic        stepping,
  output logic        enabled,
  input  logic        core_reset_status,
  input  logic        core_reset_seen,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,
  output logic        cfg_error,

  output logic        core_clock_enable,
  output logic        reg_req_toggle,
  output logic        reg_req_write,
  output logic [12:2] reg_req_addr,
  output logic [31:0] reg_req_wdata,
  input  logic        reg_ack_toggle,
  input  logic [31:0] reg_ack_rdata,
  input  logic        reg_ack_error
);

  logic        link_rst_n;
  logic        run_applied;
  logic        step_toggle;
  logic        step_ack_sys;
  logic        ack_toggle_sys;
  logic        in_flight;
  logic        owner;
  logic        served;
  logic        access_allowed;
  logic        address_valid;
  logic        acknowledged;
  logic        take;
  logic        issue;
  logic        refuse;
  logic        run_core;
  logic        step_request_core;
  logic        step_seen;
  logic        step_ack_core;
  logic [23:0] step_count;
  logic [23:0] step_count_next;
  logic        step_begin;

  // sys-side toggles are cleared only once the core is seen in reset, so the
  // core never takes the clearing edge for a new request
  always_ff @(posedge clk_sys or negedge rst_control_n) begin
    if (!rst_control_n)
      link_rst_n <= 1'b0;
    else
      link_rst_n <= !core_reset_seen;
  end

  sync_level #(.WIDTH(2)) u_ack_sync (
    .clk   (clk_sys),
    .rst_n (link_rst_n),
    .d     ({step_ack_core, reg_ack_toggle}),
    .q     ({step_ack_sys, ack_toggle_sys})
  );

  // run and step
  // a stop waits for the core access in flight, because the core must keep
  // its clock until it has flipped the acknowledge toggle
  always_ff @(posedge clk_sys or negedge rst_control_n) begin
    if (!rst_control_n)
      run_applied <= 1'b0;
    else if (!in_flight)
      run_applied <= core_run;
  end

  always_ff @(posedge clk_sys or negedge link_rst_n) begin
    if (!link_rst_n)
      step_toggle <= 1'b0;
    else if (step_start)
      step_toggle <= !step_toggle;
  end

  // the core reset clears the acknowledge toggle some cycles before the sys
  // toggle is cleared, so the pair is compared only outside a core reset
  assign stepping   = step_toggle != step_ack_sys && !core_reset_status;
  assign running    = run_applied;
  assign step_ready = !core_run && !run_applied && !stepping && !core_reset_status && link_rst_n;

  // the applied clock enable for the trace. Its high and low phases last at
  // least one core cycle, longer than a sys cycle, so every phase is seen.
  sync_level #(.WIDTH(1)) u_enable_sync (
    .clk   (clk_sys),
    .rst_n (rst_control_n),
    .d     (core_clock_enable),
    .q     (enabled)
  );

  // core register access
  assign access_allowed = core_run && run_applied && !core_reset_status && link_rst_n;
  assign address_valid  = cfg_addr[15:13] == 3'b000 && cfg_addr[1:0] == 2'b00;
  assign acknowledged   = in_flight && ack_toggle_sys == reg_req_toggle;

  assign take   = cfg_valid && !served && !cfg_done && !in_flight;
  assign issue  = take && access_allowed && address_valid;
  assign refuse = take && !(access_allowed && address_valid);

  always_ff @(posedge clk_sys or negedge link_rst_n) begin
    if (!link_rst_n)
      reg_req_toggle <= 1'b0;
    else if (issue)
      reg_req_toggle <= !reg_req_toggle;
  end

  always_ff @(posedge clk_sys or negedge rst_control_n) begin
    if (!rst_control_n) begin
      reg_req_write <= 1'b0;
      reg_req_addr  <= '0;
      reg_req_wdata <= '0;
      in_flight     <= 1'b0;
      owner         <= 1'b0;
      served        <= 1'b0;
      cfg_done      <= 1'b0;
      cfg_rdata     <= '0;
      cfg_error     <= 1'b0;
    end else begin
      cfg_done  <= 1'b0;
      cfg_rdata <= '0;
      cfg_error <= 1'b0;

      if (!cfg_valid || cfg_done) begin
        served <= 1'b0;
        owner  <= 1'b0;
      end

      if (in_flight && core_reset_status) begin
        in_flight <= 1'b0;
        owner     <= 1'b0;
        if (owner && cfg_valid && !cfg_done) begin
          cfg_done  <= 1'b1;
          cfg_error <= 1'b1;
        end
      end else if (acknowledged) begin
        in_flight <= 1'b0;
        owner     <= 1'b0;
        if (owner && cfg_valid && !cfg_done) begin
          cfg_done  <= 1'b1;
          cfg_rdata <= reg_ack_error ? 32'h0 : reg_ack_rdata;
          cfg_error <= reg_ack_error;
        end
      end

      if (issue) begin
        served        <= 1'b1;
        owner         <= 1'b1;
        in_flight     <= 1'b1;
        reg_req_write <= cfg_write;
        reg_req_addr  <= cfg_addr[12:2];
        reg_req_wdata <= cfg_wdata;
      end

      if (refuse) begin
        served    <= 1'b1;
        cfg_done  <= 1'b1;
        cfg_error <= 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // An issued access cannot be withdrawn from the core, so it must be
  // acknowledged well inside the time-out of the interconnect. checking starts
  // clear, because flops hold random values until the first reset.
  logic checking;
  int   in_flight_cycles;

  initial checking = 1'b0;

  always_ff @(posedge clk_sys or negedge rst_control_n)
    if (!rst_control_n)
      checking <= 1'b0;
    else
      checking <= 1'b1;

  always_ff @(posedge clk_sys)
    if (!checking || !in_flight) begin
      in_flight_cycles <= 0;
    end else begin
      in_flight_cycles <= in_flight_cycles + 1;
      if (in_flight_cycles == IN_FLIGHT_LIMIT)
        $error("core_control: core access in flight for %0d sys cycles", IN_FLIGHT_LIMIT);
    end
`endif

  // core side
  sync_level #(.WIDTH(2)) u_core_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     ({step_toggle, run_applied}),
    .q     ({step_request_core, run_core})
  );

  // a step starts only after the run level has gone, so it adds exactly N cycles
  assign step_begin = step_request_core != step_seen && !run_core;

  always_comb begin
    if (step_begin)
      step_count_next = step_cycles;
    else if (step_count != '0)
      step_count_next = step_count - 24'd1;
    else
      step_count_next = '0;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      step_seen         <= 1'b0;
      step_ack_core     <= 1'b0;
      step_count        <= '0;
      core_clock_enable <= 1'b0;
    end else begin
      if (step_begin)
        step_seen <= step_request_core;
      if (!step_begin && step_count_next == '0)
        step_ack_core <= step_seen;
      step_count        <= step_count_next;
      core_clock_enable <= run_core || step_count_next != '0;
    end
  end

endmodule
