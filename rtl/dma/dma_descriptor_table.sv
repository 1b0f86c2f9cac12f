module dma_descriptor_table
  import dma_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0]       fetch_word,
  input  logic [7:0]       walk_word,
  input  logic [7:0][1:0]  fetch_slot,
  input  logic [7:0][21:0] fetch_address,
  input  logic [7:0]       mp_rd_last,
  input  logic [7:0]       mp_rd_error,
  input  logic [7:0][63:0] mp_rd_data,

  output logic [7:0]       fetch_returned,
  output logic [7:0]       walk_returned,

  input  logic [6:0]       read_row,
  output logic [71:0]      read_data
);

  // descriptor words of the channel that returns them

  logic        word_valid;
  logic        word_walk;
  logic        word_last;
  logic        word_error;
  logic [63:0] word_data;
  logic [2:0]  word_channel;
  logic [1:0]  word_slot;
  logic [21:0] word_address;

  always_comb begin
    word_valid   = 1'b0;
    word_walk    = 1'b0;
    word_last    = 1'b0;
    word_error   = 1'b0;
    word_data    = '0;
    word_channel = '0;
    word_slot    = '0;
    word_address = '0;
    for (int channel = 0; channel < 8; channel++)
      if (fetch_word[channel] || walk_word[channel]) begin
        word_valid   = 1'b1;
        word_walk    = word_walk | walk_word[channel];
        word_last    = word_last | mp_rd_last[channel];
        word_error   = word_error | mp_rd_error[channel];
        word_data    = word_data | mp_rd_data[channel];
        word_channel = word_channel | 3'(channel);
        word_slot    = word_slot | fetch_slot[channel];
        word_address = word_address | fetch_address[channel];
      end
  end

  logic [1:0]  word_index;
  logic [2:0]  fetch_channel;
  logic [1:0]  fetch_row_slot;
  logic        fetch_walk;
  logic [21:0] fetch_descriptor;
  logic        fetch_error;
  logic [31:0] fetch_read;
  logic [31:0] fetch_write;
  logic [31:0] fetch_length;
  logic [31:0] fetch_next;
  logic [31:0] fetch_tag;
  logic [7:0]  fetch_control;
  logic        captured;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      word_index       <= '0;
      fetch_channel    <= '0;
      fetch_row_slot   <= '0;
      fetch_walk       <= 1'b0;
      fetch_descriptor <= '0;
      fetch_error      <= 1'b0;
      fetch_read       <= '0;
      fetch_write      <= '0;
      fetch_length     <= '0;
      fetch_next       <= '0;
      fetch_tag        <= '0;
      fetch_control    <= '0;
      captured         <= 1'b0;
    end else begin
      captured <= word_valid && word_last;
      if (word_valid) begin
        word_index       <= word_last ? 2'd0 : word_index + 2'd1;
        fetch_channel    <= word_channel;
        fetch_row_slot   <= word_slot;
        fetch_walk       <= word_walk;
        fetch_descriptor <= word_address;
        fetch_error      <= (word_index == 2'd0 ? 1'b0 : fetch_error) || word_error;
        case (word_index)
          2'd0: {fetch_write, fetch_read} <= word_data;
          2'd1: {fetch_next, fetch_length} <= word_data;
          2'd3: {fetch_control, fetch_tag} <= word_data[39:0];
          default: ;
        endcase
      end
    end

  // descriptor check

  logic        core_write;
  logic        display;
  logic        to_memory;
  logic        next_used;
  logic [31:0] check_address;
  logic [32:0] check_last;
  logic [3:0]  check_code;
  logic        unused_last;

  assign core_write    = fetch_channel == 3'd4 || fetch_channel == 3'd5;
  assign display       = fetch_channel == 3'd6;
  assign to_memory     = core_write || (fetch_channel == 3'd7 && fetch_control[TO_MEMORY]);
  assign next_used     = !fetch_control[END_OF_CHAIN] && !(display && fetch_control[END_OF_FRAME]);
  assign check_address = to_memory ? fetch_write : fetch_read;
  // the same sum as in the check, so that synthesis shares the adder
  assign check_last    = {1'b0, check_address} + {1'b0, fetch_length};
  assign unused_last   = &{1'b0, check_last[32:28], check_last[2:0]};
  assign check_code    = descriptor_code(check_address, fetch_length, next_used
                                         && (fetch_next[31:27] != 5'd0 || fetch_next[4:0] != 5'd0));

  // row staging, so that the next descriptor may overwrite the capture

  logic [2:0]  stage_step;
  logic [2:0]  stage_channel;
  logic [1:0]  stage_slot;
  logic        stage_walk;
  logic [71:0] stage_row0;
  logic [60:0] stage_row1;
  logic [61:0] stage_row2;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage_step    <= '0;
      stage_channel <= '0;
      stage_slot    <= '0;
      stage_walk    <= 1'b0;
      stage_row0    <= '0;
      stage_row1    <= '0;
      stage_row2    <= '0;
    end else begin
      stage_step <= {stage_step[1:0], 1'b0};
      if (captured) begin
        stage_step    <= 3'b001;
        stage_channel <= fetch_channel;
        stage_slot    <= fetch_row_slot;
        stage_walk    <= fetch_walk;
        stage_row0    <= {fetch_descriptor, to_memory, check_last[27:3], check_address[26:3]};
        stage_row1    <= {fetch_descriptor, fetch_control[7:1], fetch_tag};
        stage_row2    <= fetch_walk ? {fetch_next[26:5], fetch_control[END_OF_FRAME], fetch_control[7:1], fetch_tag}
                                    : {29'd0, fetch_error, check_code, fetch_control[5:0], fetch_next[26:5]};
      end
    end

  // rows {channel, slot, row}: 0 buffer, 1 write-back, 2 fetch return, 3 of slot 0 the walk row

  logic        write_enable;
  logic [6:0]  write_row;
  logic [71:0] write_data;

  always_comb begin
    write_enable = 1'b0;
    write_row    = '0;
    write_data   = '0;
    if (stage_step[0]) begin
      write_enable = 1'b1;
      write_row    = stage_walk ? {stage_channel, 2'd0, 2'd3} : {stage_channel, stage_slot, 2'd2};
      write_data   = 72'(stage_row2);
    end else if (stage_step[1] && !stage_walk) begin
      write_enable = 1'b1;
      write_row    = {stage_channel, stage_slot, 2'd0};
      write_data   = stage_row0;
    end else if (stage_step[2] && !stage_walk) begin
      write_enable = 1'b1;
      write_row    = {stage_channel, stage_slot, 2'd1};
      write_data   = 72'(stage_row1);
    end
  end

  // the flag rises with the last row write, two cycles before the row can be read
  always_comb begin
    fetch_returned = '0;
    walk_returned  = '0;
    if (stage_step[2] && !stage_walk)
      fetch_returned[stage_channel] = 1'b1;
    if (stage_step[0] && stage_walk)
      walk_returned[stage_channel] = 1'b1;
  end

  cell_ram_sdp_512x72 u_ram (
    .clk_w   (clk),
    .en_w    (write_enable),
    .we_w    (1'b1),
    .addr_w  ({2'd0, write_row}),
    .wdata_w (write_data),
    .clk_r   (clk),
    .en_r    (1'b1),
    .addr_r  ({2'd0, read_row}),
    .rdata_r (read_data)
  );

`ifndef SYNTHESIS
  logic checking;

  initial checking = 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      checking <= 1'b0;
    else
      checking <= 1'b1;

  always_ff @(posedge clk) if (checking) begin
    if (!$onehot0(fetch_word | walk_word))
      $error("dma_descriptor_table: descriptor words of two channels in one cycle");
    if (captured && stage_step[1:0] != 2'b00)
      $error("dma_descriptor_table: a descriptor captured while the last one is still being written");
  end
`endif

endmodule
