`timescale 1ns/1ps

module register_slave_model #(
  parameter logic [7:0] BLOCK = 8'h00,
  parameter bit         SILENT_AT_F0 = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,
  output logic        cfg_error,
  output int          protocol_errors,
  output int          accesses
);

  logic [31:0] storage [int];
  int          wait_cycles;
  logic        open;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;

  function automatic logic [31:0] value(logic [15:0] offset);
    return storage.exists(int'(offset)) ? storage[int'(offset)] : {BLOCK, 8'h5A, offset};
  endfunction

  initial begin
    protocol_errors = 0;
    accesses = 0;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cfg_done  <= 1'b0;
      cfg_rdata <= '0;
      cfg_error <= 1'b0;
      open      <= 1'b0;
    end else begin
      cfg_done <= 1'b0;
      if (cfg_done) begin
        open <= 1'b0;
      end else if (cfg_valid && !open) begin
        open        <= 1'b1;
        held_write  <= cfg_write;
        held_addr   <= cfg_addr;
        held_wdata  <= cfg_wdata;
        wait_cycles <= $urandom_range(8, 1);
      end else if (open) begin
        if (!cfg_valid) begin
          if (!(SILENT_AT_F0 && held_addr == 16'h00F0)) protocol_errors <= protocol_errors + 1;
          open <= 1'b0;
        end else if (cfg_write != held_write || cfg_addr != held_addr || cfg_wdata != held_wdata) begin
          protocol_errors <= protocol_errors + 1;
        end else if (SILENT_AT_F0 && held_addr == 16'h00F0) begin
        end else if (wait_cycles > 1) begin
          wait_cycles <= wait_cycles - 1;
        end else begin
          cfg_done  <= 1'b1;
          cfg_error <= held_addr == 16'h00FC;
          cfg_rdata <= held_write ? $urandom : value(held_addr);
          if (held_write && held_addr != 16'h00FC) storage[int'(held_addr)] = held_wdata;
          accesses <= accesses + 1;
        end
      end
    end

endmodule

module host_check;

  int unsigned seed = 1;
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  logic clk_usb = 1'b0;
  logic clk_sys = 1'b0;
  logic rst_usb_n = 1'b0;
  logic rst_sys_n = 1'b0;

  initial forever #8.333 clk_usb = ~clk_usb;
  initial begin #3.1; forever #8.0 clk_sys = ~clk_sys; end

  logic [7:0]  usb_d_out;
  logic [7:0]  usb_d_oe;
  logic [7:0]  usb_d_in;
  logic        usb_rxf_n = 1'b1;
  logic        usb_txe_n = 1'b1;
  logic        usb_rd_n, usb_wr_n, usb_oe_n;

  logic        rb_req_valid, rb_req_ready, rb_req_write;
  logic [31:0] rb_req_addr, rb_req_wdata;
  logic        rb_rsp_valid;
  logic [31:0] rb_rsp_rdata;
  logic        rb_rsp_error;

  logic        host_wr_valid, host_wr_ready;
  logic [63:0] host_wr_data;
  logic        host_rd_valid, host_rd_ready;
  logic [63:0] host_rd_data;

  logic        receive_stalled, transmit_stalled;

  host_bridge dut (.*);

  logic        system_cfg_valid, dma_cfg_valid, sdram_cfg_valid, display_cfg_valid, trace_cfg_valid, core_cfg_valid;
  logic        system_cfg_write, dma_cfg_write, sdram_cfg_write, display_cfg_write, trace_cfg_write, core_cfg_write;
  logic [15:0] system_cfg_addr, dma_cfg_addr, sdram_cfg_addr, display_cfg_addr, trace_cfg_addr, core_cfg_addr;
  logic [31:0] system_cfg_wdata, dma_cfg_wdata, sdram_cfg_wdata, display_cfg_wdata, trace_cfg_wdata, core_cfg_wdata;
  logic        system_cfg_done, dma_cfg_done, sdram_cfg_done, display_cfg_done, trace_cfg_done, core_cfg_done;
  logic [31:0] system_cfg_rdata, dma_cfg_rdata, sdram_cfg_rdata, display_cfg_rdata, trace_cfg_rdata, core_cfg_rdata;
  logic        system_cfg_error, dma_cfg_error, sdram_cfg_error, display_cfg_error, trace_cfg_error, core_cfg_error;

  register_interconnect u_interconnect (.*);

  int slave_errors [6];
  int slave_accesses [6];

  register_slave_model #(.BLOCK(8'h00)) system_slave (.clk(clk_sys), .rst_n(rst_sys_n),
    .cfg_valid(system_cfg_valid), .cfg_write(system_cfg_write), .cfg_addr(system_cfg_addr), .cfg_wdata(system_cfg_wdata),
    .cfg_done(system_cfg_done), .cfg_rdata(system_cfg_rdata), .cfg_error(system_cfg_error),
    .protocol_errors(slave_errors[0]), .accesses(slave_accesses[0]));
  register_slave_model #(.BLOCK(8'h01)) dma_slave (.clk(clk_sys), .rst_n(rst_sys_n),
    .cfg_valid(dma_cfg_valid), .cfg_write(dma_cfg_write), .cfg_addr(dma_cfg_addr), .cfg_wdata(dma_cfg_wdata),
    .cfg_done(dma_cfg_done), .cfg_rdata(dma_cfg_rdata), .cfg_error(dma_cfg_error),
    .protocol_errors(slave_errors[1]), .accesses(slave_accesses[1]));
  register_slave_model #(.BLOCK(8'h02)) sdram_slave (.clk(clk_sys), .rst_n(rst_sys_n),
    .cfg_valid(sdram_cfg_valid), .cfg_write(sdram_cfg_write), .cfg_addr(sdram_cfg_addr), .cfg_wdata(sdram_cfg_wdata),
    .cfg_done(sdram_cfg_done), .cfg_rdata(sdram_cfg_rdata), .cfg_error(sdram_cfg_error),
    .protocol_errors(slave_errors[2]), .accesses(slave_accesses[2]));
  register_slave_model #(.BLOCK(8'h03), .SILENT_AT_F0(1'b1)) display_slave (.clk(clk_sys), .rst_n(rst_sys_n),
    .cfg_valid(display_cfg_valid), .cfg_write(display_cfg_write), .cfg_addr(display_cfg_addr), .cfg_wdata(display_cfg_wdata),
    .cfg_done(display_cfg_done), .cfg_rdata(display_cfg_rdata), .cfg_error(display_cfg_error),
    .protocol_errors(slave_errors[3]), .accesses(slave_accesses[3]));
  register_slave_model #(.BLOCK(8'h04)) trace_slave (.clk(clk_sys), .rst_n(rst_sys_n),
    .cfg_valid(trace_cfg_valid), .cfg_write(trace_cfg_write), .cfg_addr(trace_cfg_addr), .cfg_wdata(trace_cfg_wdata),
    .cfg_done(trace_cfg_done), .cfg_rdata(trace_cfg_rdata), .cfg_error(trace_cfg_error),
    .protocol_errors(slave_errors[4]), .accesses(slave_accesses[4]));
  register_slave_model #(.BLOCK(8'h10)) core_slave (.clk(clk_sys), .rst_n(rst_sys_n),
    .cfg_valid(core_cfg_valid), .cfg_write(core_cfg_write), .cfg_addr(core_cfg_addr), .cfg_wdata(core_cfg_wdata),
    .cfg_done(core_cfg_done), .cfg_rdata(core_cfg_rdata), .cfg_error(core_cfg_error),
    .protocol_errors(slave_errors[5]), .accesses(slave_accesses[5]));

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 12) $display("FAIL %0t: %s", $time, message);
  endtask

  // channel 7 models
  bit full_rate = 1'b0;
  logic [63:0] sink_words [$];
  longint      source_index = 0;

  always_ff @(posedge clk_sys) begin
    if (host_wr_valid && host_wr_ready) sink_words.push_back(host_wr_data);
    host_wr_ready <= full_rate || $urandom_range(99, 0) < 80;
  end

  function automatic logic [63:0] source_word(longint index);
    return {32'(index) ^ 32'hC0DE_0000, 32'(index * 3 + 1)};
  endfunction

  logic source_offer;
  always_ff @(posedge clk_sys) begin
    if (host_rd_valid && host_rd_ready) source_index <= source_index + 1;
    source_offer <= full_rate || $urandom_range(99, 0) < 85;
  end
  assign host_rd_valid = source_offer;
  assign host_rd_data  = source_word(source_index);

  // ft232h-class device: host to fpga queue, fpga to host log
  byte unsigned to_fpga [$];
  byte unsigned from_fpga [$];
  logic         oe_n_previous = 1'b1;
  int           txe_hold = 0;
  int           rx_moves = 0;
  int           tx_moves = 0;
  logic [7:0]   device_d = 8'h00;
  bit           rx_stall;
  int           txe_kind = 0;
  int           txe_share = 0;
  int           txe_period = 2;
  int           txe_run = 0;
  longint       txe_edge = 0;
  int           refusals = 0;
  int           single_refusals = 0;

  assign usb_d_in = !usb_oe_n ? device_d : usb_d_out;

  always @(posedge clk_usb) begin
    if (!usb_rxf_n && !usb_oe_n && !usb_rd_n) begin
      if (oe_n_previous) fail("byte read without OE_N low on the previous edge");
      if (to_fpga.size() == 0) fail("RXF_N low with an empty queue");
      else void'(to_fpga.pop_front());
      rx_moves++;
    end
    if (!usb_txe_n && !usb_wr_n) begin
      if (usb_d_oe != 8'hFF) fail("WR_N low with the data bus not driven");
      from_fpga.push_back(usb_d_out);
      tx_moves++;
    end
    oe_n_previous = usb_oe_n;

    rx_stall = !full_rate && $urandom_range(99, 0) < 10;
    usb_rxf_n <= to_fpga.size() == 0 || rx_stall;
    device_d  <= to_fpga.size() != 0 ? to_fpga[0] : 8'hEE;

    // TXE_N can refuse a single edge or hold off for a while
    txe_edge++;
    if (txe_kind != 0) begin
      usb_txe_n <= txe_pattern(txe_edge);
    end else if (txe_hold > 0) begin
      txe_hold--;
      usb_txe_n <= 1'b1;
    end else if (!full_rate && $urandom_range(99, 0) < 8) begin
      txe_hold = $urandom_range(1, 0) ? 0 : $urandom_range(12, 1);
      usb_txe_n <= 1'b1;
    end else begin
      usb_txe_n <= 1'b0;
    end
  end

  // refusal patterns of the transmit check: 1 independent edges, 2 one edge
  // in every txe_period, 3 runs of one to three edges
  function automatic logic txe_pattern(longint edge_number);
    case (txe_kind)
      1: return $urandom_range(99, 0) < txe_share;
      2: return edge_number % txe_period == 0;
      default: begin
        if (txe_run > 0) begin
          txe_run--;
          return 1'b1;
        end
        if ($urandom_range(99, 0) < txe_share) begin
          txe_run = $urandom_range(2, 0);
          return 1'b1;
        end
        return 1'b0;
      end
    endcase
  endfunction

  // refusals of a presented byte, and those lasting a single edge
  logic txe_n_previous = 1'b1;
  logic refused_previous = 1'b0;
  always @(posedge clk_usb) begin
    if (refused_previous && !usb_txe_n) single_refusals++;
    refused_previous = usb_txe_n && !usb_wr_n && !txe_n_previous;
    if (refused_previous) refusals++;
    txe_n_previous = usb_txe_n;
  end

  logic oe_n_at_last_check = 1'b1;
  always @(negedge clk_usb) begin
    if (!usb_oe_n && usb_d_oe != 0) fail("bus contention");
    if (usb_d_oe != 0 && !oe_n_at_last_check) fail("no idle cycle before the bridge drives the bus");
    oe_n_at_last_check = usb_oe_n;
  end

  // register bus checks
  int open_requests = 0;
  int timeout_cycles = 0;
  int timeout_measured = -1;
  always @(posedge clk_sys) begin
    if (rst_sys_n) begin
      if (rb_req_valid && rb_req_ready) open_requests++;
      if (rb_rsp_valid) begin
        open_requests--;
        if (open_requests < 0) fail("response without a request");
      end
      if (display_cfg_valid && display_cfg_addr == 16'h00F0) timeout_cycles++;
      else if (timeout_cycles != 0) begin
        timeout_measured = timeout_cycles;
        timeout_cycles = 0;
      end
    end else begin
      if (rb_req_ready) fail("rb_req_ready during sys reset");
      open_requests = 0;
      timeout_cycles = 0;
    end
  end

  // packets and expected replies
  byte unsigned expected [$];
  logic [63:0]  expected_words [$];
  logic [31:0]  shadow [longint];
  longint       source_expected;

  function automatic bit mapped(logic [31:0] address, output int block, output logic [15:0] offset);
    offset = address[15:0];
    block = -1;
    if (address[31:8] == 24'h000000) block = 0;
    else if (address[31:11] == 21'h20) block = 1;
    else if (address[31:8] == 24'h000200) block = 2;
    else if (address[31:8] == 24'h000300) block = 3;
    else if (address[31:16] == 16'h0004) block = 4;
    else if (address[31:13] == 19'h80) block = 5;
    return block >= 0 && address[1:0] == 2'b00;
  endfunction

  function automatic logic [31:0] initial_value(int block, logic [15:0] offset);
    logic [7:0] ids [6] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h10};
    return {ids[block], 8'h5A, offset};
  endfunction

  task automatic push32(logic [31:0] value);
    for (int i = 0; i < 4; i++) to_fpga.push_back(value[8 * i +: 8]);
  endtask

  task automatic expect32(logic [31:0] value);
    for (int i = 0; i < 4; i++) expected.push_back(value[8 * i +: 8]);
  endtask

  task automatic packet_write(logic [31:0] address, logic [31:0] data);
    int block;
    logic [15:0] offset;
    bit ok = mapped(address, block, offset) && offset != 16'h00FC && !(block == 3 && offset == 16'h00F0);
    to_fpga.push_back(8'h01);
    push32(address);
    push32(data);
    expected.push_back(8'h81);
    expected.push_back(ok ? 8'h00 : 8'h01);
    if (ok) shadow[{block, offset}] = data;
  endtask

  task automatic packet_read(logic [31:0] address);
    int block;
    logic [15:0] offset;
    bit ok = mapped(address, block, offset) && offset != 16'h00FC && !(block == 3 && offset == 16'h00F0);
    to_fpga.push_back(8'h02);
    push32(address);
    expected.push_back(8'h82);
    expected.push_back(ok ? 8'h00 : 8'h01);
    if (!ok) expect32(32'h0);
    else if (shadow.exists({block, offset})) expect32(shadow[{block, offset}]);
    else expect32(initial_value(block, offset));
  endtask

  task automatic packet_stream_out(int words);
    to_fpga.push_back(8'h03);
    push32(words);
    for (int i = 0; i < words; i++) begin
      logic [63:0] word = {$urandom, $urandom};
      expected_words.push_back(word);
      for (int b = 0; b < 8; b++) to_fpga.push_back(word[8 * b +: 8]);
    end
    expected.push_back(8'h83);
    expected.push_back(8'h00);
  endtask

  task automatic packet_stream_in(int words);
    to_fpga.push_back(8'h04);
    push32(words);
    expected.push_back(8'h84);
    for (int i = 0; i < words; i++) begin
      logic [63:0] word = source_word(source_expected);
      source_expected++;
      for (int b = 0; b < 8; b++) expected.push_back(word[8 * b +: 8]);
    end
  endtask

  task automatic packet_unknown(logic [7:0] opcode);
    to_fpga.push_back(opcode);
    expected.push_back(8'hFF);
    expected.push_back(opcode);
  endtask

  function automatic logic [31:0] random_address();
    logic [31:0] bases [6] = '{32'h0000_0000, 32'h0001_0000, 32'h0002_0000, 32'h0003_0000, 32'h0004_0000, 32'h0010_0000};
    logic [31:0] sizes [6] = '{32'h100, 32'h800, 32'h100, 32'h100, 32'h10000, 32'h2000};
    int pick = $urandom_range(5, 0);
    case ($urandom_range(19, 0))
      0: return 32'h0000_0100;
      1: return 32'h0005_0000;
      2: return bases[pick] + 32'h2;
      3: return bases[pick] + 32'hFC;
      default: return bases[pick] + (($urandom % sizes[pick]) & ~32'h3);
    endcase
  endfunction

  task automatic random_batch(int packets);
    for (int p = 0; p < packets; p++)
      case ($urandom_range(9, 0))
        0, 1, 2: packet_write(random_address(), $urandom);
        3, 4, 5: packet_read(random_address());
        6: packet_stream_out($urandom_range(24, 0));
        7: packet_stream_in($urandom_range(24, 0));
        8: packet_unknown($urandom_range(1, 0) ? 8'h00 : 8'h7F);
        default: begin
          packet_write(32'h0004_0000 + ($urandom_range(63, 0) << 2), $urandom);
          packet_read(32'h0004_0000 + ($urandom_range(63, 0) << 2));
        end
      endcase
  endtask

  // replies are compared as they arrive
  int compared = 0;
  int sink_start = 0;
  task automatic wait_replies(int limit_cycles, string phase);
    int cycles = 0;
    while ((compared < expected.size() || sink_words.size() - sink_start < expected_words.size()) &&
           cycles < limit_cycles) begin
      @(posedge clk_usb);
      cycles++;
      while (from_fpga.size() != 0 && compared < expected.size()) begin
        byte unsigned got = from_fpga.pop_front();
        if (got != expected[compared]) fail($sformatf("%s: reply byte %0d is %02x, expected %02x", phase, compared, got, expected[compared]));
        compared++;
      end
    end
    if (cycles >= limit_cycles) fail($sformatf("%s: %0d of %0d reply bytes after %0d cycles", phase, compared, expected.size(), cycles));
    if (from_fpga.size() != 0) fail($sformatf("%s: %0d extra reply bytes", phase, from_fpga.size()));
    for (int i = 0; i < expected_words.size(); i++)
      if (sink_start + i >= sink_words.size() || sink_words[sink_start + i] != expected_words[i])
        fail($sformatf("%s: stream word %0d differs", phase, i));
  endtask

  task automatic start_phase();
    to_fpga.delete();
    from_fpga.delete();
    expected.delete();
    expected_words.delete();
    compared = 0;
    sink_start = sink_words.size();
    source_expected = source_index;
  endtask

  // resets leave their synchronizers just after a clock edge
  task automatic sys_reset(int cycles);
    @(posedge clk_sys);
    #0.2 rst_sys_n = 1'b0;
    repeat (cycles) @(posedge clk_sys);
    #0.2 rst_sys_n = 1'b1;
  endtask

  task automatic usb_reset(int cycles);
    @(posedge clk_usb);
    #0.2 rst_usb_n = 1'b0;
    repeat (cycles) @(posedge clk_usb);
    #0.2 rst_usb_n = 1'b1;
  endtask

  int stream_cycles;
  int stream_bytes_before;

  initial begin
    repeat (10) @(posedge clk_usb);
    #0.2 rst_usb_n = 1'b1;
    repeat (3) @(posedge clk_sys);
    #0.2 rst_sys_n = 1'b1;

    // register traffic, streams and unknown opcodes
    start_phase();
    packet_read(32'h0003_00F0);
    random_batch(120);
    wait_replies(400000, "traffic");
    if (timeout_measured != 4096) fail($sformatf("time-out after %0d cycles, expected 4096", timeout_measured));

    // rate of a long stream out
    full_rate = 1'b1;
    start_phase();
    packet_stream_out(512);
    stream_bytes_before = rx_moves;
    stream_cycles = 0;
    fork
      wait_replies(200000, "stream rate");
      while (compared == 0) begin @(posedge clk_usb); stream_cycles++; end
    join
    $display("stream out: %0d bytes in %0d usb cycles", rx_moves - stream_bytes_before, stream_cycles);
    if (stream_cycles > (rx_moves - stream_bytes_before) * 105 / 100 + 40) fail("stream out below a byte per clock");

    start_phase();
    packet_stream_in(512);
    stream_bytes_before = tx_moves;
    wait (tx_moves > stream_bytes_before);
    stream_cycles = 0;
    fork
      wait_replies(200000, "stream in rate");
      while (tx_moves < stream_bytes_before + 4097) begin @(posedge clk_usb); stream_cycles++; end
    join
    $display("stream in: %0d bytes in %0d usb cycles", tx_moves - stream_bytes_before, stream_cycles);
    if (stream_cycles > 4097 * 105 / 100) fail("stream in below a byte per clock");

    // byte order toward the host under many refusal patterns
    refusals = 0;
    single_refusals = 0;
    for (int kind = 1; kind <= 3; kind++)
      for (int trial = 0; trial < 6; trial++) begin
        txe_kind = kind;
        txe_share = $urandom_range(70, 5);
        txe_period = trial == 0 ? 2 : $urandom_range(6, 2);
        start_phase();
        packet_stream_in($urandom_range(40, 8));
        wait_replies(100000, $sformatf("refusal pattern %0d share %0d period %0d", kind, txe_share, txe_period));
      end
    txe_kind = 0;
    $display("refusal patterns: %0d refused bytes, %0d refusals of a single edge", refusals, single_refusals);
    if (single_refusals < 100) fail("too few single-edge refusals");
    full_rate = 1'b0;

    // sys reset in the middle of a stream out, then a packet as soon as it ends
    start_phase();
    packet_stream_out(400);
    wait (rx_moves > stream_bytes_before + 5000 + 1000);
    sys_reset(64);
    start_phase();
    packet_read(32'h0000_0004);
    packet_write(32'h0002_0010, 32'h1234_5678);
    packet_read(32'h0002_0010);
    packet_stream_in(5);
    wait_replies(100000, "after sys reset");

    // usb reset in the middle of a stream in
    start_phase();
    packet_stream_in(300);
    wait (from_fpga.size() > 200);
    usb_reset(64);
    repeat (20) @(posedge clk_usb);
    start_phase();
    packet_read(32'h0010_0008);
    packet_stream_out(3);
    packet_stream_in(3);
    wait_replies(100000, "after usb reset");

    // more traffic after both resets
    start_phase();
    random_batch(60);
    wait_replies(400000, "traffic after resets");

    for (int i = 0; i < 6; i++) if (slave_errors[i] != 0) fail($sformatf("slave %0d saw %0d protocol errors", i, slave_errors[i]));
    $display("host_check seed %0d: %0d bytes in, %0d bytes out, %0d words to channel 7, %0d from it, %0d errors",
             seed, rx_moves, tx_moves, sink_words.size(), source_index, errors);
    if (errors != 0) $fatal(1, "host_check failed");
    $finish;
  end

  initial begin
    #(5.0e7);
    $fatal(1, "host_check timed out");
  end

endmodule
