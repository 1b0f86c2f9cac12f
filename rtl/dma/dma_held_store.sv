module dma_held_store (
  input  logic             clk,

  input  logic [2:0]       read_channel,
  output logic [3:0][21:0] entry,

  input  logic             write,
  input  logic [2:0]       write_channel,
  input  logic [1:0]       write_bank,
  input  logic [21:0]      write_descriptor
);

  // entry n of every channel sits in bank n, so that a channel's four
  // entries are read in one cycle
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [21:0] entries [8];

    always_ff @(posedge clk)
      if (write && write_bank == 2'(bank))
        entries[write_channel] <= write_descriptor;

    assign entry[bank] = entries[read_channel];
  end

endmodule
