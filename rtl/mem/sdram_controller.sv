module sdram_controller #(
  parameter int INIT_CYCLES = 12500,
  parameter int REFRESH_INTERVAL = 975,
  parameter int READ_LATENCY = 8
) (
  input  logic        clk_mem,
  input  logic        rst_mem_n,
  input  logic        mem_restart,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [23:0] cmd_addr,
  input  logic [4:0]  cmd_len,
  input  logic [2:0]  cmd_id,

  input  logic        wdata_valid,
  output logic        wdata_ready,
  input  logic [63:0] wdata,
  input  logic [10:0] wdata_level,
  input  logic        wdata_flush,

  output logic        rdata_valid,
  output logic [63:0] rdata,
  output logic [2:0]  rdata_id,
  output logic        rdata_last,
  output logic        rdata_error,
  input  logic [10:0] rdata_free,

  output logic        done_valid,
  output logic [2:0]  done_id,
  output logic        done_error,
  input  logic [4:0]  done_level,

  output logic        cke,
  output logic        cs_n,
  output logic        ras_n,
  output logic        cas_n,
  output logic        we_n,
  output logic [1:0]  ba,
  output logic [12:0] a,
  output logic [3:0]  dqm,
  output logic [31:0] dq_out,
  output logic        dq_oe,
  input  logic [31:0] dq_in,

  output logic        initialized,
  output logic        restarting,
  output logic [31:0] refresh_count_gray,
  output logic [3:0]  refresh_owed_max_gray,

  output logic        refresh_toggle,
  output logic [1:0][3:0] refresh_owed_held
);
  // timing in mem cycles at 125 MHz
  localparam int T_RCD = 3;
  localparam int T_RP = 3;
  localparam int T_RAS = 6;
  localparam int T_RFC = 9;
  localparam int T_MRD = 2;
  localparam int T_RRD = 2;
  localparam int READ_TO_WRITE = 5;
  localparam int POWERUP_REFRESHES = 8;
  localparam int OWED_LIMIT = 8;

  // full page bursts, sequential, CAS latency 3, programmed write bursts
  localparam logic [12:0] MODE_REGISTER = 13'h0037;

  typedef enum logic [3:0] {
    CMD_INHIBIT = 4'b1111,
    CMD_NOP     = 4'b0111,
    CMD_ACTIVE  = 4'b0011,
    CMD_READ    = 4'b0101,
    CMD_WRITE   = 4'b0100,
    CMD_STOP    = 4'b0110,
    CMD_PRE     = 4'b0010,
    CMD_REFRESH = 4'b0001,
    CMD_MODE    = 4'b0000
  } command_t;

  typedef enum logic [2:0] {
    ST_POWERUP,
    ST_RUN,
    ST_DRAIN,
    ST_PRECHARGE,
    ST_REFRESH,
    ST_MODE_WAIT
  } state_t;

  state_t      state;
  logic [13:0] powerup_count;
  logic [3:0]  powerup_refreshes;
  logic        load_mode_pending;
  logic        restart_pending;
  logic [3:0]  maintenance_wait;

  // refresh bookkeeping
  logic [9:0]  refresh_timer;
  logic [3:0]  owed;
  logic [3:0]  owed_max;
  logic [31:0] refresh_count;

  // lookahead command
  logic        next_valid;
  logic        next_write;
  logic [1:0]  next_bank;
  logic [12:0] next_row;
  logic [9:0]  next_column;
  logic [4:0]  next_len;
  logic [2:0]  next_id;

  // burst waiting behind the remainder of a cut burst
  logic        held_valid;
  logic        held_write;
  logic [1:0]  held_bank;
  logic [12:0] held_row;
  logic [9:0]  held_column;
  logic [4:0]  held_len;
  logic [2:0]  held_id;

  // bank state
  logic [3:0]       bank_open;
  logic [3:0][12:0] bank_row;
  logic [3:0][1:0]  rcd_wait;
  logic [3:0][2:0]  ras_wait;
  logic [3:0][1:0]  rp_wait;
  logic             rrd_wait;
  logic [2:0]       turnaround_wait;

  // burst on the bus
  logic        burst_open;
  logic        burst_write;
  logic        burst_cut;
  logic [1:0]  burst_bank;
  logic [12:0] burst_row;
  logic [9:0]  burst_column;
  logic [4:0]  burst_len;
  logic [2:0]  burst_id;
  logic [5:0]  burst_remaining;
  logic [5:0]  burst_word;
  logic [11:0] read_outstanding;
  logic        resume_pending;

  // read return
  logic [READ_LATENCY-1:0] slot_valid;
  logic [READ_LATENCY-1:0] slot_high;
  logic [READ_LATENCY-1:0] slot_last;
  logic [READ_LATENCY-1:0][2:0] slot_id;
  logic [31:0] dq_in_q;
  logic [31:0] low_half;

  // decision for the coming slot
  command_t    command;
  logic [1:0]  command_bank;
  logic [12:0] command_addr;
  logic        issue_column;
  logic        issue_active;
  logic        issue_pre;
  logic        issue_pre_all;
  logic        issue_refresh;
  logic        issue_mode;
  logic        ends_burst;
  logic        cut_now;
  logic        data_slot;
  logic        terminate_slot;
  logic        slot_cut;
  logic        drive_word;
  logic        pop_word;
  logic        slot_odd;
  state_t      state_next;

  logic        next_hit;
  logic        next_conflict;
  logic        column_ready;
  logic        refresh_forced;
  logic        refresh_due;
  logic        tick;
  logic [6:0]  next_words;
  logic        loading;
  logic        resume_load;
  logic        held_return;
  logic [4:0]  room_len;
  logic [1:0]  room_bank;
  logic        next_open;
  logic        read_room;
  logic        write_room;
  logic        done_room;
  logic        next_rcd_done;
  logic        next_ras_done;
  logic        next_rp_done;
  logic        stopping;
  logic        underrun;

  assign next_words = {1'b0, next_len, 1'b0} + 7'd2;
  assign loading = cmd_valid && cmd_ready;

  // remainder of a cut burst in, waiting burst aside and back
  assign resume_load = resume_pending && state == ST_REFRESH && !wdata_flush;
  assign held_return = held_valid && !next_valid && !wdata_flush;

  // The held burst returns with its row hit clear, so its write room is not
  // looked at before its ACTIVE and the length select can leave it out.
  assign room_len = next_valid ? next_len : cmd_len;
  assign room_bank = next_valid ? next_bank : held_valid ? held_bank : cmd_addr[10:9];

  // Readiness of the lookahead command is kept in registers to keep the
  // decision shallow. Each flag is conservative by the cycle it lags: the
  // read check keeps room for three full bursts, and the write check asks
  // for one word more while a write burst may be popping.
  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) begin
      next_hit <= 1'b0;
      next_open <= 1'b0;
      read_room <= 1'b0;
      write_room <= 1'b0;
      done_room <= 1'b0;
      next_rcd_done <= 1'b0;
      next_ras_done <= 1'b0;
      next_rp_done <= 1'b0;
      refresh_forced <= 1'b0;
    end else begin
      if (issue_pre_all || resume_load) begin
        next_hit <= 1'b0;
        next_open <= 1'b0;
      end else if (held_return) begin
        next_hit <= 1'b0;
        next_open <= bank_open[held_bank];
      end else if (loading) begin
        next_hit <= bank_open[cmd_addr[10:9]] && bank_row[cmd_addr[10:9]] == cmd_addr[23:11];
        next_open <= bank_open[cmd_addr[10:9]];
      end else if (issue_active) begin
        next_hit <= 1'b1;
        next_open <= 1'b1;
      end else if (issue_pre) begin
        next_hit <= 1'b0;
        next_open <= 1'b0;
      end
      read_room <= {1'b0, rdata_free} >= read_outstanding + 12'd128;
      write_room <= (data_slot && burst_write) ? wdata_level > 11'(room_len) + 11'd1
                                               : wdata_level > 11'(room_len);
      done_room <= done_level < 5'd13;
      if (issue_active)
        next_rcd_done <= 1'b0;
      else
        next_rcd_done <= rcd_wait[room_bank] <= 2'd1;
      if (issue_active)
        next_ras_done <= 1'b0;
      else
        next_ras_done <= ras_wait[room_bank] <= 3'd1;
      if (issue_pre || issue_pre_all)
        next_rp_done <= 1'b0;
      else
        next_rp_done <= rp_wait[room_bank] <= 2'd1;
      refresh_forced <= owed >= 4'(OWED_LIMIT);
    end

  assign next_conflict = next_open && !next_hit;

  assign refresh_due = refresh_forced || (owed != 4'd0 && !next_valid && !cmd_valid);

  always_comb begin
    column_ready = 1'b0;
    if (next_valid && next_hit && next_rcd_done && !refresh_forced
        && !mem_restart && !wdata_flush) begin
      if (next_write)
        column_ready = wdata_valid && write_room && done_room && turnaround_wait == 3'd0
                       && !(burst_open && !burst_write);
      else
        column_ready = read_room;
    end
  end

  assign terminate_slot = burst_open && !data_slot;
  assign stopping = mem_restart || state == ST_DRAIN;

  // write data can only run dry after a flush of the write data FIFO
  assign underrun = data_slot && burst_write && !burst_cut && !wdata_valid;

  always_comb begin
    command = CMD_NOP;
    command_bank = next_bank;
    command_addr = '0;
    issue_column = 1'b0;
    issue_active = 1'b0;
    issue_pre = 1'b0;
    issue_pre_all = 1'b0;
    issue_refresh = 1'b0;
    issue_mode = 1'b0;
    ends_burst = 1'b0;
    cut_now = 1'b0;
    state_next = state;

    unique case (state)
      ST_POWERUP: begin
        command = CMD_INHIBIT;
        if (powerup_count == 14'd0)
          state_next = ST_PRECHARGE;
      end

      ST_RUN, ST_DRAIN: begin
        if (burst_open && data_slot && !burst_cut && stopping && !burst_word[0]) begin
          command = CMD_STOP;
          ends_burst = 1'b1;
          cut_now = 1'b1;
        end else if (terminate_slot) begin
          if (!stopping && column_ready) begin
            command = next_write ? CMD_WRITE : CMD_READ;
            command_addr = {3'b000, next_column};
            issue_column = 1'b1;
          end else if (!stopping && !burst_write && next_valid && next_bank == burst_bank
                       && next_conflict && next_ras_done) begin
            command = CMD_PRE;
            issue_pre = 1'b1;
            ends_burst = 1'b1;
          end else begin
            command = CMD_STOP;
            ends_burst = 1'b1;
          end
        end else if (!stopping && !burst_open && !data_slot && column_ready) begin
          command = next_write ? CMD_WRITE : CMD_READ;
          command_addr = {3'b000, next_column};
          issue_column = 1'b1;
        end else if (!stopping && !refresh_forced && next_valid
                     && !(burst_open && burst_bank == next_bank)) begin
          if (next_conflict && next_ras_done) begin
            command = CMD_PRE;
            issue_pre = 1'b1;
          end else if (!next_open && next_rp_done && !rrd_wait) begin
            command = CMD_ACTIVE;
            command_addr = next_row;
            issue_active = 1'b1;
          end
        end

        if (stopping)
          state_next = (!burst_open && !data_slot) ? ST_PRECHARGE : ST_DRAIN;
        else if (!burst_open && !data_slot && refresh_due && command == CMD_NOP)
          state_next = ST_PRECHARGE;
      end

      ST_PRECHARGE: begin
        if (ras_wait == '0) begin
          command = CMD_PRE;
          command_addr = 13'h0400;
          issue_pre_all = 1'b1;
          state_next = ST_REFRESH;
        end
      end

      ST_REFRESH: begin
        if (maintenance_wait == 4'd0) begin
          if (powerup_refreshes != 4'd0 || owed != 4'd0) begin
            command = CMD_REFRESH;
            issue_refresh = 1'b1;
          end else if (!mem_restart && load_mode_pending) begin
            command = CMD_MODE;
            command_bank = 2'b00;
            command_addr = MODE_REGISTER;
            issue_mode = 1'b1;
            state_next = ST_MODE_WAIT;
          end else if (!mem_restart) begin
            state_next = ST_RUN;
          end
        end
      end

      ST_MODE_WAIT: begin
        if (maintenance_wait == 4'd0)
          state_next = ST_RUN;
      end

      default: state_next = ST_POWERUP;
    endcase
  end

  // Data slot of the coming cycle. The half follows burst_word alone, which
  // is even in every slot where a column command can go out, so the command
  // decision stays off the write data and read slot paths.
  always_comb begin
    slot_odd = burst_word[0];
    drive_word = 1'b0;
    pop_word = 1'b0;
    slot_cut = burst_cut || cut_now || underrun;

    if (issue_column)
      drive_word = next_write;
    else if (data_slot && burst_write) begin
      drive_word = !slot_cut;
      pop_word = burst_word[0] && wdata_valid;
    end
  end

  assign wdata_ready = pop_word;

  // no reset of the mem domain loses read data
  assign rdata_error = 1'b0;
  assign cmd_ready = !next_valid && !held_valid && !resume_pending
                     && (state == ST_RUN || state == ST_DRAIN || state == ST_PRECHARGE
                         || state == ST_REFRESH || state == ST_MODE_WAIT);

  assign tick = initialized && refresh_timer == 10'd0;

  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) begin
      state <= ST_POWERUP;
      powerup_count <= 14'(INIT_CYCLES - 1);
      powerup_refreshes <= 4'(POWERUP_REFRESHES);
      load_mode_pending <= 1'b1;
      restart_pending <= 1'b0;
      maintenance_wait <= '0;
      initialized <= 1'b0;
      refresh_timer <= 10'(REFRESH_INTERVAL - 1);
      owed <= '0;
      owed_max <= '0;
      refresh_count <= '0;
      next_valid <= 1'b0;
      next_write <= 1'b0;
      next_bank <= '0;
      next_row <= '0;
      next_column <= '0;
      next_len <= '0;
      next_id <= '0;
      held_valid <= 1'b0;
      held_write <= 1'b0;
      held_bank <= '0;
      held_row <= '0;
      held_column <= '0;
      held_len <= '0;
      held_id <= '0;
      bank_open <= '0;
      bank_row <= '0;
      rcd_wait <= '0;
      ras_wait <= '0;
      rp_wait <= '0;
      rrd_wait <= 1'b0;
      turnaround_wait <= '0;
      burst_open <= 1'b0;
      burst_write <= 1'b0;
      burst_cut <= 1'b0;
      burst_bank <= '0;
      burst_row <= '0;
      burst_column <= '0;
      burst_len <= '0;
      burst_id <= '0;
      burst_remaining <= '0;
      data_slot <= 1'b0;
      burst_word <= '0;
      read_outstanding <= '0;
      resume_pending <= 1'b0;
      done_valid <= 1'b0;
      done_id <= '0;
      done_error <= 1'b0;
      cke <= 1'b0;
      cs_n <= 1'b1;
      ras_n <= 1'b1;
      cas_n <= 1'b1;
      we_n <= 1'b1;
      ba <= '0;
      a <= '0;
      dqm <= 4'hF;
      dq_oe <= 1'b0;
      slot_valid <= '0;
      slot_high <= '0;
      slot_last <= '0;
      slot_id <= '0;
      rdata_valid <= 1'b0;
      rdata_id <= '0;
      rdata_last <= 1'b0;
      restarting <= 1'b0;
      refresh_count_gray <= '0;
      refresh_owed_max_gray <= '0;
    end else begin
      state <= state_next;
      cke <= 1'b1;
      {cs_n, ras_n, cas_n, we_n} <= command;
      ba <= command_bank;
      a <= command_addr;
      dqm <= (!initialized || (data_slot && burst_write && slot_cut)) ? 4'hF : 4'h0;
      dq_oe <= drive_word;

      if (powerup_count != 14'd0)
        powerup_count <= powerup_count - 14'd1;

      // counters run down to zero
      for (int b = 0; b < 4; b++) begin
        if (rcd_wait[b] != 2'd0) rcd_wait[b] <= rcd_wait[b] - 2'd1;
        if (ras_wait[b] != 3'd0) ras_wait[b] <= ras_wait[b] - 3'd1;
        if (rp_wait[b] != 2'd0) rp_wait[b] <= rp_wait[b] - 2'd1;
      end
      rrd_wait <= 1'b0;
      if (turnaround_wait != 3'd0)
        turnaround_wait <= turnaround_wait - 3'd1;
      if (maintenance_wait != 4'd0)
        maintenance_wait <= maintenance_wait - 4'd1;

      // refresh due every interval once running
      if (initialized) begin
        refresh_timer <= (refresh_timer == 10'd0) ? 10'(REFRESH_INTERVAL - 1) : refresh_timer - 10'd1;
      end
      if (issue_refresh) begin
        refresh_count <= refresh_count + 32'd1;
        maintenance_wait <= 4'(T_RFC - 1);
        if (powerup_refreshes != 4'd0)
          powerup_refreshes <= powerup_refreshes - 4'd1;
      end
      if (tick && !(issue_refresh && powerup_refreshes == 4'd0))
        owed <= (owed == 4'hF) ? owed : owed + 4'd1;
      else if (!tick && issue_refresh && powerup_refreshes == 4'd0)
        owed <= owed - 4'd1;
      if (owed > owed_max)
        owed_max <= owed;
      refresh_count_gray <= refresh_count ^ (refresh_count >> 1);
      refresh_owed_max_gray <= owed_max ^ (owed_max >> 1);

      // maintenance commands
      if (issue_pre_all) begin
        bank_open <= '0;
        rp_wait <= {4{2'(T_RP - 1)}};
        maintenance_wait <= 4'(T_RP - 1);
      end
      if (issue_mode) begin
        maintenance_wait <= 4'(T_MRD - 1);
        load_mode_pending <= 1'b0;
        initialized <= 1'b1;
      end
      if (state == ST_MODE_WAIT && state_next == ST_RUN)
        restart_pending <= 1'b0;
      if (mem_restart && initialized) begin
        restart_pending <= 1'b1;
        load_mode_pending <= 1'b1;
      end
      restarting <= restart_pending || (mem_restart && initialized);

      // bank preparation
      if (issue_active) begin
        bank_open[next_bank] <= 1'b1;
        bank_row[next_bank] <= next_row;
        rcd_wait[next_bank] <= 2'(T_RCD - 1);
        ras_wait[next_bank] <= 3'(T_RAS - 1);
        rrd_wait <= 1'(T_RRD - 1);
      end
      if (issue_pre) begin
        bank_open[next_bank] <= 1'b0;
        rp_wait[next_bank] <= 2'(T_RP - 1);
      end

      // lookahead register
      if (resume_load) begin
        next_valid <= 1'b1;
        next_write <= burst_write;
        next_row <= burst_row;
        next_bank <= burst_bank;
        next_column <= burst_column + 10'(burst_word);
        next_len <= burst_len - 5'(burst_word[5:1]);
        next_id <= burst_id;
      end else if (held_return) begin
        next_valid <= 1'b1;
        next_write <= held_write;
        next_row <= held_row;
        next_bank <= held_bank;
        next_column <= held_column;
        next_len <= held_len;
        next_id <= held_id;
      end else if (loading) begin
        next_valid <= 1'b1;
        next_write <= cmd_write;
        next_row <= cmd_addr[23:11];
        next_bank <= cmd_addr[10:9];
        next_column <= {cmd_addr[8:0], 1'b0};
        next_len <= cmd_len;
        next_id <= cmd_id;
      end else if (issue_column || wdata_flush) begin
        next_valid <= 1'b0;
      end

      // the waiting burst steps aside for the remainder
      if (wdata_flush) begin
        held_valid <= 1'b0;
      end else if (resume_load) begin
        held_valid <= next_valid;
        held_write <= next_write;
        held_row <= next_row;
        held_bank <= next_bank;
        held_column <= next_column;
        held_len <= next_len;
        held_id <= next_id;
      end else if (held_return) begin
        held_valid <= 1'b0;
      end

      if (wdata_flush)
        resume_pending <= 1'b0;
      else if (cut_now)
        resume_pending <= 1'b1;
      else if (resume_load)
        resume_pending <= 1'b0;

      // burst progress
      done_valid <= 1'b0;
      if (issue_column) begin
        burst_open <= 1'b1;
        burst_write <= next_write;
        burst_cut <= 1'b0;
        burst_bank <= next_bank;
        burst_row <= next_row;
        burst_column <= next_column;
        burst_len <= next_len;
        burst_id <= next_id;
        burst_remaining <= 6'(next_words - 7'd1);
        data_slot <= 1'b1;
        burst_word <= 6'd1;
      end else begin
        if (ends_burst)
          burst_open <= 1'b0;
        if (underrun)
          burst_cut <= 1'b1;

        // A restart cut leaves the burst's position in place for its remainder.
        if (cut_now)
          data_slot <= 1'b0;
        else if (data_slot) begin
          burst_remaining <= burst_remaining - 6'd1;
          data_slot <= burst_remaining != 6'd1;
          burst_word <= burst_word + 6'd1;
        end
      end

      // read bursts that end on the bus leave it to the SDRAM for a while
      if (ends_burst && !burst_write)
        turnaround_wait <= 3'(READ_TO_WRITE - 1);

      // write-done token with the last data slot
      if (burst_write && burst_remaining == 6'd1) begin
        done_valid <= 1'b1;
        done_id <= burst_id;
        done_error <= slot_cut;
      end

      // read slots wait for the capture
      read_outstanding <= read_outstanding + 12'(slot_valid[0] && slot_high[0]) - 12'(rdata_valid);
      slot_valid <= {slot_valid[READ_LATENCY-2:0],
                     (issue_column && !next_write) || (data_slot && !burst_write && !cut_now)};
      slot_high <= {slot_high[READ_LATENCY-2:0], slot_odd};
      slot_last <= {slot_last[READ_LATENCY-2:0],
                    issue_column ? 1'b0 : burst_remaining == 6'd1};
      slot_id <= {slot_id[READ_LATENCY-2:0], issue_column ? next_id : burst_id};

      rdata_valid <= 1'b0;
      if (slot_valid[READ_LATENCY-1] && slot_high[READ_LATENCY-1]) begin
        rdata_valid <= 1'b1;
        rdata_id <= slot_id[READ_LATENCY-1];
        rdata_last <= slot_last[READ_LATENCY-1];
      end
    end

  // data paths without reset
  always_ff @(posedge clk_mem) begin
    dq_in_q <= dq_in;
    if (slot_valid[READ_LATENCY-1] && !slot_high[READ_LATENCY-1])
      low_half <= dq_in_q;
    if (slot_valid[READ_LATENCY-1] && slot_high[READ_LATENCY-1])
      rdata <= {dq_in_q, low_half};
    dq_out <= slot_odd ? wdata[63:32] : wdata[31:0];
  end

  // refresh toggle for the trace. The owed count goes to the half named by
  // the new toggle value, so each half holds still for two refresh times
  // while the sys side reads it.
  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) begin
      refresh_toggle    <= 1'b0;
      refresh_owed_held <= '0;
    end else if (issue_refresh) begin
      refresh_toggle                     <= !refresh_toggle;
      refresh_owed_held[!refresh_toggle] <= owed;
    end

`ifndef SYNTHESIS
  // checking starts clear, because flops hold random values until the first
  // reset
  logic checking;

  initial checking = 1'b0;

  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n)
      checking <= 1'b0;
    else
      checking <= 1'b1;

  // the data slot half follows burst_word alone, which needs this
  always_ff @(posedge clk_mem)
    if (checking && issue_column && burst_word[0])
      $error("sdram_controller: column command in an odd data slot");
`endif
endmodule
