module mem_arbiter (
  input  logic              clk_sys,
  input  logic              rst_sys_n,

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

  output logic              cmd_valid,
  input  logic              cmd_ready,
  input  logic              cmd_room,
  output logic              cmd_write,
  output logic [23:0]       cmd_addr,
  output logic [4:0]        cmd_len,
  output logic [2:0]        cmd_id,
  output logic              wr_valid,
  input  logic              wr_ready,
  output logic [63:0]       wr_data,
  input  logic              rd_valid,
  input  logic [63:0]       rd_data,
  input  logic [2:0]        rd_id,
  input  logic              rd_last,
  input  logic              rd_error,
  input  logic              done_valid,
  input  logic [2:0]        done_id,
  input  logic              done_error,

  output logic              read_granted,
  output logic              write_granted,
  output logic              error_returned,
  output logic              command_stalled
);
  localparam int DISPLAY = 6;

  logic [7:0] requests;
  logic [7:0] taken;
  logic       writing;
  logic [2:0] write_owner;
  logic [4:0] write_left;
  logic [2:0] round_robin;
  logic       grant_any;
  logic [2:0] grant;
  logic       word_moves;
  logic       write_ends;
  logic       busy_next;
  logic       issue;

  // The choice is registered with its command and taken a cycle later, so no
  // path runs from a requester's valid to any requester's ready. A port whose
  // command is taken in this cycle still shows its valid and is left out.
  assign requests = mp_cmd_valid & ~taken;

  // ready is also gated by the reset level, because the flops only clear at
  // the first clock edge of a reset that is low from time zero
  assign mp_cmd_ready = taken & {8{rst_sys_n}};

  // display first, then the first other port at or after the round-robin
  // pointer, else the first other port from 0
  logic [7:0] others;
  logic [7:0] upper;
  logic [7:0] upper_first;
  logic [7:0] lower_first;
  logic [7:0] chosen;

  always_comb begin
    others = requests;
    others[DISPLAY] = 1'b0;
    for (int port = 0; port < 8; port++)
      upper[port] = others[port] && 3'(port) >= round_robin;

    for (int port = 0; port < 8; port++) begin
      upper_first[port] = upper[port];
      lower_first[port] = others[port];
      for (int earlier = 0; earlier < port; earlier++) begin
        if (upper[earlier]) upper_first[port] = 1'b0;
        if (others[earlier]) lower_first[port] = 1'b0;
      end
    end

    if (requests[DISPLAY])
      chosen = 8'(1) << DISPLAY;
    else if (|upper)
      chosen = upper_first;
    else
      chosen = lower_first;

    grant_any = |requests;
    grant = '0;
    for (int port = 0; port < 8; port++)
      if (chosen[port])
        grant = grant | 3'(port);
  end

  // command fields of the chosen port
  logic        chosen_write;
  logic [23:0] chosen_addr;
  logic [4:0]  chosen_len;

  always_comb begin
    chosen_write = 1'b0;
    chosen_addr = '0;
    chosen_len = '0;
    for (int port = 0; port < 8; port++) begin
      chosen_write = chosen_write | (chosen[port] & mp_cmd_write[port]);
      chosen_addr = chosen_addr | ({24{chosen[port]}} & mp_cmd_addr[port]);
      chosen_len = chosen_len | ({5{chosen[port]}} & mp_cmd_len[port]);
    end
  end

  // write data straight from the granted requester
  assign wr_valid = writing && mp_wr_valid[write_owner];
  assign wr_data = mp_wr_data[write_owner];
  assign word_moves = wr_valid && wr_ready;
  assign write_ends = word_moves && write_left == 5'd0;

  always_comb begin
    mp_wr_ready = '0;
    mp_wr_ready[write_owner] = writing && wr_ready;
  end

  // Nothing is chosen while a write burst owns the bridge in the next cycle,
  // nor while a display command is taken. The display can follow with a new
  // command at once, and that command must not wait behind another port.
  assign busy_next = (cmd_valid && cmd_write) || (writing && !write_ends);
  assign issue = grant_any && cmd_room && !busy_next && !taken[DISPLAY];

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      cmd_valid <= 1'b0;
      taken <= '0;
      cmd_id <= '0;
      cmd_write <= 1'b0;
      round_robin <= '0;
      command_stalled <= 1'b0;
    end else begin
      cmd_valid <= issue;
      taken <= issue ? chosen : 8'd0;
      command_stalled <= grant_any && !cmd_room && !busy_next;
      if (issue) begin
        cmd_id <= grant;
        cmd_write <= chosen_write;
        if (grant != 3'(DISPLAY))
          round_robin <= grant + 3'd1;
      end
    end

  always_ff @(posedge clk_sys)
    if (issue) begin
      cmd_addr <= chosen_addr;
      cmd_len <= chosen_len;
    end

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      writing <= 1'b0;
      write_owner <= '0;
      write_left <= '0;
    end else if (cmd_valid && cmd_write) begin
      writing <= 1'b1;
      write_owner <= cmd_id;
      write_left <= cmd_len;
    end else if (word_moves) begin
      write_left <= write_left - 5'd1;
      if (write_left == 5'd0)
        writing <= 1'b0;
    end

  assign read_granted = cmd_valid && !cmd_write;
  assign write_granted = cmd_valid && cmd_write;

`ifndef SYNTHESIS
  // a granted requester must still present the command that was registered.
  // checking starts clear, because flops hold random values until the first
  // reset
  logic checking;

  initial checking = 1'b0;

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n)
      checking <= 1'b0;
    else
      checking <= 1'b1;

  always_ff @(posedge clk_sys)
    if (checking && cmd_valid) begin
      if (!mp_cmd_valid[cmd_id] || mp_cmd_write[cmd_id] != cmd_write
          || mp_cmd_addr[cmd_id] != cmd_addr || mp_cmd_len[cmd_id] != cmd_len)
        $error("mem_arbiter: port %0d changed its command before it was taken", cmd_id);
      if (!cmd_ready)
        $error("mem_arbiter: command of port %0d issued without room in the bridge", cmd_id);
    end
`endif

  // returns, routed by requester id
  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      mp_rd_valid <= '0;
      mp_wd_valid <= '0;
      mp_rd_last <= '0;
      mp_rd_error <= '0;
      mp_wd_error <= '0;
      error_returned <= 1'b0;
    end else begin
      mp_rd_valid <= rd_valid ? 8'(1) << rd_id : 8'd0;
      mp_wd_valid <= done_valid ? 8'(1) << done_id : 8'd0;
      mp_rd_last <= {8{rd_last}};
      mp_rd_error <= {8{rd_error}};
      mp_wd_error <= {8{done_error}};
      error_returned <= (rd_valid && rd_last && rd_error) || (done_valid && done_error);
    end

  always_ff @(posedge clk_sys)
    mp_rd_data <= {8{rd_data}};
endmodule
