module sdram_responder #(
  parameter int INIT_CYCLES = 12500,
  parameter int REFRESH_INTERVAL = 975
) (
  input  logic        clk_mem,
  input  logic        sdram_cke,
  input  logic        sdram_cs_n,
  input  logic        sdram_ras_n,
  input  logic        sdram_cas_n,
  input  logic        sdram_we_n,
  input  logic [1:0]  sdram_ba,
  input  logic [12:0] sdram_a,
  input  logic [3:0]  sdram_dqm,
  input  logic [31:0] sdram_dq_out,
  input  logic [31:0] sdram_dq_oe,
  output logic [31:0] sdram_dq_in,

  output int          errors,
  output longint      data_words,
  output longint      edges,
  output int          refreshes,
  output int          most_owed
);
  // command timing at 125 MHz
  localparam int T_RCD = 3;
  localparam int T_RP = 3;
  localparam int T_RAS = 6;
  localparam int T_RC = 9;
  localparam int T_RRD = 2;
  localparam int T_RFC = 9;
  localparam int T_MRD = 2;
  localparam int T_WR = 2;
  localparam int CAS = 3;

  typedef int unsigned index_t;

  logic [31:0] memory [index_t];

  bit          bank_active [4];
  int          bank_row [4];
  longint      activate_edge [4];
  longint      precharge_edge [4];
  longint      last_write_edge [4];
  longint      last_activate;
  longint      refresh_edge;
  longint      mode_edge;
  longint      ready_edge;
  bit          ready;
  bit          precharged_once;
  int          init_refreshes;
  int          refreshes_since_ready;

  bit          write_active;
  int          write_bank;
  int          write_row;
  int          write_column;
  longint      write_start;

  bit          read_active;
  int          read_bank;
  int          read_row;
  int          read_column;
  longint      read_start;
  longint      read_stop;
  longint      busy_until;

  // words an interrupted read burst still puts on the bus, by edge
  index_t      tail_word [longint];

  function automatic index_t cell_index(int bank, int row, int column);
    return (index_t'(row) << 12) | (index_t'(bank) << 10) | index_t'(column);
  endfunction

  function automatic logic [31:0] fill(index_t index);
    return index * 32'h9E37_79B9 ^ 32'h5A5A_0F0F;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("sdram responder: edge %0d: %s", edges, message);
  endtask

  task automatic since(longint from, int cycles, string rule, string name);
    if (edges - from < cycles)
      fail($sformatf("%s only %0d cycles after the last, %s needs %0d", name, edges - from, rule, cycles));
  endtask

  bit trace;

  initial begin
    trace = $test$plusargs("trace");
    errors = 0;
    data_words = 0;
    edges = 0;
    refreshes = 0;
    most_owed = 0;
    for (int b = 0; b < 4; b++) begin
      bank_active[b] = 0;
      activate_edge[b] = -100;
      precharge_edge[b] = -100;
      last_write_edge[b] = -100;
    end
    last_activate = -100;
    refresh_edge = -100;
    mode_edge = -100;
    ready = 0;
    precharged_once = 0;
    init_refreshes = 0;
    write_active = 0;
    read_active = 0;
    busy_until = -1;
    sdram_dq_in = '0;
  end

  // a command that cuts the read burst ends its data CAS - 1 edges later
  task automatic stop_read();
    if (read_active && read_stop > edges + CAS - 1)
      read_stop = edges + CAS - 1;
  endtask

  always @(posedge clk_mem) begin
    automatic int code = 7;
    automatic int bank = int'(sdram_ba);
    automatic string name;

    edges++;

    // contention with read data that the SDRAM still drives
    if (edges <= busy_until && sdram_dq_oe != 32'd0)
      fail($sformatf("DQ driven (oe %h) while read data is on the bus", sdram_dq_oe));

    code = {sdram_ras_n, sdram_cas_n, sdram_we_n};
    if (sdram_cke && !sdram_cs_n && code != 7) begin
      case (code)
        0: name = "LOAD MODE REGISTER";
        1: name = "AUTO REFRESH";
        2: name = "PRECHARGE";
        3: name = "ACTIVE";
        4: name = "WRITE";
        5: name = "READ";
        default: name = "BURST TERMINATE";
      endcase

      if (trace)
        $display("sdram responder: edge %0d: %s bank %0d a %h oe %h", edges, name, bank, sdram_a, sdram_dq_oe);
      if (edges < INIT_CYCLES)
        fail({name, " during the power-up wait"});
      since(refresh_edge, T_RFC, "tRFC", name);
      since(mode_edge, T_MRD, "tMRD", name);
      if (!ready && !(code == 2 || (precharged_once && (code == 1 || code == 0))))
        fail({name, " before initialization"});

      case (code)
        0: begin
          for (int b = 0; b < 4; b++)
            if (bank_active[b]) fail("LOAD MODE REGISTER with a bank open");
          if (sdram_a != 13'h0037 || sdram_ba != 2'b00)
            fail($sformatf("mode register %h, expected full page, CAS latency 3", sdram_a));
          if (!ready && init_refreshes < 2)
            fail("LOAD MODE REGISTER before two refreshes");
          mode_edge = edges;
          if (!ready) begin
            ready = 1;
            ready_edge = edges;
            refreshes_since_ready = 0;
          end
        end
        1: begin
          for (int b = 0; b < 4; b++) begin
            if (bank_active[b]) fail("AUTO REFRESH with a bank open");
            since(precharge_edge[b], T_RP, "tRP", name);
          end
          refresh_edge = edges;
          refreshes++;
          if (ready)
            refreshes_since_ready++;
          else
            init_refreshes++;
        end
        2: begin
          for (int b = 0; b < 4; b++)
            if (sdram_a[10] || b == bank) begin
              if (bank_active[b]) begin
                since(activate_edge[b], T_RAS, "tRAS", name);
                since(last_write_edge[b], T_WR, "tWR", name);
              end
              bank_active[b] = 0;
              precharge_edge[b] = edges;
              if (read_active && read_bank == b) stop_read();
              if (write_active && write_bank == b) write_active = 0;
            end
          precharged_once = 1;
        end
        3: begin
          if (bank_active[bank]) fail("ACTIVE to an open bank");
          since(precharge_edge[bank], T_RP, "tRP", name);
          since(activate_edge[bank], T_RC, "tRC", name);
          since(last_activate, T_RRD, "tRRD", name);
          bank_active[bank] = 1;
          bank_row[bank] = int'(sdram_a);
          activate_edge[bank] = edges;
          last_activate = edges;
        end
        4, 5: begin
          if (!bank_active[bank]) fail({name, " to a closed bank"});
          since(activate_edge[bank], T_RCD, "tRCD", name);
          if (sdram_a[10]) fail({name, " with auto precharge"});
          stop_read();
          write_active = 0;
          if (code == 4) begin
            write_active = 1;
            write_bank = bank;
            write_row = bank_row[bank];
            write_column = int'(sdram_a[9:0]);
            write_start = edges;
          end else begin
            // a READ ends the burst in progress CAS - 1 edges later, and its
            // own data follows seamlessly
            if (read_active)
              for (longint slot = edges; slot <= read_stop; slot++)
                if (slot >= read_start)
                  tail_word[slot] = cell_index(read_bank, read_row,
                                               (read_column + int'(slot - read_start)) % 1024);
            read_active = 1;
            read_bank = bank;
            read_row = bank_row[bank];
            read_column = int'(sdram_a[9:0]);
            read_start = edges + CAS;
            read_stop = edges + CAS + 1023;
          end
        end
        default: begin
          stop_read();
          write_active = 0;
        end
      endcase
    end

    // write data, none on the edge of a terminating command
    if (write_active) begin
      automatic int column = (write_column + int'(edges - write_start)) % 1024;
      if (sdram_dqm == 4'h0) begin
        if (sdram_dq_oe != 32'hFFFF_FFFF)
          fail("write data not driven");
        memory[cell_index(write_bank, write_row, column)] = sdram_dq_out;
        last_write_edge[write_bank] = edges;
        data_words++;
      end
    end

    // read data for the capture at the next edge
    if (tail_word.exists(edges)) begin
      sdram_dq_in <= memory.exists(tail_word[edges]) ? memory[tail_word[edges]] : fill(tail_word[edges]);
      tail_word.delete(edges);
      busy_until = edges + 1;
      data_words++;
    end else if (read_active && edges >= read_start && edges <= read_stop) begin
      automatic int column = (read_column + int'(edges - read_start)) % 1024;
      automatic index_t index = cell_index(read_bank, read_row, column);
      sdram_dq_in <= memory.exists(index) ? memory[index] : fill(index);
      busy_until = edges + 1;
      data_words++;
    end else begin
      sdram_dq_in <= 32'hDEAD_BEEF ^ 32'(edges);
      if (read_active && edges > read_stop)
        read_active = 0;
    end

    // refresh interval
    if (ready) begin
      automatic longint owed = (edges - ready_edge) / REFRESH_INTERVAL - refreshes_since_ready;
      if (owed > most_owed)
        most_owed = int'(owed);
      if (owed > 8) begin
        fail($sformatf("%0d refreshes owed, at most 8 may be postponed", owed));
        refreshes_since_ready += int'(owed);
      end
    end
  end

  function automatic logic [31:0] peek(int bank, int row, int column);
    automatic index_t index = cell_index(bank, row, column);
    return memory.exists(index) ? memory[index] : fill(index);
  endfunction
endmodule
