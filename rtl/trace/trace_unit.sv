module trace_unit #(
  parameter int SOURCES        = 16,
  parameter int LEVELS         = 8,
  parameter int TIMESTAMP_BITS = 32
) (
  input  logic                     clk_sys,
  input  logic                     rst_sys_n,

  input  logic                     cfg_valid,
  input  logic                     cfg_write,
  input  logic [15:0]              cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic                     cfg_done,
  output logic [31:0]              cfg_rdata,
  output logic                     cfg_error,

  input  logic [SOURCES-1:0]       event_valid,
  input  logic [SOURCES-1:0][7:0]  event_code,
  input  logic [SOURCES-1:0][23:0] event_payload,
  input  logic [LEVELS-1:0][15:0]  level_value,

  output logic                     trace_trigger,
  output logic [15:0]              stall_minimum
);

  localparam int DEPTH       = 4096;
  localparam int BANKS       = DEPTH / 512;
  localparam int SLOTS       = SOURCES + LEVELS + 2;
  localparam int WRAP_SLOT   = SOURCES + LEVELS;
  localparam int FORCE_SLOT  = SOURCES + LEVELS + 1;
  localparam int QUEUE_LOG2  = $clog2(SLOTS);
  localparam int QUEUE_DEPTH = 2 ** QUEUE_LOG2;
  localparam int COUNT_BITS  = $clog2(SLOTS + 1);

  // register offsets
  localparam logic [15:0] ADDR_TRACE_CONTROL    = 16'h0000;
  localparam logic [15:0] ADDR_TRACE_STATUS     = 16'h0004;
  localparam logic [15:0] ADDR_TRIGGER_CODE     = 16'h0008;
  localparam logic [15:0] ADDR_TRIGGER_MASK     = 16'h000C;
  localparam logic [15:0] ADDR_PRETRIGGER_DEPTH = 16'h0010;
  localparam logic [15:0] ADDR_SAMPLE_INTERVAL  = 16'h0014;
  localparam logic [15:0] ADDR_TRIGGER_HOLD     = 16'h0018;
  localparam logic [15:0] ADDR_LOST_EVENTS      = 16'h001C;
  localparam logic [15:0] ADDR_ENTRY_COUNT      = 16'h0020;
  localparam logic [15:0] ADDR_TRIGGER_INDEX    = 16'h0024;
  localparam logic [15:0] ADDR_READ_INDEX       = 16'h0028;
  localparam logic [15:0] ADDR_READ_DATA0       = 16'h002C;
  localparam logic [15:0] ADDR_READ_DATA1       = 16'h0030;
  localparam logic [15:0] ADDR_READ_DATA2       = 16'h0034;
  localparam logic [15:0] ADDR_STALL_MINIMUM    = 16'h0038;

  // above the longest wait of an entry in its slot (SLOTS - 1 cycles)
  localparam logic [15:0] STALL_MINIMUM_RESET = 16'd32;

  // control
  logic        recording;
  logic        triggered;
  logic        done;
  logic        wrapped;
  logic        arm_command;
  logic        force_command;
  logic        clear_command;
  logic        force_pulse;
  logic        match_enable;
  logic [15:0] trigger_value;
  logic [15:0] trigger_mask;
  logic [11:0] pretrigger_depth;
  logic [23:0] sample_interval;
  logic [23:0] trigger_hold;

  // time base and level sampling
  logic [TIMESTAMP_BITS-1:0] timestamp;
  logic [23:0]               epoch;
  logic [23:0]               sample_count;
  logic                      sample_tick;

  assign sample_tick = sample_interval != 24'd0 && sample_count == 24'd0;

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      timestamp    <= '0;
      epoch        <= '0;
      sample_count <= '0;
    end else if (arm_command) begin
      timestamp    <= '0;
      epoch        <= '0;
      sample_count <= '0;
    end else if (recording) begin
      timestamp <= timestamp + 1'b1;
      if (&timestamp)
        epoch <= epoch + 1'b1;
      if (sample_interval != 24'd0)
        sample_count <= sample_tick ? sample_interval - 1'b1 : sample_count - 1'b1;
    end

  // offers, one slot each
  logic [SLOTS-1:0]       offer_valid;
  logic [SLOTS-1:0][31:0] offer_word;

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      offer_valid[i] = event_valid[i];
      offer_word[i]  = {event_code[i], event_payload[i]};
    end
    for (int j = 0; j < LEVELS; j++) begin
      offer_valid[SOURCES + j] = sample_tick;
      offer_word[SOURCES + j]  = {trace_pkg::LEVEL_SAMPLE, 8'h00, level_value[j]};
    end
    offer_valid[WRAP_SLOT]  = timestamp == '0 && epoch != 24'd0;
    offer_word[WRAP_SLOT]   = {trace_pkg::TIMESTAMP_WRAP, epoch};
    offer_valid[FORCE_SLOT] = force_pulse;
    offer_word[FORCE_SLOT]  = {trace_pkg::HOST_TRIGGER, 24'h0};
  end

  // input register
  logic [SLOTS-1:0]          capture_valid;
  logic [SLOTS-1:0][31:0]    capture_word;
  logic [TIMESTAMP_BITS-1:0] capture_timestamp;

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n)
      capture_valid <= '0;
    else
      capture_valid <= (recording && !arm_command) ? offer_valid : '0;

  always_ff @(posedge clk_sys) begin
    for (int i = 0; i < SLOTS; i++)
      if (offer_valid[i])
        capture_word[i] <= offer_word[i];
    capture_timestamp <= timestamp;
  end

  // pending slots
  // a slot served in this cycle takes its source's next event at once, so a
  // single busy source loses nothing
  logic [SLOTS-1:0]          busy;
  logic [SLOTS-1:0]          served;
  logic [SLOTS-1:0]          load;
  logic [SLOTS-1:0]          lost;
  logic [SLOTS-1:0][31:0]    slot_word;
  logic [SLOTS-1:0]          head_mask;
  logic [SLOTS-1:0]          head_rest;
  logic [TIMESTAMP_BITS-1:0] head_timestamp;

  assign served    = head_mask & (~head_mask + SLOTS'(1));
  assign head_rest = head_mask & ~served;
  assign load      = recording ? capture_valid & (~busy | served) : '0;
  assign lost      = recording ? capture_valid & busy & ~served : '0;

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n)
      busy <= '0;
    else if (arm_command)
      busy <= '0;
    else
      busy <= (busy & ~served) | load;

  always_ff @(posedge clk_sys)
    for (int i = 0; i < SLOTS; i++)
      if (load[i])
        slot_word[i] <= capture_word[i];

  // arrival order
  // every queued bundle holds a busy slot, so at most SLOTS - 1 are queued
  // and equal pointers always mean empty
  // the distributed RAM is written a cycle after the push to keep the slot
  // arbitration off its write enables, and that entry is forwarded meanwhile
  logic [SLOTS-1:0]          queue_mask      [QUEUE_DEPTH];
  logic [TIMESTAMP_BITS-1:0] queue_timestamp [QUEUE_DEPTH];
  logic [QUEUE_LOG2-1:0]     queue_write;
  logic [QUEUE_LOG2-1:0]     queue_read;
  logic                      queue_empty;
  logic                      head_ends;
  logic                      push;
  logic                      pending;
  logic [QUEUE_LOG2-1:0]     pending_index;
  logic [SLOTS-1:0]          pending_mask;
  logic [TIMESTAMP_BITS-1:0] pending_timestamp;
  logic                      forward;
  logic [SLOTS-1:0]          next_mask;
  logic [TIMESTAMP_BITS-1:0] next_timestamp;

  assign queue_empty    = queue_write == queue_read;
  assign head_ends      = head_rest == '0;
  assign push           = load != '0 && !(head_ends && queue_empty);
  assign forward        = pending && pending_index == queue_read;
  assign next_mask      = forward ? pending_mask : queue_mask[queue_read];
  assign next_timestamp = forward ? pending_timestamp : queue_timestamp[queue_read];

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n)
      pending <= 1'b0;
    else
      pending <= push && !arm_command;

  always_ff @(posedge clk_sys) begin
    pending_index     <= queue_write;
    pending_mask      <= load;
    pending_timestamp <= capture_timestamp;
  end

  always_ff @(posedge clk_sys)
    if (pending) begin
      queue_mask[pending_index]      <= pending_mask;
      queue_timestamp[pending_index] <= pending_timestamp;
    end

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      head_mask   <= '0;
    end else if (arm_command) begin
      queue_write <= '0;
      queue_read  <= '0;
      head_mask   <= '0;
    end else begin
      if (push)
        queue_write <= queue_write + 1'b1;
      if (head_ends && !queue_empty)
        queue_read <= queue_read + 1'b1;
      if (!head_ends)
        head_mask <= head_rest;
      else if (!queue_empty)
        head_mask <= next_mask;
      else
        head_mask <= load;
    end

  always_ff @(posedge clk_sys)
    if (head_ends)
      head_timestamp <= queue_empty ? capture_timestamp : next_timestamp;

  // entry register
  function automatic logic [7:0] slot_source(int slot);
    if (slot < SOURCES)
      return 8'(slot);
    if (slot < SOURCES + LEVELS)
      return trace_pkg::LEVEL_SOURCE + 8'(slot - SOURCES);
    return trace_pkg::MARKER_SOURCE;
  endfunction

  logic [7:0]                served_source;
  logic [31:0]               served_word;
  logic                      write_valid;
  logic [7:0]                write_source;
  logic [31:0]               write_word;
  logic [TIMESTAMP_BITS-1:0] write_timestamp;

  always_comb begin
    served_source = '0;
    served_word   = '0;
    for (int i = 0; i < SLOTS; i++)
      if (served[i]) begin
        served_source = served_source | slot_source(i);
        served_word   = served_word | slot_word[i];
      end
  end

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n)
      write_valid <= 1'b0;
    else
      write_valid <= head_mask != '0 && !arm_command;

  always_ff @(posedge clk_sys)
    if (head_mask != '0) begin
      write_source    <= served_source;
      write_word      <= served_word;
      write_timestamp <= head_timestamp;
    end

  // trigger and stop
  logic        write_enable;
  logic        match;
  logic        host_trigger;
  logic        trigger_hit;
  logic        finish;
  logic [11:0] write_pointer;
  logic [11:0] trigger_pointer;
  logic [11:0] post_remaining;
  logic [12:0] entry_count;
  logic [11:0] oldest;
  logic [71:0] entry;

  assign write_enable = write_valid && recording;
  assign entry        = {write_source, 32'(write_timestamp), write_word};
  assign match        = match_enable && (({write_source, write_word[31:24]} ^ trigger_value) & trigger_mask) == 16'h0;
  assign host_trigger = write_source == trace_pkg::MARKER_SOURCE && write_word[31:24] == trace_pkg::HOST_TRIGGER;
  assign trigger_hit  = write_enable && !triggered && (match || host_trigger);
  assign finish       = trigger_hit ? pretrigger_depth == 12'(DEPTH - 1)
                                    : write_enable && triggered && post_remaining == 12'd1;
  assign oldest       = write_pointer - entry_count[11:0];

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      recording       <= 1'b0;
      triggered       <= 1'b0;
      done            <= 1'b0;
      wrapped         <= 1'b0;
      write_pointer   <= '0;
      trigger_pointer <= '0;
      post_remaining  <= '0;
      entry_count     <= '0;
    end else if (arm_command) begin
      recording       <= 1'b1;
      triggered       <= 1'b0;
      done            <= 1'b0;
      wrapped         <= 1'b0;
      write_pointer   <= '0;
      trigger_pointer <= '0;
      post_remaining  <= '0;
      entry_count     <= '0;
    end else begin
      if (clear_command || finish)
        recording <= 1'b0;
      if (finish)
        done <= 1'b1;

      if (write_enable) begin
        write_pointer <= write_pointer + 1'b1;
        if (entry_count == 13'(DEPTH))
          wrapped <= 1'b1;
        else
          entry_count <= entry_count + 1'b1;
      end

      if (trigger_hit) begin
        triggered       <= 1'b1;
        trigger_pointer <= write_pointer;
        post_remaining  <= 12'(DEPTH - 1) - pretrigger_depth;
      end else if (write_enable && triggered) begin
        post_remaining <= post_remaining - 1'b1;
      end
    end

  // trigger output
  logic [23:0] hold_count;

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      trace_trigger <= 1'b0;
      hold_count    <= '0;
    end else if (arm_command || clear_command) begin
      trace_trigger <= 1'b0;
      hold_count    <= '0;
    end else if (finish) begin
      trace_trigger <= 1'b1;
      hold_count    <= trigger_hold;
    end else if (hold_count != 24'd0) begin
      hold_count <= hold_count - 1'b1;
      if (hold_count == 24'd1)
        trace_trigger <= 1'b0;
    end

  // buffer
  logic [11:0]            read_address;
  logic [BANKS-1:0][71:0] bank_data;
  logic [71:0]            read_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    cell_ram_sdp_512x72 ram (
      .clk_w   (clk_sys),
      .en_w    (write_enable && write_pointer[11:9] == 3'(bank)),
      .we_w    (1'b1),
      .addr_w  (write_pointer[8:0]),
      .wdata_w (entry),
      .clk_r   (clk_sys),
      .en_r    (1'b1),
      .addr_r  (read_address[8:0]),
      .rdata_r (bank_data[bank])
    );
  end

  assign read_data = bank_data[read_address[11:9]];

  // lost events
  logic [SLOTS-1:0]      lost_mask;
  logic [COUNT_BITS-1:0] lost_number;
  logic [COUNT_BITS-1:0] lost_ones;
  logic [31:0]           lost_events;
  logic [32:0]           lost_sum;

  always_comb begin
    lost_ones = '0;
    for (int i = 0; i < SLOTS; i++)
      lost_ones = lost_ones + COUNT_BITS'(lost_mask[i]);
  end

  assign lost_sum = {1'b0, lost_events} + 33'(lost_number);

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      lost_mask   <= '0;
      lost_number <= '0;
      lost_events <= '0;
    end else if (arm_command) begin
      lost_mask   <= '0;
      lost_number <= '0;
      lost_events <= '0;
    end else begin
      lost_mask   <= lost;
      lost_number <= lost_ones;
      lost_events <= lost_sum[32] ? '1 : lost_sum[31:0];
    end

  // register decode
  logic        accept;
  logic        fetching;
  logic [1:0]  fetch_count;
  logic [11:0] read_index;
  logic [71:0] read_entry;
  logic        mapped;
  logic        read_only;
  logic        refused;
  logic [31:0] read_value;
  logic        writing;

  assign accept  = cfg_valid && !cfg_done && !fetching;
  assign writing = accept && cfg_write && mapped && !read_only && !refused;

  always_comb begin
    mapped     = 1'b1;
    read_only  = 1'b0;
    refused    = 1'b0;
    read_value = '0;
    case (cfg_addr)
      ADDR_TRACE_CONTROL:    read_value = {23'h0, match_enable, 8'h0};
      ADDR_TRACE_STATUS: begin
        read_value = {27'h0, trace_trigger, wrapped, done, triggered, recording};
        read_only  = 1'b1;
      end
      ADDR_TRIGGER_CODE:     read_value = {16'h0, trigger_value};
      ADDR_TRIGGER_MASK:     read_value = {16'h0, trigger_mask};
      ADDR_PRETRIGGER_DEPTH: begin
        read_value = {20'h0, pretrigger_depth};
        refused    = recording;
      end
      ADDR_SAMPLE_INTERVAL: begin
        read_value = {8'h0, sample_interval};
        refused    = recording;
      end
      ADDR_TRIGGER_HOLD: begin
        read_value = {8'h0, trigger_hold};
        refused    = recording;
      end
      ADDR_STALL_MINIMUM: begin
        read_value = {16'h0, stall_minimum};
        refused    = recording;
      end
      ADDR_LOST_EVENTS: begin
        read_value = lost_events;
        read_only  = 1'b1;
      end
      ADDR_ENTRY_COUNT: begin
        read_value = {19'h0, entry_count};
        read_only  = 1'b1;
      end
      ADDR_TRIGGER_INDEX: begin
        read_value = triggered ? {20'h0, trigger_pointer - oldest} : 32'h0;
        read_only  = 1'b1;
      end
      ADDR_READ_INDEX:       read_value = {20'h0, read_index};
      ADDR_READ_DATA0:       read_only  = 1'b1;
      ADDR_READ_DATA1: begin
        read_value = read_entry[63:32];
        read_only  = 1'b1;
      end
      ADDR_READ_DATA2: begin
        read_value = {24'h0, read_entry[71:64]};
        read_only  = 1'b1;
      end
      default:          mapped = 1'b0;
    endcase
  end

  // register access
  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      cfg_done         <= 1'b0;
      cfg_rdata        <= '0;
      cfg_error        <= 1'b0;
      fetching         <= 1'b0;
      fetch_count      <= '0;
      arm_command      <= 1'b0;
      force_command    <= 1'b0;
      clear_command    <= 1'b0;
      force_pulse      <= 1'b0;
      match_enable     <= 1'b0;
      trigger_value    <= '0;
      trigger_mask     <= '0;
      pretrigger_depth <= '0;
      sample_interval  <= '0;
      trigger_hold     <= '0;
      stall_minimum    <= STALL_MINIMUM_RESET;
      read_index       <= '0;
      read_address     <= '0;
      read_entry       <= '0;
    end else begin
      cfg_done      <= 1'b0;
      cfg_rdata     <= '0;
      cfg_error     <= 1'b0;
      arm_command   <= 1'b0;
      force_command <= 1'b0;
      clear_command <= 1'b0;
      force_pulse   <= force_command;

      if (accept && !cfg_write && cfg_addr == ADDR_READ_DATA0) begin
        fetching     <= 1'b1;
        fetch_count  <= '0;
        read_address <= oldest + read_index;
      end else if (accept) begin
        cfg_done  <= 1'b1;
        cfg_error <= !mapped || (cfg_write && (read_only || refused));
        cfg_rdata <= (!cfg_write && mapped) ? read_value : 32'h0;
        if (!cfg_write && cfg_addr == ADDR_READ_DATA2)
          read_index <= read_index + 1'b1;
      end else if (fetching && !cfg_valid) begin
        fetching <= 1'b0;
      end else if (fetching) begin
        fetch_count <= fetch_count + 1'b1;
        if (fetch_count == 2'd2) begin
          fetching   <= 1'b0;
          cfg_done   <= 1'b1;
          cfg_rdata  <= read_data[31:0];
          read_entry <= read_data;
        end
      end

      if (writing)
        case (cfg_addr)
          ADDR_TRACE_CONTROL: begin
            arm_command   <= cfg_wdata[0];
            force_command <= cfg_wdata[1];
            clear_command <= cfg_wdata[2] && !cfg_wdata[0];
            match_enable  <= cfg_wdata[8];
          end
          ADDR_TRIGGER_CODE:     trigger_value    <= cfg_wdata[15:0];
          ADDR_TRIGGER_MASK:     trigger_mask     <= cfg_wdata[15:0];
          ADDR_PRETRIGGER_DEPTH: pretrigger_depth <= cfg_wdata[11:0];
          ADDR_SAMPLE_INTERVAL:  sample_interval  <= cfg_wdata[23:0];
          ADDR_TRIGGER_HOLD:     trigger_hold     <= cfg_wdata[23:0];
          ADDR_STALL_MINIMUM:    stall_minimum    <= cfg_wdata[15:0];
          ADDR_READ_INDEX:       read_index       <= cfg_wdata[11:0];
          default: ;
        endcase
    end

  logic unused;
  assign unused = ^{cfg_wdata[31:24], read_entry[31:0]};

endmodule
