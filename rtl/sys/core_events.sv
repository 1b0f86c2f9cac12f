module core_events (
  input  logic        clk_sys,
  input  logic        rst_sys_n,

  input  logic        core_reset_status,
  input  logic        stepping,
  input  logic [23:0] step_cycles,
  input  logic        enabled,

  input  logic        event_taken,
  output logic        event_request,
  output logic [7:0]  event_code,
  output logic [23:0] event_payload
);

  logic        reset_last;
  logic        stepping_last;
  logic        enabled_reported;
  logic        reset_pending;
  logic        step_pending;
  logic [23:0] step_traced;
  logic        reset_taken;
  logic        step_taken;
  logic        run_taken;

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      reset_last       <= 1'b0;
      stepping_last    <= 1'b0;
      enabled_reported <= 1'b0;
      reset_pending    <= 1'b0;
      step_pending     <= 1'b0;
      step_traced      <= '0;
    end else begin
      reset_last    <= core_reset_status;
      stepping_last <= stepping;
      if (run_taken)
        enabled_reported <= enabled;
      reset_pending <= (reset_pending && !reset_taken) || (core_reset_status && !reset_last);
      step_pending  <= (step_pending && !step_taken) || (stepping && !stepping_last);
      if (stepping && !stepping_last)
        step_traced <= step_cycles;
    end

  // reset, then step, then the run state as it stands
  always_comb begin
    event_request = 1'b1;
    event_code    = '0;
    event_payload = '0;
    reset_taken   = 1'b0;
    step_taken    = 1'b0;
    run_taken     = 1'b0;

    if (reset_pending) begin
      event_code  = trace_pkg::CORE_RESET;
      reset_taken = event_taken;
    end else if (step_pending) begin
      event_code    = trace_pkg::CORE_STEP;
      event_payload = step_traced;
      step_taken    = event_taken;
    end else if (enabled != enabled_reported) begin
      event_code = enabled ? trace_pkg::CORE_RUN : trace_pkg::CORE_STOP;
      run_taken  = event_taken;
    end else begin
      event_request = 1'b0;
    end
  end

endmodule
