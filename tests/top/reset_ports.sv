module reset_port_check #(
  parameter string NAME = "port"
) (
  input logic clk,
  input logic in_reset,
  input logic open,
  input logic valid,
  input logic accept
);

  import "DPI-C" function void reset_port_entry(input string name);
  import "DPI-C" function void reset_port_first_cycle(input string name);
  import "DPI-C" function void reset_port_release(input string name, input int open, input int presented,
                                                  input int delay, input int taken_in_reset);

  // delay -1: the transfer was withdrawn, -2: the reset came back first
  logic was_in_reset = 1'b1;
  logic waiting = 1'b0;
  logic first_open = 1'b0;
  int   first_taken = 0;
  int   delay = 0;
  int   taken_in_reset = 0;

  always @(posedge clk) begin
    was_in_reset <= in_reset;

    if (in_reset) begin
      if (!was_in_reset)
        reset_port_entry(NAME);
      if (valid && accept)
        taken_in_reset <= taken_in_reset + 1;
      if (waiting) begin
        reset_port_release(NAME, int'(first_open), 1, -2, first_taken);
        waiting <= 1'b0;
      end
    end else if (was_in_reset) begin
      reset_port_first_cycle(NAME);
      if (valid && accept)
        reset_port_release(NAME, int'(open), 1, 0, taken_in_reset);
      else if (valid) begin
        waiting     <= 1'b1;
        first_open  <= open;
        first_taken <= taken_in_reset;
        delay       <= 1;
      end else
        reset_port_release(NAME, int'(open), 0, 0, taken_in_reset);
      taken_in_reset <= 0;
    end else if (waiting) begin
      if (valid && accept) begin
        reset_port_release(NAME, int'(first_open), 1, delay, first_taken);
        waiting <= 1'b0;
      end else if (!valid) begin
        reset_port_release(NAME, int'(first_open), 1, -1, first_taken);
        waiting <= 1'b0;
      end else
        delay <= delay + 1;
    end
  end

endmodule

// sys datapath registers behind the interconnect, which holds an access through a sys reset
bind flowref_system reset_port_check #(.NAME("dma registers")) u_dma_registers_check (
  .clk(clk_sys), .in_reset(!rst_sys_n), .open(1'b1), .valid(dma_cfg_valid), .accept(dma_cfg_done));
bind flowref_system reset_port_check #(.NAME("sdram registers")) u_sdram_registers_check (
  .clk(clk_sys), .in_reset(!rst_sys_n), .open(1'b1), .valid(sdram_cfg_valid), .accept(sdram_cfg_done));
bind flowref_system reset_port_check #(.NAME("display registers")) u_display_registers_check (
  .clk(clk_sys), .in_reset(!rst_sys_n), .open(1'b1), .valid(display_cfg_valid), .accept(display_cfg_done));
bind flowref_system reset_port_check #(.NAME("trace registers")) u_trace_registers_check (
  .clk(clk_sys), .in_reset(!rst_sys_n), .open(1'b1), .valid(trace_cfg_valid), .accept(trace_cfg_done));

// core window, closed from the core reset request until RESET_STATUS bit 2 clears
bind core_control reset_port_check #(.NAME("core registers")) u_core_registers_check (
  .clk(clk_sys), .in_reset(core_reset_status), .open(access_allowed),
  .valid(cfg_valid && !served && !cfg_done && !in_flight), .accept(issue));

// core streams from the first enabled cycle after a reset, stop or step; a word counts as waiting only
// where the core has room for it, or the crossing room for an output
bind refine_core reset_port_check #(.NAME("core inputs")) u_core_inputs_check (
  .clk(clk_core), .in_reset(!(core_clock_enable && rst_core_n)), .open(ports_open),
  .valid((fwd_in_valid && forward_level < QUEUE_FULL) || (bwd_in_valid && backward_level < QUEUE_FULL)
         || (guide0_in_valid && guide0_level < QUEUE_FULL) || (guide1_in_valid && guide1_level < QUEUE_FULL)),
  .accept(forward_push || backward_push || guide0_push || guide1_push));
bind refine_core reset_port_check #(.NAME("core outputs")) u_core_outputs_check (
  .clk(clk_core), .in_reset(!(core_clock_enable && rst_core_n)), .open(ports_open),
  .valid((forward_out_level != 0 && fwd_out_ready) || (backward_out_level != 0 && bwd_out_ready)),
  .accept(forward_pop || backward_pop));

// the burst waiting in the SDRAM controller through a warm restart, which ends as the controller enters
// its run state, a cycle before the registered RESTARTING bit falls
bind sdram_controller reset_port_check #(.NAME("waiting burst")) u_waiting_burst_check (
  .clk(clk_mem), .in_reset(restart_pending || mem_restart), .open(state == ST_RUN), .valid(next_valid),
  .accept(issue_active || issue_column || issue_pre));

// line tokens toward the pix side
bind display_unit reset_port_check #(.NAME("line tokens")) u_line_tokens_check (
  .clk(clk_pix), .in_reset(!rst_pix_n), .open(u_line_crossing.read_open), .valid(line_valid),
  .accept(line_valid && line_release));

// bytes from the USB FIFO device, taken on an edge with RXF_N, OE_N and RD_N low
bind usb_fifo_port reset_port_check #(.NAME("usb receive")) u_usb_receive_check (
  .clk(clk_usb), .in_reset(!rst_usb_n), .open(!usb_oe_n), .valid(!usb_rxf_n),
  .accept(!usb_rxf_n && !usb_oe_n && !usb_rd_n));
