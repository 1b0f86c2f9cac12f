module dma_completion (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clearing,
  input  logic [4:0]  clear_row,

  input  logic [7:0]  read_done,
  input  logic [7:0]  write_done,
  input  logic [7:0][1:0] done_slot,
  input  logic [7:0]  done_generation,
  input  logic [7:0][5:0] done_words,
  input  logic [7:0]  done_error,
  input  logic [7:0]  done_drop,

  input  logic [2:0]  lookup_channel,
  input  logic [1:0]  lookup_slot,
  output logic [26:0] read_row,
  output logic [26:0] write_row
);

  // rows are {generation, error, dropped, actual words}

  function automatic logic [26:0] merged(logic [26:0] row, logic generation, logic [5:0] words,
                                         logic error, logic drop);
    if (row[26] != generation)
      return {generation, error, drop, 24'(words)};
    return {generation, row[25] || error, row[24] || drop, row[23:0] + 24'(words)};
  endfunction

  // at most one read burst and one write burst complete a cycle over all channels

  logic        read_valid;
  logic [4:0]  read_key;
  logic        read_generation;
  logic [5:0]  read_words;
  logic        read_error;
  logic        read_drop;
  logic        write_valid;
  logic [3:0]  write_key;
  logic        write_generation;
  logic [5:0]  write_words;
  logic        write_error;

  // write side rows: channel 4 in 0 to 3, channel 5 in 4 to 7, channel 7 in 8 to 11
  function automatic logic [1:0] write_index(logic [2:0] channel);
    return channel == 3'd4 ? 2'd0 : channel == 3'd5 ? 2'd1 : 2'd2;
  endfunction

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_valid       <= 1'b0;
      read_key         <= '0;
      read_generation  <= 1'b0;
      read_words       <= '0;
      read_error       <= 1'b0;
      read_drop        <= 1'b0;
      write_valid      <= 1'b0;
      write_key        <= '0;
      write_generation <= 1'b0;
      write_words      <= '0;
      write_error      <= 1'b0;
    end else begin
      read_valid  <= |read_done;
      write_valid <= |write_done;
      for (int channel = 0; channel < 8; channel++) begin
        if (read_done[channel]) begin
          read_key        <= {3'(channel), done_slot[channel]};
          read_generation <= done_generation[channel];
          read_words      <= done_words[channel];
          read_error      <= done_error[channel];
          read_drop       <= done_drop[channel];
        end
        if (write_done[channel]) begin
          write_key        <= {write_index(3'(channel)), done_slot[channel]};
          write_generation <= done_generation[channel];
          write_words      <= done_words[channel];
          write_error      <= done_error[channel];
        end
      end
    end

  // one copy is read by the update, the other by the processor
  logic [26:0] read_update [32];
  logic [26:0] read_lookup [32];
  logic [26:0] write_update [12];
  logic [26:0] write_lookup [12];
  logic [26:0] read_next;
  logic [26:0] write_next;

  assign read_next  = merged(read_update[read_key], read_generation, read_words, read_error, read_drop);
  assign write_next = merged(write_update[write_key], write_generation, write_words, write_error, 1'b0);

  always_ff @(posedge clk) begin
    if (clearing) begin
      read_update[clear_row] <= '0;
      read_lookup[clear_row] <= '0;
    end else if (read_valid) begin
      read_update[read_key] <= read_next;
      read_lookup[read_key] <= read_next;
    end
    if (clearing && clear_row < 5'd12) begin
      write_update[clear_row[3:0]] <= '0;
      write_lookup[clear_row[3:0]] <= '0;
    end else if (!clearing && write_valid) begin
      write_update[write_key] <= write_next;
      write_lookup[write_key] <= write_next;
    end
  end

  logic [3:0] lookup_write_key;
  assign lookup_write_key = {write_index(lookup_channel), lookup_slot};
  assign read_row  = read_lookup[{lookup_channel, lookup_slot}];
  assign write_row = lookup_write_key < 4'd12 ? write_lookup[lookup_write_key] : '0;

`ifndef SYNTHESIS
  logic checking;

  initial checking = 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      checking <= 1'b0;
    else
      checking <= 1'b1;

  always_ff @(posedge clk)
    if (checking && (!$onehot0(read_done) || !$onehot0(write_done)))
      $error("dma_completion: two bursts of one side complete in one cycle");
`endif

endmodule
