module bridge_fifo #(
  parameter int WIDTH = 64
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic [10:0]      wr_free,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic [10:0]      rd_level,
  output logic             rd_side_reset
);
  localparam int BUFFER = 4;

  function automatic logic [10:0] to_gray(input logic [10:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [10:0] from_gray(input logic [10:0] gray);
    logic [10:0] value;
    value[10] = gray[10];
    for (int i = 9; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  logic [10:0] wr_pointer;
  logic [10:0] wr_gray;
  logic [10:0] rd_gray_at_wr;
  logic [10:0] rd_pointer_at_wr;
  logic [10:0] wr_used;
  logic [10:0] wr_gray_at_rd;
  logic [10:0] wr_pointer_at_rd;
  logic [10:0] fetch_pointer;
  logic [10:0] fetch_gray;
  logic [10:0] landed_pointer;
  logic [10:0] pop_pointer;
  logic [10:0] rd_gray;
  logic [1:0]  in_flight;
  logic [2:0]  held;
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [WIDTH-1:0] buffer [BUFFER];
  logic        fetch;
  logic        landing;
  logic        pop;
  logic [1:0]  stage_valid;

  // whole-FIFO reset from either side
  logic both_rst_n;
  logic wr_side_rst_n;
  logic rd_side_rst_n;

  assign both_rst_n = wr_rst_n & rd_rst_n;

  reset_sync wr_reset (.clk(wr_clk), .arst_n(both_rst_n), .rst_n(wr_side_rst_n));
  reset_sync rd_reset (.clk(rd_clk), .arst_n(both_rst_n), .rst_n(rd_side_rst_n));

  assign rd_side_reset = ~rd_side_rst_n;

  // storage
  logic [71:0] ram_wdata;
  logic [71:0] ram_rdata;
  logic [9:0]  ram_raddr;
  logic [71:0] unused_port_a;
  logic        unused_ram_bits;
  logic        push;

  assign ram_wdata = 72'(wr_data);
  assign unused_ram_bits = ^(ram_rdata >> WIDTH);

  for (genvar i = 0; i < 2; i++) begin : gen_ram
    cell_ram_tdp_1024x36 ram (
      .clk_a   (wr_clk),
      .en_a    (1'b1),
      .we_a    (push),
      .addr_a  (wr_pointer[9:0]),
      .wdata_a (ram_wdata[36*i +: 36]),
      .rdata_a (unused_port_a[36*i +: 36]),
      .clk_b   (rd_clk),
      .en_b    (1'b1),
      .we_b    (1'b0),
      .addr_b  (ram_raddr),
      .wdata_b (36'd0),
      .rdata_b (ram_rdata[36*i +: 36])
    );
  end

  // write side

  sync_level #(.WIDTH(11)) rd_gray_sync (
    .clk (wr_clk), .rst_n (wr_side_rst_n), .d (rd_gray), .q (rd_gray_at_wr)
  );

  // The read pointer is decoded into a flop of its own, as on the read side,
  // so the decode and the level's carry chain are not one path. The level
  // then lags the reads by a cycle more, which only holds back free space.
  always_ff @(posedge wr_clk or negedge wr_side_rst_n)
    if (!wr_side_rst_n) rd_pointer_at_wr <= '0;
    else                rd_pointer_at_wr <= from_gray(rd_gray_at_wr);

  assign wr_used = wr_pointer - rd_pointer_at_wr;

  // Ready and free space are registered from the level of the cycle before,
  // which keeps the level's carry chain off the RAM write enable. A word
  // pushed in that cycle is not in the level yet, so both hold one word back.
  always_ff @(posedge wr_clk or negedge wr_side_rst_n)
    if (!wr_side_rst_n) begin
      wr_ready <= 1'b0;
      wr_free <= '0;
    end else begin
      wr_ready <= !wr_used[10] && wr_used[9:0] != 10'h3FF;
      wr_free <= wr_used[10] ? 11'd0 : {1'b0, ~wr_used[9:0]};
    end

  assign push = wr_valid && wr_ready;

  always_ff @(posedge wr_clk or negedge wr_side_rst_n)
    if (!wr_side_rst_n) begin
      wr_pointer <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_pointer <= wr_pointer + 11'd1;
      wr_gray <= to_gray(wr_pointer + 11'd1);
    end

  // read side

  sync_level #(.WIDTH(11)) wr_gray_sync (
    .clk (rd_clk), .rst_n (rd_side_rst_n), .d (wr_gray), .q (wr_gray_at_rd)
  );

  // Fetch compares gray codes and stays exact. The level is taken from the
  // write pointer decoded a cycle earlier, which keeps the gray decode out of
  // the reader's compare. An older pointer only shows fewer words.
  assign fetch = rd_side_rst_n && fetch_gray != wr_gray_at_rd
                 && 3'(held) + 3'(in_flight) < 3'(BUFFER);
  assign ram_raddr = fetch_pointer[9:0];
  assign rd_valid = held != 3'd0;
  assign rd_data = buffer[head];
  assign pop = rd_valid && rd_ready;
  assign rd_level = wr_pointer_at_rd - pop_pointer;

  assign landing = stage_valid[1];

  always_ff @(posedge rd_clk or negedge rd_side_rst_n)
    if (!rd_side_rst_n) begin
      wr_pointer_at_rd <= '0;
      fetch_pointer <= '0;
      fetch_gray <= '0;
      landed_pointer <= '0;
      pop_pointer <= '0;
      rd_gray <= '0;
      stage_valid <= '0;
      in_flight <= '0;
      held <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      stage_valid <= {stage_valid[0], fetch};
      in_flight <= in_flight + 2'(fetch) - 2'(landing);
      held <= held + 3'(landing) - 3'(pop);

      wr_pointer_at_rd <= from_gray(wr_gray_at_rd);

      if (fetch) begin
        fetch_pointer <= fetch_pointer + 11'd1;
        fetch_gray <= to_gray(fetch_pointer + 11'd1);
      end

      // a RAM word is released to the writer only once it has been read out
      if (landing) begin
        landed_pointer <= landed_pointer + 11'd1;
        rd_gray <= to_gray(landed_pointer + 11'd1);
        tail <= tail + 2'd1;
      end

      if (pop) begin
        pop_pointer <= pop_pointer + 11'd1;
        head <= head + 2'd1;
      end
    end

  always_ff @(posedge rd_clk)
    if (landing)
      buffer[tail] <= ram_rdata[WIDTH-1:0];

`ifndef SYNTHESIS
  // checking starts clear, because flops hold random values until the first
  // reset
  logic checking;

  initial checking = 1'b0;

  always_ff @(posedge wr_clk or negedge wr_side_rst_n)
    if (!wr_side_rst_n)
      checking <= 1'b0;
    else
      checking <= 1'b1;

  always_ff @(posedge wr_clk)
    if (checking && push && wr_used[10])
      $error("bridge_fifo: word pushed into a full FIFO");

  logic rd_checking;

  initial rd_checking = 1'b0;

  always_ff @(posedge rd_clk or negedge rd_side_rst_n)
    if (!rd_side_rst_n)
      rd_checking <= 1'b0;
    else
      rd_checking <= 1'b1;

  always_ff @(posedge rd_clk)
    if (rd_checking && rd_level < 11'(held))
      $error("bridge_fifo: level below the words held");
`endif
endmodule
