module dma_frame_starts (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [5:0]       start_write,
  input  logic [5:0][1:0]  start_slot,
  input  logic [21:0]      start_descriptor,

  input  logic [5:0][21:0] fetch_pointer,
  input  logic [5:0][1:0]  frame_base,
  input  logic [5:0][2:0]  frame_count,
  input  logic [5:0][2:0]  frame_events,

  output logic [5:0]       frame_turn,
  output logic [2:0]       turn_channel,
  output logic [5:0]       fetch_turn,
  output logic             fetch_held,
  output logic [21:0]      frame_oldest,
  output logic [21:0]      frame_entry,
  output logic [21:0]      frame_head,
  output logic [21:0]      turn_pointer
);

  // channels take turns, one a cycle
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      turn_channel <= '0;
    else
      turn_channel <= turn_channel == 3'd5 ? 3'd0 : turn_channel + 3'd1;

  always_comb begin
    frame_turn = '0;
    frame_turn[turn_channel] = 1'b1;
  end

  // entry slot n of every channel sits in bank n, so that a channel's four
  // entries are read in one cycle
  logic       write_any;
  logic [2:0] write_channel;
  logic [1:0] write_slot;

  always_comb begin
    write_any     = 1'b0;
    write_channel = '0;
    write_slot    = '0;
    for (int channel = 0; channel < 6; channel++)
      if (start_write[channel]) begin
        write_any     = 1'b1;
        write_channel = write_channel | 3'(channel);
        write_slot    = write_slot | start_slot[channel];
      end
  end

  logic [3:0][21:0] entry;
  logic             frame_held;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [21:0] entries [8];

    always_ff @(posedge clk)
      if (write_any && write_slot == 2'(bank))
        entries[write_channel] <= start_descriptor;

    assign entry[bank] = entries[turn_channel];
  end

  // the channel whose turn it is
  logic [21:0] pointer;
  logic [1:0]  base;
  logic [2:0]  count;
  logic [2:0]  events;
  logic [1:0]  head_slot;

  assign pointer   = fetch_pointer[turn_channel];
  assign base      = frame_base[turn_channel];
  assign count     = frame_count[turn_channel];
  assign events    = frame_events[turn_channel];
  assign head_slot = base + events[1:0];

  always_comb begin
    frame_held = 1'b0;
    for (int bank = 0; bank < 4; bank++)
      if (3'(2'(bank) - base) < count && entry[bank] == pointer)
        frame_held = 1'b1;
  end

  // the compare is registered and used in the cycle after the turn
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fetch_turn <= '0;
      fetch_held <= 1'b0;
    end else begin
      fetch_turn <= frame_turn;
      fetch_held <= frame_held;
    end

  assign frame_oldest = entry[base];
  assign frame_entry  = entry[head_slot];
  assign frame_head   = count > events ? frame_entry : pointer;
  assign turn_pointer = pointer;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!$onehot0(start_write))
      $error("dma_frame_starts: frame starts of two channels in one cycle");
`endif

endmodule
