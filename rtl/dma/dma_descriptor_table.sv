module dma_descriptor_table
  import dma_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0]       fetch_word,
  input  logic [7:0]       mp_rd_last,
  input  logic [7:0][63:0] mp_rd_data,
  output logic [7:0]       check_control,
  output logic [3:0]       check_code,
  output logic             check_to_memory,
  output logic [21:0]      check_next,

  input  logic [7:0]       alloc_valid,
  input  logic [7:0][1:0]  alloc_slot,
  input  logic [7:0][21:0] alloc_address,
  output logic [21:0]      alloc_descriptor,

  input  logic [7:0]       table_request,
  input  logic [7:0][2:0]  table_row,
  output logic [7:0]       table_grant,
  output logic [7:0]       table_response,
  output logic [71:0]      table_data
);

  // descriptor words of the channel that returns them

  logic        word_valid;
  logic        word_last;
  logic [63:0] word_data;
  logic [2:0]  word_channel;

  always_comb begin
    word_valid   = 1'b0;
    word_last    = 1'b0;
    word_data    = '0;
    word_channel = '0;
    for (int channel = 0; channel < 8; channel++)
      if (fetch_word[channel]) begin
        word_valid   = 1'b1;
        word_last    = word_last | mp_rd_last[channel];
        word_data    = word_data | mp_rd_data[channel];
        word_channel = word_channel | 3'(channel);
      end
  end

  logic [1:0]  word_index;
  logic [2:0]  fetch_channel;
  logic [31:0] fetch_read;
  logic [31:0] fetch_write;
  logic [31:0] fetch_length;
  logic [31:0] fetch_next;
  logic [31:0] fetch_tag;
  logic [7:0]  fetch_control;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      word_index    <= '0;
      fetch_channel <= '0;
      fetch_read    <= '0;
      fetch_write   <= '0;
      fetch_length  <= '0;
      fetch_next    <= '0;
      fetch_tag     <= '0;
      fetch_control <= '0;
    end else if (word_valid) begin
      word_index    <= word_last ? 2'd0 : word_index + 2'd1;
      fetch_channel <= word_channel;
      case (word_index)
        2'd0: {fetch_write, fetch_read} <= word_data;
        2'd1: {fetch_next, fetch_length} <= word_data;
        2'd3: {fetch_control, fetch_tag} <= word_data[39:0];
        default: ;
      endcase
    end

  // descriptor check

  logic        core_write;
  logic        display;
  logic        next_used;
  logic [31:0] fetch_address;
  logic [32:0] fetch_last;
  logic        unused_last;

  assign core_write      = fetch_channel == 3'd4 || fetch_channel == 3'd5;
  assign display         = fetch_channel == 3'd6;
  assign check_to_memory = core_write || (fetch_channel == 3'd7 && fetch_control[TO_MEMORY]);
  assign next_used       = !fetch_control[END_OF_CHAIN] && !(display && fetch_control[END_OF_FRAME]);
  assign fetch_address   = check_to_memory ? fetch_write : fetch_read;
  // the same sum as in the check, so that synthesis shares the adder
  assign fetch_last      = {1'b0, fetch_address} + {1'b0, fetch_length};
  assign unused_last     = &{1'b0, fetch_last[32:28], fetch_last[2:0]};
  assign check_code      = descriptor_code(fetch_address, fetch_length, next_used
                                           && (fetch_next[31:27] != 5'd0 || fetch_next[4:0] != 5'd0));
  assign check_control   = fetch_control;
  assign check_next      = fetch_next[26:5];

  // rows are {channel, slot, half}, with the buffer start and end in half 0 and the descriptor
  // address, tag and control bits 7:1 for the write-back and release in half 1

  logic        alloc;
  logic [1:0]  alloc_row_slot;
  logic [21:0] alloc_row_address;

  always_comb begin
    alloc             = 1'b0;
    alloc_row_slot    = '0;
    alloc_row_address = '0;
    for (int channel = 0; channel < 8; channel++)
      if (alloc_valid[channel]) begin
        alloc             = 1'b1;
        alloc_row_slot    = alloc_row_slot | alloc_slot[channel];
        alloc_row_address = alloc_row_address | alloc_address[channel];
      end
  end

  // the second half is written a cycle later from the held address, while the
  // tag and control words stay in place until the next fetch ends four words on
  logic        second_pending;
  logic [5:0]  second_row;
  logic [21:0] second_address;
  logic        write_enable;
  logic [8:0]  write_row;
  logic [71:0] write_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      second_pending <= 1'b0;
      second_row     <= '0;
      second_address <= '0;
    end else begin
      second_pending <= alloc;
      if (alloc) begin
        second_row     <= {fetch_channel, alloc_row_slot, 1'b1};
        second_address <= alloc_row_address;
      end
    end

  assign alloc_descriptor = alloc_row_address;

  assign write_enable = alloc || second_pending;
  assign write_row    = second_pending ? {3'd0, second_row} : {3'd0, fetch_channel, alloc_row_slot, 1'b0};
  assign write_data   = second_pending ? {11'd0, second_address, fetch_control[7:1], fetch_tag}
                                       : {23'd0, fetch_last[27:3], fetch_address[26:3]};

  // reads, one channel a cycle in turn, with the row registered before the ram

  logic [2:0] turn;
  logic       grant_valid;
  logic [2:0] grant_channel;

  always_comb begin
    grant_valid   = 1'b0;
    grant_channel = '0;
    for (int step = 7; step >= 0; step--)
      if (table_request[3'(turn + 3'(step))]) begin
        grant_valid   = 1'b1;
        grant_channel = turn + 3'(step);
      end
    table_grant = '0;
    table_grant[grant_channel] = grant_valid;
  end

  logic       read_valid;
  logic [5:0] read_row;
  logic       array_valid;
  logic [2:0] array_channel;
  logic       data_valid;
  logic [2:0] data_channel;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      turn          <= '0;
      read_valid    <= 1'b0;
      read_row      <= '0;
      array_valid   <= 1'b0;
      array_channel <= '0;
      data_valid    <= 1'b0;
      data_channel  <= '0;
    end else begin
      if (grant_valid)
        turn <= grant_channel + 3'd1;
      read_valid    <= grant_valid;
      read_row      <= {grant_channel, table_row[grant_channel]};
      array_valid   <= read_valid;
      array_channel <= read_row[5:3];
      data_valid    <= array_valid;
      data_channel  <= array_channel;
    end

  always_comb begin
    table_response = '0;
    table_response[data_channel] = data_valid;
  end

  cell_ram_sdp_512x72 u_ram (
    .clk_w   (clk),
    .en_w    (write_enable),
    .we_w    (1'b1),
    .addr_w  (write_row),
    .wdata_w (write_data),
    .clk_r   (clk),
    .en_r    (1'b1),
    .addr_r  ({3'd0, read_row}),
    .rdata_r (table_data)
  );

`ifndef SYNTHESIS
  // read data and allocations come one channel at a time on the shared return
  // path, and a slot is looked up only from the cycle after it is queued.
  // checking starts clear, because flops hold random values until the first reset
  logic checking;

  initial checking = 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      checking <= 1'b0;
    else
      checking <= 1'b1;

  always_ff @(posedge clk) if (checking) begin
    if (!$onehot0(fetch_word))
      $error("dma_descriptor_table: descriptor words of two channels in one cycle");
    if (!$onehot0(alloc_valid) || (alloc && second_pending))
      $error("dma_descriptor_table: allocations closer than two cycles");
    if (read_valid && write_enable && read_row == write_row[5:0])
      $error("dma_descriptor_table: row read in the cycle of its write");
  end
`endif

endmodule
