`timescale 1ns / 1ps

module dma_smoke_tb;

  localparam int OWNED = 1;
  localparam int END_OF_FRAME = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic              cfg_valid = 1'b0;
  logic              cfg_write = 1'b0;
  logic [15:0]       cfg_addr = '0;
  logic [31:0]       cfg_wdata = '0;
  logic              cfg_done;
  logic [31:0]       cfg_rdata;
  logic              cfg_error;
  logic [3:0]        core_rd_valid;
  logic [3:0][63:0]  core_rd_data;
  logic [1:0]        core_wr_valid = '0;
  logic [1:0]        core_wr_ready;
  logic [1:0][63:0]  core_wr_data = '0;
  logic              display_valid;
  logic [63:0]       display_data;
  logic              host_rd_valid;
  logic [63:0]       host_rd_data;
  logic              host_wr_ready;
  logic              core_in_reset = 1'b0;
  logic [31:0]       display_frame_tag;
  logic              display_vblank = 1'b0;
  logic [7:0]        mp_cmd_valid;
  logic [7:0]        mp_cmd_ready = '0;
  logic [7:0]        mp_cmd_write;
  logic [7:0][23:0]  mp_cmd_addr;
  logic [7:0][4:0]   mp_cmd_len;
  logic [7:0]        mp_wr_valid;
  logic [7:0]        mp_wr_ready = '0;
  logic [7:0][63:0]  mp_wr_data;
  logic [7:0]        mp_rd_valid = '0;
  logic [7:0][63:0]  mp_rd_data = '0;
  logic [7:0]        mp_rd_last = '0;
  logic [7:0]        mp_rd_error = '0;
  logic [7:0]        mp_wd_valid = '0;
  logic [7:0]        mp_wd_error = '0;

  dma_engine dut (
    .clk_sys (clk), .rst_sys_n (rst_n),
    .cfg_valid, .cfg_write, .cfg_addr, .cfg_wdata, .cfg_done, .cfg_rdata, .cfg_error,
    .core_rd_valid, .core_rd_ready (4'hF), .core_rd_data,
    .core_wr_valid, .core_wr_ready, .core_wr_data,
    .display_valid, .display_ready (1'b1), .display_data,
    .host_rd_valid, .host_rd_ready (1'b1), .host_rd_data,
    .host_wr_valid (1'b0), .host_wr_ready, .host_wr_data (64'd0),
    .core_in_reset, .display_frame_tag, .display_vblank,
    .mp_cmd_valid, .mp_cmd_ready, .mp_cmd_write, .mp_cmd_addr, .mp_cmd_len,
    .mp_wr_valid, .mp_wr_ready, .mp_wr_data,
    .mp_rd_valid, .mp_rd_data, .mp_rd_last, .mp_rd_error, .mp_wd_valid, .mp_wd_error
  );

  // memory by 64-bit word address, and a responder that serves one burst at a time

  logic [63:0] memory [bit [23:0]];

  function automatic logic [63:0] peek(bit [23:0] word);
    return memory.exists(word) ? memory[word] : {40'hF111_0000_00, word};
  endfunction

  function automatic logic [31:0] peek32(bit [31:0] byte_address);
    logic [63:0] word = peek(byte_address[26:3]);
    return byte_address[2] ? word[63:32] : word[31:0];
  endfunction

  function automatic void poke32(bit [31:0] byte_address, logic [31:0] value);
    logic [63:0] word = peek(byte_address[26:3]);
    if (byte_address[2]) word[63:32] = value;
    else word[31:0] = value;
    memory[byte_address[26:3]] = word;
  endfunction

  typedef struct {
    int          port;
    bit [23:0]   address;
    int          length;
    longint      ready;
    int          sent;
  } read_burst_t;

  typedef struct {
    int          port;
    longint      ready;
  } token_t;

  read_burst_t reads[$];
  token_t      tokens[$];
  int          grant = -1;
  int          write_port = -1;
  bit [23:0]   write_address;
  int          write_left;
  longint      now = 0;
  logic [63:0] received [8][$];
  logic [63:0] to_send [2][$];

  always @(posedge clk) begin
    now++;
    if (rst_n) begin
      if (grant >= 0 && mp_cmd_valid[grant]) begin
        if (mp_cmd_write[grant]) begin
          write_port    = grant;
          write_address = mp_cmd_addr[grant];
          write_left    = int'(mp_cmd_len[grant]) + 1;
        end else begin
          reads.push_back('{grant, mp_cmd_addr[grant], int'(mp_cmd_len[grant]) + 1, now + 8, 0});
        end
      end
      if (write_port >= 0 && mp_wr_valid[write_port] && mp_wr_ready[write_port]) begin
        memory[write_address] = mp_wr_data[write_port];
        write_address++;
        write_left--;
        if (write_left == 0) begin
          tokens.push_back('{write_port, now + 6});
          write_port = -1;
        end
      end
      if (mp_rd_valid != 0) begin
        reads[0].sent++;
        if (reads[0].sent == reads[0].length)
          void'(reads.pop_front());
      end
      if (mp_wd_valid != 0)
        void'(tokens.pop_front());
      for (int c = 0; c < 4; c++)
        if (core_rd_valid[c])
          received[c].push_back(core_rd_data[c]);
      if (host_rd_valid)
        received[7].push_back(host_rd_data);
      if (display_valid)
        received[6].push_back(display_data);
      for (int c = 0; c < 2; c++)
        if (core_wr_valid[c] && core_wr_ready[c])
          void'(to_send[c].pop_front());
    end
  end

  always @(negedge clk) begin
    mp_cmd_ready = '0;
    mp_wr_ready  = '0;
    mp_rd_valid  = '0;
    mp_rd_last   = '0;
    mp_wd_valid  = '0;
    grant = -1;
    if (write_port < 0)
      for (int p = 0; p < 8; p++)
        if (grant < 0 && mp_cmd_valid[p])
          grant = p;
    if (grant >= 0)
      mp_cmd_ready[grant] = 1'b1;
    if (write_port >= 0)
      mp_wr_ready[write_port] = 1'b1;
    if (reads.size() > 0 && reads[0].ready <= now) begin
      mp_rd_valid[reads[0].port] = 1'b1;
      mp_rd_data[reads[0].port]  = peek(reads[0].address + 24'(reads[0].sent));
      mp_rd_last[reads[0].port]  = reads[0].sent + 1 == reads[0].length;
    end
    if (tokens.size() > 0 && tokens[0].ready <= now)
      mp_wd_valid[tokens[0].port] = 1'b1;
    for (int c = 0; c < 2; c++) begin
      core_wr_valid[c] = !core_in_reset && to_send[c].size() > 0;
      core_wr_data[c]  = to_send[c].size() > 0 ? to_send[c][0] : '0;
    end
  end

  // register access and checks

  int passed = 0;
  int failed = 0;
  bit plant = 1'b0;

  task automatic check(bit ok, string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic reg_access(bit write, int channel, int offset, logic [31:0] value, output logic [31:0] rdata);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr  = 16'(channel * 256 + offset);
    cfg_wdata = value;
    do @(negedge clk); while (!cfg_done);
    rdata = cfg_rdata;
    check(!cfg_error, $sformatf("register access to channel %0d offset 0x%02x", channel, offset));
    cfg_valid = 1'b0;
  endtask

  task automatic reg_write(int channel, int offset, logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, channel, offset, value, unused);
  endtask

  task automatic descriptor(bit [31:0] address, bit [31:0] data, int words, bit [31:0] next, int control);
    poke32(address + 0, data);
    poke32(address + 4, data);
    poke32(address + 8, 32'(8 * words));
    poke32(address + 12, next);
    poke32(address + 16, 0);
    poke32(address + 20, 0);
    poke32(address + 24, address);
    poke32(address + 28, 32'(control));
  endtask

  // buffer contents carry the descriptor and its generation
  function automatic logic [63:0] pattern(bit [31:0] descriptor_address, int generation, int word);
    return {descriptor_address, 8'(generation), 24'(word)};
  endfunction

  function automatic void fill(bit [31:0] data, bit [31:0] descriptor_address, int generation, int words);
    for (int i = 0; i < words; i++)
      memory[data[26:3] + 24'(i)] = pattern(descriptor_address, generation, i);
  endfunction

  task automatic start(int channel, bit [31:0] first);
    reg_write(channel, 'h00, 0);
    reg_write(channel, 'h08, first);
    reg_write(channel, 'h00, 1);
  endtask

  // a descriptor that came back is armed again with its next generation
  function automatic int rearm(bit [31:0] address, bit [31:0] data, int words, int generation, int last);
    if ((peek32(address + 28) & OWNED) != 0 || generation >= last)
      return generation;
    fill(data, address, generation + 1, words);
    poke32(address + 16, 0);
    poke32(address + 20, 0);
    poke32(address + 28, peek32(address + 28) | OWNED);
    return generation + 1;
  endfunction

  function automatic bit stream_is(int channel, logic [63:0] expected[$]);
    if (received[channel].size() < expected.size())
      return 1'b0;
    for (int i = 0; i < expected.size(); i++)
      if (received[channel][i] !== expected[i]) begin
        $display("channel %0d word %0d: got %h, expected %h", channel, i, received[channel][i], expected[i]);
        return 1'b0;
      end
    return 1'b1;
  endfunction

  localparam bit [31:0] A = 32'h0700_0100;
  localparam bit [31:0] B = 32'h0700_0120;
  localparam bit [31:0] C = 32'h0700_0140;
  localparam bit [31:0] D = 32'h0700_0200;
  localparam int WORDS = 8;

  // lead-in A into the ring B, C: the queue holds A, B and C when the link from
  // C returns to B, which is held but not the oldest held descriptor
  task automatic lead_in_ring_channel7();
    int generation_b = 0;
    int generation_c = 0;
    logic [63:0] expected[$];
    descriptor(A, 32'h0010_0000, WORDS, B, OWNED);
    descriptor(B, 32'h0011_0000, WORDS, C, OWNED);
    descriptor(C, 32'h0012_0000, WORDS, B, OWNED);
    fill(32'h0010_0000, A, 0, WORDS);
    fill(32'h0011_0000, B, 0, WORDS);
    fill(32'h0012_0000, C, 0, WORDS);
    received[7].delete();
    start(7, A);
    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(negedge clk);
      generation_b = rearm(B, 32'h0011_0000, WORDS, generation_b, 2);
      generation_c = rearm(C, 32'h0012_0000, WORDS, generation_c, 2);
    end
    for (int i = 0; i < WORDS; i++) expected.push_back(pattern(A, 0, i));
    for (int generation = 0; generation < 3; generation++) begin
      for (int i = 0; i < WORDS; i++) expected.push_back(pattern(B, generation ^ int'(plant), i));
      for (int i = 0; i < WORDS; i++) expected.push_back(pattern(C, generation, i));
    end
    check(stream_is(7, expected), "lead_in_ring_channel7: every pass carries the data of its own arming");
    check(received[7].size() == expected.size(), "lead_in_ring_channel7: no descriptor runs twice per arming");
    reg_write(7, 'h00, 0);
  endtask

  // a descriptor linked to itself is fetched again only after its release
  task automatic self_loop_channel7();
    int generation_d = 0;
    logic [63:0] expected[$];
    descriptor(D, 32'h0013_0000, WORDS, D, OWNED);
    fill(32'h0013_0000, D, 0, WORDS);
    received[7].delete();
    start(7, D);
    for (int cycle = 0; cycle < 10000; cycle++) begin
      @(negedge clk);
      generation_d = rearm(D, 32'h0013_0000, WORDS, generation_d, 2);
    end
    for (int generation = 0; generation < 3; generation++)
      for (int i = 0; i < WORDS; i++) expected.push_back(pattern(D, generation, i));
    check(stream_is(7, expected), "self_loop_channel7: every pass carries the data of its own arming");
    check(received[7].size() == expected.size(), "self_loop_channel7: no pass runs twice");
    reg_write(7, 'h00, 0);
  endtask

  // rings of one frame on channels 0, 4 and 5; the core reset arrives while channel 0
  // clears ownership of its only descriptor, which is also the rewind target
  task automatic rewind_onto_releasing_descriptor();
    bit [31:0] ring [3] = '{32'h0700_0400, 32'h0700_0480, 32'h0700_04C0};
    bit [31:0] data [3] = '{32'h0020_0000, 32'h0021_0000, 32'h0022_0000};
    int channel [3] = '{0, 4, 5};
    int generation [3] = '{0, 0, 0};
    logic [63:0] expected[$];
    bit reset_done = 1'b0;
    for (int i = 0; i < 3; i++) begin
      descriptor(ring[i], data[i], WORDS, ring[i], OWNED | END_OF_FRAME);
      fill(data[i], ring[i], 0, WORDS);
    end
    for (int c = 0; c < 2; c++)
      for (int word = 0; word < 3 * WORDS; word++)
        to_send[c].push_back(64'(word));
    received[0].delete();
    for (int i = 2; i >= 0; i--)
      start(channel[i], ring[i]);
    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(negedge clk);
      if (!reset_done && dut.u_processor.state_table[0].walk_state != 0) begin
        core_in_reset = 1'b1;
        repeat (40) @(negedge clk);
        core_in_reset = 1'b0;
        reset_done = 1'b1;
        received[0].delete();
        for (int c = 0; c < 2; c++) begin
          to_send[c].delete();
          for (int word = 0; word < 2 * WORDS; word++)
            to_send[c].push_back(64'(word));
        end
      end
      for (int i = 0; i < 3; i++)
        generation[i] = rearm(ring[i], data[i], WORDS, generation[i], 2);
    end
    check(reset_done, "rewind_onto_releasing_descriptor: core reset during the release walk");
    for (int generation_0 = 1; generation_0 < 3; generation_0++)
      for (int i = 0; i < WORDS; i++) expected.push_back(pattern(ring[0], generation_0, i));
    check(stream_is(0, expected), "rewind_onto_releasing_descriptor: no stale copy after the rewind");
    for (int i = 2; i >= 0; i--)
      reg_write(channel[i], 'h00, 0);
  endtask

  // display lists of 400 lines of 320 words in four descriptors, one per 100 lines
  localparam int FRAME_WORDS = 400 * 320;
  localparam int PART_WORDS  = FRAME_WORDS / 4;

  task automatic display_list(bit [31:0] head, bit [31:0] data);
    for (int part = 0; part < 4; part++) begin
      bit [31:0] address = head + 32'(32 * part);
      bit [31:0] buffer  = data + 32'(8 * PART_WORDS * part);
      descriptor(address, buffer, PART_WORDS, address + 32, part == 3 ? OWNED | END_OF_FRAME : OWNED);
    end
    for (int i = 0; i < FRAME_WORDS; i++)
      memory[data[26:3] + 24'(i)] = {head, 32'(i)};
  endtask

  function automatic bit frame_is(int first, bit [31:0] head);
    if (received[6].size() < first + FRAME_WORDS)
      return 1'b0;
    for (int i = 0; i < FRAME_WORDS; i++)
      if (received[6][first + i] !== {head, 32'(i)}) begin
        $display("channel 6 word %0d: got %h, expected %h", first + i, received[6][first + i], {head, 32'(i)});
        return 1'b0;
      end
    return 1'b1;
  endfunction

  task automatic pulse_vblank();
    @(negedge clk);
    display_vblank = 1'b1;
    @(negedge clk);
    display_vblank = 1'b0;
  endtask

  task automatic wait_words(int count, int limit);
    for (int cycle = 0; cycle < limit && received[6].size() < count; cycle++)
      @(negedge clk);
  endtask

  // channel 4 completes a frame whose tag names a display list
  task automatic tag_frame(bit [31:0] address, bit [31:0] list);
    descriptor(address, 32'h0040_0000, 8, address, OWNED | END_OF_FRAME | 16);
    poke32(address + 24, list);
    for (int word = 0; word < 8; word++)
      to_send[0].push_back(64'(word));
    start(4, address);
    for (int cycle = 0; cycle < 5000 && display_frame_tag != list; cycle++)
      @(negedge clk);
    check(display_frame_tag == list, $sformatf("display_frames_on_vblank: frame tag %h from channel 4", list));
    reg_write(4, 'h00, 0);
  endtask

  // the list started by RUN runs at once; every later frame waits for a vertical
  // blank and follows the frame tag of channel 4 latched with it
  task automatic display_frames_on_vblank();
    localparam bit [31:0] R = 32'h0700_1000;
    localparam bit [31:0] S = 32'h0700_1100;
    int commands;
    display_list(R, 32'h0100_0000);
    display_list(S, 32'h0180_0000);
    tag_frame(32'h0700_1200, R);
    received[6].delete();
    start(6, R);
    wait_words(FRAME_WORDS, 400000);
    check(frame_is(0, R), "display_frames_on_vblank: the list started by RUN runs without a pulse");

    commands = 0;
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(negedge clk);
      commands += int'(mp_cmd_valid[6] && !mp_cmd_write[6]);
    end
    check(commands == 0 && received[6].size() == FRAME_WORDS,
          "display_frames_on_vblank: nothing is read before the first pulse");

    pulse_vblank();
    tag_frame(32'h0700_1220, S);
    wait_words(2 * FRAME_WORDS, 400000);
    repeat (2000) @(negedge clk);
    check(frame_is(FRAME_WORDS, R) && received[6].size() == 2 * FRAME_WORDS,
          "display_frames_on_vblank: the tag latched with the pulse selects the frame");

    // a pulse inside a frame is dropped, and the first pulse after the frame starts the next one
    pulse_vblank();
    repeat (1000) @(negedge clk);
    pulse_vblank();
    wait_words(3 * FRAME_WORDS, 400000);
    repeat (2000) @(negedge clk);
    check(frame_is(2 * FRAME_WORDS, S) && received[6].size() == 3 * FRAME_WORDS,
          "display_frames_on_vblank: a pulse inside a frame starts no frame");
    pulse_vblank();
    wait_words(4 * FRAME_WORDS, 400000);
    repeat (2000) @(negedge clk);
    check(frame_is(3 * FRAME_WORDS, S ^ 32'(plant)) && received[6].size() == 4 * FRAME_WORDS,
          "display_frames_on_vblank: each later pulse brings exactly one frame of the tagged list");
    reg_write(6, 'h00, 0);
  endtask

  initial begin
    plant = $test$plusargs("plant");
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    lead_in_ring_channel7();
    self_loop_channel7();
    rewind_onto_releasing_descriptor();
    display_frames_on_vblank();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
