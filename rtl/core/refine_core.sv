module refine_core (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        core_clock_enable,
  input  logic        fwd_in_valid,
  output logic        fwd_in_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] fwd_in_data,
  input  logic        bwd_in_valid,
  output logic        bwd_in_ready,
  input  logic [31:0] bwd_in_data,
  input  logic        guide0_in_valid,
  output logic        guide0_in_ready,
  input  logic [31:0] guide0_in_data,
  input  logic        guide1_in_valid,
  output logic        guide1_in_ready,
  input  logic [31:0] guide1_in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        fwd_out_valid,
  input  logic        fwd_out_ready,
  output logic [31:0] fwd_out_data,
  output logic        bwd_out_valid,
  input  logic        bwd_out_ready,
  output logic [31:0] bwd_out_data,
  input  logic        reg_req_toggle,
  input  logic        reg_req_write,
  input  logic [12:2] reg_req_addr,
  input  logic [31:0] reg_req_wdata,
  output logic        reg_ack_toggle,
  output logic [31:0] reg_ack_rdata,
  output logic        reg_ack_error,
  output logic        frame_active
);

  import median_pkg::MEDIAN_LATENCY;
  import median_pkg::WEIGHT_BITS;

  // pipeline depth in advances, counted from the step
  localparam int CHECK_DONE   = 14;
  localparam int WINDOW_DONE  = 15;
  localparam int WEIGHTS_DONE = 20;
  localparam int OUTPUT_STAGE = WEIGHTS_DONE + MEDIAN_LATENCY;
  // the window of a pixel is complete two columns after its own
  localparam int TOKEN_DEPTH  = OUTPUT_STAGE + 2;

  localparam int QUEUE_LOG2   = 2;
  localparam logic [QUEUE_LOG2:0] QUEUE_FULL = (QUEUE_LOG2+1)'(1 << QUEUE_LOG2);
  localparam int MEDIAN_COPIES = 4;
  localparam int COPIES       = 5 + 2 * MEDIAN_COPIES;

  typedef struct packed {
    logic       write;
    logic       check;
    logic       output_word;
    logic [4:0] rows_in_frame;
  } row_flags_t;

  typedef struct packed {
    logic       step;
    logic       write;
    logic       check;
    logic       output_word;
    logic       last;
    logic [4:0] rows_in_frame;
    logic [4:0] columns_in_frame;
    logic [9:0] column;
    logic [8:0] row;
    logic [4:0] write_slot;
    logic [4:0] center_slot;
    logic [1:0] window_slot;
    logic [3:0] fail_factor;
  } token_t;

  function automatic row_flags_t row_flags(logic [9:0] row, logic [8:0] height);
    row_flags_t flags;
    flags.write       = row < 10'(height);
    flags.check       = row >= 10'd9 && row < 10'(height) + 10'd9;
    flags.output_word = row >= 10'd11;
    for (int k = 0; k < 5; k++)
      flags.rows_in_frame[k] = row + 10'(k) >= 10'd13 && row + 10'(k) < 10'(height) + 10'd13;
    return flags;
  endfunction

  // register file
  logic        frame_enable;
  logic [9:0]  register_width;
  logic [8:0]  register_height;
  logic [15:0] register_threshold;
  logic [3:0]  register_fail_factor;
  logic        range_write;
  logic [9:0]  range_index;
  logic [7:0]  range_value;
  logic [7:0]  range_zero;
  logic        input_stall;
  logic        output_stall;
  logic [31:0] frame_count;
  logic [31:0] frame_cycles;
  logic [31:0] cycle_counter;
  logic [31:0] stall_cycles;

  core_registers registers (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .core_clock_enable(core_clock_enable),
    .reg_req_toggle   (reg_req_toggle),
    .reg_req_write    (reg_req_write),
    .reg_req_addr     (reg_req_addr),
    .reg_req_wdata    (reg_req_wdata),
    .reg_ack_toggle   (reg_ack_toggle),
    .reg_ack_rdata    (reg_ack_rdata),
    .reg_ack_error    (reg_ack_error),
    .frame_active     (frame_active),
    .input_stall      (input_stall),
    .output_stall     (output_stall),
    .frame_count      (frame_count),
    .frame_cycles     (frame_cycles),
    .cycle_counter    (cycle_counter),
    .stall_cycles     (stall_cycles),
    .frame_enable     (frame_enable),
    .width            (register_width),
    .height           (register_height),
    .threshold        (register_threshold),
    .fail_factor      (register_fail_factor),
    .range_write      (range_write),
    .range_index      (range_index),
    .range_value      (range_value),
    .range_zero       (range_zero)
  );

  // control section, running whenever the core clock runs
  logic run_clk;

  cell_clock_gate root_gate (
    .clk        (clk_core),
    .enable     (core_clock_enable),
    .test_enable(1'b0),
    .gclk       (run_clk)
  );

  // decision copies
  // every consumer group reads its own registered copy, so that the step
  // decision loop below drives nothing outside its own flops. the first
  // ADVANCE_GROUPS groups also take the advance.
  localparam int LOOP           = 0;
  localparam int QUEUES         = 1;
  localparam int STATISTICS     = 2;
  localparam int POSITION       = 3;
  localparam int TOKENS         = 4;
  localparam int ADVANCE_GROUPS = 3;
  localparam int GROUPS         = 5;

  logic [ADVANCE_GROUPS-1:0] decision;
  logic [GROUPS-1:0]         decision_step;
  logic [ADVANCE_GROUPS-1:0] advance;
  logic [GROUPS-1:0]         step_taken;

  // a step is always an advance, so the step copy alone gives step_taken
  assign advance    = {ADVANCE_GROUPS{core_clock_enable}} & decision;
  assign step_taken = {GROUPS{core_clock_enable}} & decision_step;

  // stream queues
  logic                  forward_push, backward_push, guide0_push, guide1_push;
  logic                  flow_pop, guide_pop;
  logic [29:0]           forward_head, backward_head;
  logic [23:0]           guide0_head, guide1_head;
  logic [QUEUE_LOG2:0]   forward_level, backward_level, guide0_level, guide1_level;
  logic                  output_push;
  logic                  forward_pop, backward_pop;
  logic [31:0]           forward_result, backward_result;
  logic [QUEUE_LOG2:0]   forward_out_level, backward_out_level;
  logic                  core_awake;
  logic                  ports_open;

  // a flop rather than the reset net itself, so that no reset reaches logic
  always_ff @(posedge run_clk or negedge rst_core_n)
    if (!rst_core_n)
      core_awake <= 1'b0;
    else if (core_clock_enable)
      core_awake <= 1'b1;

  assign ports_open = core_clock_enable && core_awake;

  assign fwd_in_ready    = ports_open && forward_level < QUEUE_FULL;
  assign bwd_in_ready    = ports_open && backward_level < QUEUE_FULL;
  assign guide0_in_ready = ports_open && guide0_level < QUEUE_FULL;
  assign guide1_in_ready = ports_open && guide1_level < QUEUE_FULL;
  assign fwd_out_valid   = ports_open && forward_out_level != 0;
  assign bwd_out_valid   = ports_open && backward_out_level != 0;

  assign forward_push  = fwd_in_valid && fwd_in_ready;
  assign backward_push = bwd_in_valid && bwd_in_ready;
  assign guide0_push   = guide0_in_valid && guide0_in_ready;
  assign guide1_push   = guide1_in_valid && guide1_in_ready;
  assign forward_pop   = fwd_out_valid && fwd_out_ready;
  assign backward_pop  = bwd_out_valid && bwd_out_ready;

  core_fifo #(.WIDTH(30), .DEPTH_LOG2(QUEUE_LOG2)) forward_queue (
    .clk(run_clk), .enable(core_clock_enable), .rst_n(rst_core_n),
    .push(forward_push), .push_data(fwd_in_data[31:2]), .pop(flow_pop), .head(forward_head), .level(forward_level));

  core_fifo #(.WIDTH(30), .DEPTH_LOG2(QUEUE_LOG2)) backward_queue (
    .clk(run_clk), .enable(core_clock_enable), .rst_n(rst_core_n),
    .push(backward_push), .push_data(bwd_in_data[31:2]), .pop(flow_pop), .head(backward_head), .level(backward_level));

  core_fifo #(.WIDTH(24), .DEPTH_LOG2(QUEUE_LOG2)) guide0_queue (
    .clk(run_clk), .enable(core_clock_enable), .rst_n(rst_core_n),
    .push(guide0_push), .push_data(guide0_in_data[23:0]), .pop(guide_pop), .head(guide0_head), .level(guide0_level));

  core_fifo #(.WIDTH(24), .DEPTH_LOG2(QUEUE_LOG2)) guide1_queue (
    .clk(run_clk), .enable(core_clock_enable), .rst_n(rst_core_n),
    .push(guide1_push), .push_data(guide1_in_data[23:0]), .pop(guide_pop), .head(guide1_head), .level(guide1_level));

  core_fifo #(.WIDTH(32), .DEPTH_LOG2(QUEUE_LOG2)) forward_out_queue (
    .clk(run_clk), .enable(core_clock_enable), .rst_n(rst_core_n),
    .push(output_push), .push_data(forward_result), .pop(forward_pop), .head(fwd_out_data), .level(forward_out_level));

  core_fifo #(.WIDTH(32), .DEPTH_LOG2(QUEUE_LOG2)) backward_out_queue (
    .clk(run_clk), .enable(core_clock_enable), .rst_n(rst_core_n),
    .push(output_push), .push_data(backward_result), .pop(backward_pop), .head(bwd_out_data), .level(backward_out_level));

  // step sequencer: position of the next step
  logic        started;
  logic [8:0]  row;
  logic [9:0]  column;
  logic [4:0]  slot;
  logic        at_row_end;
  logic        at_last_row;
  row_flags_t  current_flags;
  row_flags_t  next_flags;
  logic [9:0]  frame_width;
  logic [8:0]  frame_height;
  logic [15:0] frame_threshold;
  logic [3:0]  frame_fail_factor;
  logic        drain_pending;
  token_t      token [1:TOKEN_DEPTH];
  token_t      token_now;

  logic       row_end_next, last_row_next;
  row_flags_t first_flags, second_flags, following_flags;

  assign row_end_next    = column + 10'd1 == frame_width - 10'd1;
  assign last_row_next   = 10'(row) + 10'd1 == 10'(frame_height) + 10'd10;
  assign first_flags     = row_flags(10'd0, register_height);
  assign second_flags    = row_flags(10'd1, register_height);
  assign following_flags = row_flags(10'(row) + 10'd2, frame_height);

  always_ff @(posedge run_clk or negedge rst_core_n)
    if (!rst_core_n) begin
      started     <= 1'b0;
      row         <= 9'd0;
      column      <= 10'd0;
      slot        <= 5'd0;
      at_row_end  <= 1'b0;
      at_last_row <= 1'b0;
    end else if (step_taken[POSITION]) begin
      if (!started) begin
        started           <= 1'b1;
        row               <= 9'd0;
        column            <= 10'd1;
        slot              <= 5'd0;
        at_row_end        <= 1'b0;
        at_last_row       <= 1'b0;
      end else if (at_row_end) begin
        if (at_last_row)
          started <= 1'b0;
        row         <= row + 9'd1;
        column      <= 10'd0;
        slot        <= slot == 5'd17 ? 5'd0 : slot + 5'd1;
        at_row_end  <= 1'b0;
        at_last_row <= last_row_next;
      end else begin
        column     <= column + 10'd1;
        at_row_end <= row_end_next;
      end
    end

  always_ff @(posedge run_clk)
    if (step_taken[POSITION]) begin
      if (!started) begin
        frame_width       <= register_width;
        frame_height      <= register_height;
        frame_threshold   <= register_threshold;
        frame_fail_factor <= register_fail_factor;
        current_flags     <= first_flags;
        next_flags        <= second_flags;
      end else if (at_row_end) begin
        current_flags <= next_flags;
        next_flags    <= following_flags;
      end
    end

  logic need_flow, need_guide, last_now;

  assign need_flow  = !started || current_flags.write;
  assign need_guide = started && current_flags.check;
  assign last_now   = started && at_row_end && at_last_row;
  assign flow_pop   = step_taken[QUEUES] && need_flow;
  assign guide_pop  = step_taken[QUEUES] && need_guide;

  // step decision loop
  // one cycle ahead, from the queue levels as they will be after this cycle.
  // the loop keeps its own copies of the position flags, queue levels, drain
  // flag and last token flags, loaded with the same values as the originals,
  // so that every flop it reads sits in one small cluster.
  logic loop_started, loop_at_row_end, loop_at_last_row;
  logic loop_current_write, loop_current_check, loop_next_write, loop_next_check;
  logic loop_output_word, loop_last, loop_drain_pending;
  logic [QUEUE_LOG2:0] loop_forward_level, loop_backward_level, loop_guide0_level, loop_guide1_level;
  logic [QUEUE_LOG2:0] loop_forward_out_level, loop_backward_out_level;

  (* keep *)
  always_ff @(posedge run_clk or negedge rst_core_n)
    if (!rst_core_n) begin
      loop_started     <= 1'b0;
      loop_at_row_end  <= 1'b0;
      loop_at_last_row <= 1'b0;
    end else if (step_taken[LOOP]) begin
      loop_started     <= !(loop_started && loop_at_row_end && loop_at_last_row);
      loop_at_row_end  <= loop_started && !loop_at_row_end && row_end_next;
      loop_at_last_row <= loop_started && (loop_at_row_end ? last_row_next : loop_at_last_row);
    end

  (* keep *)
  always_ff @(posedge run_clk)
    if (step_taken[LOOP]) begin
      if (!loop_started) begin
        {loop_current_write, loop_current_check} <= {first_flags.write, first_flags.check};
        {loop_next_write, loop_next_check}       <= {second_flags.write, second_flags.check};
      end else if (loop_at_row_end) begin
        {loop_current_write, loop_current_check} <= {loop_next_write, loop_next_check};
        {loop_next_write, loop_next_check}       <= {following_flags.write, following_flags.check};
      end
    end

  (* keep *)
  always_ff @(posedge run_clk or negedge rst_core_n)
    if (!rst_core_n) begin
      loop_output_word <= 1'b0;
      loop_last        <= 1'b0;
    end else if (advance[LOOP]) begin
      loop_output_word <= token[TOKEN_DEPTH - 1].output_word;
      loop_last        <= token[TOKEN_DEPTH - 1].last;
    end

  logic loop_forward_push, loop_backward_push, loop_guide0_push, loop_guide1_push;
  logic loop_flow_pop, loop_guide_pop, loop_output_push, loop_forward_pop, loop_backward_pop;
  logic loop_need_flow, loop_need_guide, loop_last_now;

  assign loop_forward_push  = fwd_in_valid && ports_open && loop_forward_level < QUEUE_FULL;
  assign loop_backward_push = bwd_in_valid && ports_open && loop_backward_level < QUEUE_FULL;
  assign loop_guide0_push   = guide0_in_valid && ports_open && loop_guide0_level < QUEUE_FULL;
  assign loop_guide1_push   = guide1_in_valid && ports_open && loop_guide1_level < QUEUE_FULL;
  assign loop_forward_pop   = fwd_out_ready && ports_open && loop_forward_out_level != 0;
  assign loop_backward_pop  = bwd_out_ready && ports_open && loop_backward_out_level != 0;

  assign loop_need_flow   = !loop_started || loop_current_write;
  assign loop_need_guide  = loop_started && loop_current_check;
  assign loop_last_now    = loop_started && loop_at_row_end && loop_at_last_row;
  assign loop_flow_pop    = step_taken[LOOP] && loop_need_flow;
  assign loop_guide_pop   = step_taken[LOOP] && loop_need_guide;
  assign loop_output_push = advance[LOOP] && loop_output_word;

  logic [QUEUE_LOG2:0] forward_level_next, backward_level_next, guide0_level_next, guide1_level_next;
  logic [QUEUE_LOG2:0] forward_out_level_next, backward_out_level_next;
  logic need_flow_next, need_guide_next;
  logic need_flow_after, need_guide_after, starts_after, drain_after;
  logic inputs_after, outputs_after, step_after, bubble_after;

  assign forward_level_next  = loop_forward_level + (QUEUE_LOG2+1)'(loop_forward_push) - (QUEUE_LOG2+1)'(loop_flow_pop);
  assign backward_level_next = loop_backward_level + (QUEUE_LOG2+1)'(loop_backward_push) - (QUEUE_LOG2+1)'(loop_flow_pop);
  assign guide0_level_next   = loop_guide0_level + (QUEUE_LOG2+1)'(loop_guide0_push) - (QUEUE_LOG2+1)'(loop_guide_pop);
  assign guide1_level_next   = loop_guide1_level + (QUEUE_LOG2+1)'(loop_guide1_push) - (QUEUE_LOG2+1)'(loop_guide_pop);
  assign forward_out_level_next  = loop_forward_out_level + (QUEUE_LOG2+1)'(loop_output_push)
                                   - (QUEUE_LOG2+1)'(loop_forward_pop);
  assign backward_out_level_next = loop_backward_out_level + (QUEUE_LOG2+1)'(loop_output_push)
                                   - (QUEUE_LOG2+1)'(loop_backward_pop);

  assign need_flow_next   = !loop_started || loop_last_now || (loop_at_row_end ? loop_next_write : loop_current_write);
  assign need_guide_next  = loop_started && !loop_last_now && (loop_at_row_end ? loop_next_check : loop_current_check);
  assign need_flow_after  = step_taken[LOOP] ? need_flow_next : loop_need_flow;
  assign need_guide_after = step_taken[LOOP] ? need_guide_next : loop_need_guide;
  assign starts_after     = step_taken[LOOP] ? loop_last_now : !loop_started;
  assign drain_after      = (loop_drain_pending || (step_taken[LOOP] && loop_last_now))
                            && !(advance[LOOP] && loop_last);
  assign inputs_after     = (!need_flow_after || (forward_level_next != 0 && backward_level_next != 0))
                            && (!need_guide_after || (guide0_level_next != 0 && guide1_level_next != 0));
  assign outputs_after    = forward_out_level_next < QUEUE_FULL && backward_out_level_next < QUEUE_FULL;
  assign step_after       = inputs_after && outputs_after && (!starts_after || frame_enable);
  assign bubble_after     = !step_after && starts_after && drain_after && outputs_after;

  (* keep *)
  always_ff @(posedge run_clk or negedge rst_core_n)
    if (!rst_core_n) begin
      loop_forward_level      <= '0;
      loop_backward_level     <= '0;
      loop_guide0_level       <= '0;
      loop_guide1_level       <= '0;
      loop_forward_out_level  <= '0;
      loop_backward_out_level <= '0;
      loop_drain_pending      <= 1'b0;
    end else if (core_clock_enable) begin
      loop_forward_level      <= forward_level_next;
      loop_backward_level     <= backward_level_next;
      loop_guide0_level       <= guide0_level_next;
      loop_guide1_level       <= guide1_level_next;
      loop_forward_out_level  <= forward_out_level_next;
      loop_backward_out_level <= backward_out_level_next;
      loop_drain_pending      <= drain_after;
    end

  // keep goes on each process, because synthesis merges equal flops and a
  // keep on the signal alone does not stop it.
  for (genvar group = 0; group < GROUPS; group++) begin : decisions
    (* keep *)
    always_ff @(posedge run_clk or negedge rst_core_n)
      if (!rst_core_n)
        decision_step[group] <= 1'b0;
      else if (core_clock_enable)
        decision_step[group] <= step_after;

    if (group < ADVANCE_GROUPS) begin : advances
      (* keep *)
      always_ff @(posedge run_clk or negedge rst_core_n)
        if (!rst_core_n)
          decision[group] <= 1'b0;
        else if (core_clock_enable)
          decision[group] <= step_after || bubble_after;
    end
  end

  (* keep *)
  always_ff @(posedge run_clk or negedge rst_core_n)
    if (!rst_core_n)
      drain_pending <= 1'b0;
    else if (core_clock_enable)
      drain_pending <= drain_after;

  logic [COPIES-1:0] advance_copy;
  logic [COPIES-1:0] section_enable;

  for (genvar copy = 0; copy < COPIES; copy++) begin : copies
    (* keep *)
    always_ff @(posedge run_clk or negedge rst_core_n)
      if (!rst_core_n)
        advance_copy[copy] <= 1'b0;
      else if (core_clock_enable)
        advance_copy[copy] <= step_after || bubble_after;
  end

  assign section_enable = {COPIES{core_clock_enable}} & advance_copy;

  // token of the step taken in this cycle
  row_flags_t  flags_now;
  logic [9:0]  width_now;
  logic [8:0]  row_now;
  logic [9:0]  column_now;
  logic [4:0]  slot_now;

  assign flags_now  = started ? current_flags : first_flags;
  assign width_now  = started ? frame_width : register_width;
  assign row_now    = started ? row : 9'd0;
  assign column_now = started ? column : 10'd0;
  assign slot_now   = started ? slot : 5'd0;

  always_comb begin
    token_now.step        = decision_step[TOKENS];
    token_now.write       = decision_step[TOKENS] && flags_now.write;
    token_now.check       = decision_step[TOKENS] && flags_now.check;
    token_now.output_word = decision_step[TOKENS] && flags_now.output_word;
    token_now.last        = decision_step[TOKENS] && last_now;
    token_now.rows_in_frame = flags_now.rows_in_frame;
    for (int k = 0; k < 5; k++)
      token_now.columns_in_frame[k] = 11'(column_now) + 11'(k) >= 11'd2
                                      && 11'(column_now) + 11'(k) < 11'(width_now) + 11'd2;
    token_now.column      = column_now;
    token_now.row         = row_now - 9'd9;
    token_now.write_slot  = slot_now;
    token_now.center_slot = slot_now >= 5'd9 ? slot_now - 5'd9 : slot_now + 5'd9;
    token_now.window_slot = row_now[1:0] + 2'd3;
    token_now.fail_factor = started ? frame_fail_factor : register_fail_factor;
  end

  // token pipe and delayed stream words
  logic token_clk;

  cell_clock_gate token_gate (
    .clk        (clk_core),
    .enable     (section_enable[0]),
    .test_enable(1'b0),
    .gclk       (token_clk)
  );

  logic [29:0] forward_word  [1:5];
  logic [29:0] backward_word [1:5];
  logic [23:0] guide0_word   [1:CHECK_DONE];
  logic [23:0] guide1_word   [1:CHECK_DONE];

  // The tokens carry the step, write and output flags, so they are reset.
  // Left unknown after power-up they would deliver words that no step made.
  always_ff @(posedge token_clk or negedge rst_core_n)
    if (!rst_core_n) begin
      for (int stage = 1; stage <= TOKEN_DEPTH; stage++)
        token[stage] <= '0;
    end else if (section_enable[0]) begin
      token[1] <= token_now;
      for (int stage = 2; stage <= TOKEN_DEPTH; stage++)
        token[stage] <= token[stage - 1];
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk_core)
    if (core_awake && section_enable[0] && token[4].write && (token[4].write_slot > 5'd17 || token[4].column >= frame_width))
      $error("%m: token 4 writes slot %0d column %0d (step %b write %b, started %b, row %0d, column %0d)",
             token[4].write_slot, token[4].column, token[4].step, token[4].write, started, row, column);
`endif

  always_ff @(posedge token_clk)
    if (section_enable[0]) begin
      forward_word[1]  <= forward_head;
      backward_word[1] <= backward_head;
      for (int stage = 2; stage <= 5; stage++) begin
        forward_word[stage]  <= forward_word[stage - 1];
        backward_word[stage] <= backward_word[stage - 1];
      end
      guide0_word[1] <= guide0_head;
      guide1_word[1] <= guide1_head;
      for (int stage = 2; stage <= CHECK_DONE; stage++) begin
        guide0_word[stage] <= guide0_word[stage - 1];
        guide1_word[stage] <= guide1_word[stage - 1];
      end
    end

  // bank stores and round-trip checks
  logic [1:0]            check_clk;
  logic [1:0][29:0]      center_data;
  logic [1:0][3:0]       tap_read;
  logic [1:0][3:0][4:0]  tap_slot;
  logic [1:0][3:0][8:0]  tap_column_half;
  logic [1:0][3:0][29:0] tap_data;
  logic [1:0]            check_pass;
  logic [1:0][29:0]      check_vector;
  logic [1:0][29:0]      store_word;

  assign store_word[0] = forward_word[5];
  assign store_word[1] = backward_word[5];

  for (genvar direction = 0; direction < 2; direction++) begin : checks
    cell_clock_gate check_gate (
      .clk        (clk_core),
      .enable     (section_enable[1 + direction]),
      .test_enable(1'b0),
      .gclk       (check_clk[direction])
    );

    // store of this direction's field: own center reads, the other check's taps
    flow_store store (
      .clk            (check_clk[direction]),
      .rst_n          (rst_core_n),
      .enable         (section_enable[1 + direction]),
      .center_read    (token_now.check),
      .center_slot    (token_now.center_slot),
      .center_column  (token_now.column),
      .center_data    (center_data[direction]),
      .write          (token[5].write),
      .write_slot     (token[5].write_slot),
      .write_column   (token[5].column),
      .write_data     (store_word[direction]),
      .tap_read       (tap_read[1 - direction]),
      .tap_slot       (tap_slot[1 - direction]),
      .tap_column_half(tap_column_half[1 - direction]),
      .tap_data       (tap_data[1 - direction])
    );

    round_trip_check round_trip (
      .clk            (check_clk[direction]),
      .enable         (section_enable[1 + direction]),
      .width          (frame_width),
      .height         (frame_height),
      .threshold      (frame_threshold),
      .check          (token[4].check),
      .column         (token[4].column),
      .row            (token[4].row),
      .center_slot    (token[4].center_slot),
      .center_data    (center_data[direction]),
      .tap_read       (tap_read[direction]),
      .tap_slot       (tap_slot[direction]),
      .tap_column_half(tap_column_half[direction]),
      .tap_data       (tap_data[direction]),
      .result_pass    (check_pass[direction]),
      .result_vector  (check_vector[direction])
    );
  end

  // windows, weights and median select
  logic [1:0]        window_clk;
  logic [1:0]        table_clk;
  logic [1:0]        table_enable;
  logic [1:0]        median_clk;
  logic [1:0][23:0]  guide_word;
  logic [1:0][24:0][14:0] cand_u;
  logic [1:0][24:0][14:0] cand_v;
  logic [1:0][24:0][WEIGHT_BITS-1:0] cand_weight;
  logic [1:0]        center_pass;
  logic [1:0][14:0]  median_u;
  logic [1:0][14:0]  median_v;
  logic [1:0]        result_pass;
  logic [24:0]       in_frame;

  assign guide_word[0] = guide0_word[CHECK_DONE];
  assign guide_word[1] = guide1_word[CHECK_DONE];

  always_comb
    for (int candidate = 0; candidate < 25; candidate++)
      in_frame[candidate] = token[WINDOW_DONE + 2].rows_in_frame[candidate / 5]
                            && token[WINDOW_DONE + 2].columns_in_frame[candidate % 5];

  for (genvar direction = 0; direction < 2; direction++) begin : refinement
    localparam int SECTION = 3 + direction;
    localparam int MEDIAN_BASE = 5 + direction * MEDIAN_COPIES;

    logic [4:0][4:0][30:0] flow_window;
    logic [4:0][4:0][23:0] guide_window;

    cell_clock_gate window_gate (
      .clk        (clk_core),
      .enable     (section_enable[SECTION]),
      .test_enable(1'b0),
      .gclk       (window_clk[direction])
    );

    window_buffer #(.WIDTH(31)) flow_lines (
      .clk         (window_clk[direction]),
      .enable      (section_enable[SECTION]),
      .read_column (token[CHECK_DONE - 3].column),
      .write       (token[CHECK_DONE].check),
      .write_column(token[CHECK_DONE].column),
      .write_slot  (token[CHECK_DONE].window_slot),
      .column_in   ({check_pass[direction], check_vector[direction]}),
      .window      (flow_window)
    );

    window_buffer #(.WIDTH(24)) guide_lines (
      .clk         (window_clk[direction]),
      .enable      (section_enable[SECTION]),
      .read_column (token[CHECK_DONE - 3].column),
      .write       (token[CHECK_DONE].check),
      .write_column(token[CHECK_DONE].column),
      .write_slot  (token[CHECK_DONE].window_slot),
      .column_in   (guide_word[direction]),
      .window      (guide_window)
    );

    // the range tables also take the clock for host writes
    assign table_enable[direction] = core_clock_enable && (advance_copy[SECTION] || range_write);

    cell_clock_gate table_gate (
      .clk        (clk_core),
      .enable     (table_enable[direction]),
      .test_enable(1'b0),
      .gclk       (table_clk[direction])
    );

    weight_generator weights (
      .clk         (window_clk[direction]),
      .enable      (section_enable[SECTION]),
      .table_clk   (table_clk[direction]),
      .table_enable(table_enable[direction]),
      .range_write (range_write),
      .range_index (range_index),
      .range_value (range_value),
      .range_zero  (range_zero),
      .flow_window (flow_window),
      .guide_window(guide_window),
      .in_frame    (in_frame),
      .fail_factor (token[WINDOW_DONE + 2].fail_factor),
      .cand_u      (cand_u[direction]),
      .cand_v      (cand_v[direction]),
      .cand_weight (cand_weight[direction]),
      .center_pass (center_pass[direction])
    );

    cell_clock_gate median_gate (
      .clk        (clk_core),
      .enable     (section_enable[MEDIAN_BASE]),
      .test_enable(1'b0),
      .gclk       (median_clk[direction])
    );

    median_select #(.ENABLE_COPIES(MEDIAN_COPIES)) median (
      .clk        (median_clk[direction]),
      .enable     (section_enable[MEDIAN_BASE +: MEDIAN_COPIES]),
      .cand_u     (cand_u[direction]),
      .cand_v     (cand_v[direction]),
      .cand_weight(cand_weight[direction]),
      .median_u   (median_u[direction]),
      .median_v   (median_v[direction])
    );

    logic [MEDIAN_LATENCY-1:0] center_pass_delay;

    always_ff @(posedge median_clk[direction])
      if (section_enable[MEDIAN_BASE])
        center_pass_delay <= {center_pass_delay[MEDIAN_LATENCY-2:0], center_pass[direction]};

    assign result_pass[direction] = center_pass_delay[MEDIAN_LATENCY-1];
  end

  // output words
  assign output_push     = advance[QUEUES] && token[TOKEN_DEPTH].output_word;
  assign forward_result  = {median_u[0], median_v[0], result_pass[0], 1'b0};
  assign backward_result = {median_u[1], median_v[1], result_pass[1], 1'b0};

  // frame accounting
  logic [31:0] frame_start;
  logic [31:0] frame_stall;
  logic [31:0] drain_start;
  logic [31:0] drain_stall;
  logic        last_push;

  assign last_push    = advance[STATISTICS] && token[TOKEN_DEPTH].last;
  assign frame_active = started || drain_pending;

  always_ff @(posedge run_clk or negedge rst_core_n)
    if (!rst_core_n) begin
      cycle_counter <= 32'd0;
      frame_count   <= 32'd0;
      frame_cycles  <= 32'd0;
      stall_cycles  <= 32'd0;
      frame_start   <= 32'd0;
      frame_stall   <= 32'd0;
      drain_start   <= 32'd0;
      drain_stall   <= 32'd0;
      input_stall   <= 1'b0;
      output_stall  <= 1'b0;
    end else if (core_clock_enable) begin
      cycle_counter <= cycle_counter + 32'd1;

      if (step_taken[STATISTICS] && !started) begin
        frame_start <= cycle_counter;
        frame_stall <= 32'd0;
      end else if (started && !step_taken[STATISTICS]) begin
        frame_stall <= frame_stall + 32'd1;
      end

      if (step_taken[STATISTICS] && last_now) begin
        drain_start <= frame_start;
        drain_stall <= frame_stall;
      end else if (drain_pending && !step_taken[STATISTICS]) begin
        drain_stall <= drain_stall + 32'd1;
      end

      if (last_push) begin
        frame_count  <= frame_count + 32'd1;
        frame_cycles <= cycle_counter - drain_start + 32'd1;
        stall_cycles <= drain_stall + 32'(!step_taken[STATISTICS]);
      end

      input_stall  <= started && !inputs_after;
      output_stall <= frame_active && !outputs_after;
    end

`ifndef SYNTHESIS
  // checked only once a reset has been seen, because before it every flop
  // holds its own random start value
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge run_clk or negedge rst_core_n)
    if (!rst_core_n)
      reset_seen <= 1'b1;

  // throughput: a step is taken in exactly the cycles in which every word it
  // needs is queued and both output queues have room.
  logic enable_used;

  always_ff @(posedge run_clk or negedge rst_core_n)
    if (!rst_core_n)
      enable_used <= 1'b0;
    else if (core_clock_enable)
      enable_used <= frame_enable;

  logic step_possible;

  assign step_possible = (!need_flow || (forward_level != 0 && backward_level != 0))
                         && (!need_guide || (guide0_level != 0 && guide1_level != 0))
                         && forward_out_level < QUEUE_FULL && backward_out_level < QUEUE_FULL
                         && (started || enable_used);

  always_ff @(posedge run_clk)
    if (reset_seen && core_clock_enable && core_awake && step_possible != step_taken[QUEUES])
      $error("%m: step possible %0d but step taken %0d", step_possible, step_taken[QUEUES]);

  // loop copies against their originals
  logic copies_agree;

  assign copies_agree = decision_step == {GROUPS{decision_step[LOOP]}}
                        && decision == {ADVANCE_GROUPS{decision[LOOP]}}
                        && advance_copy == {COPIES{decision[LOOP]}}
                        && {loop_started, loop_at_row_end, loop_at_last_row} == {started, at_row_end, at_last_row}
                        && (!started || {loop_current_write, loop_current_check, loop_next_write, loop_next_check}
                                        == {current_flags.write, current_flags.check, next_flags.write, next_flags.check})
                        && {loop_output_word, loop_last} == {token[TOKEN_DEPTH].output_word, token[TOKEN_DEPTH].last}
                        && loop_drain_pending == drain_pending
                        && {loop_forward_level, loop_backward_level, loop_guide0_level, loop_guide1_level}
                           == {forward_level, backward_level, guide0_level, guide1_level}
                        && {loop_forward_out_level, loop_backward_out_level} == {forward_out_level, backward_out_level};

  always_ff @(posedge run_clk)
    if (reset_seen && !copies_agree)
      $error("%m: a copy of the step decision loop differs from its original");
`endif

endmodule
