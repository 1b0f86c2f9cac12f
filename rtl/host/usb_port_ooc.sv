module usb_port_ooc (
  input  logic       usb_clkout,
  input  logic       button_reset_n,
  inout  wire  [7:0] usb_d,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,
  output logic       led
);

  // the port alone at its pins, with its fabric side fed and sampled by flops
  logic       rst_usb_n;
  logic [7:0] usb_d_out;
  logic [7:0] usb_d_oe;
  logic [7:0] usb_d_in;

  reset_sync u_reset (.clk(usb_clkout), .arst_n(button_reset_n), .rst_n(rst_usb_n));

  for (genvar i = 0; i < 8; i++) begin : g_usb_d
    BB u_pad (.I(usb_d_out[i]), .T(!usb_d_oe[i]), .O(usb_d_in[i]), .B(usb_d[i]));
  end

  logic [31:0] pattern;
  logic        rx_valid;
  logic [7:0]  rx_data;
  logic        tx_ready;
  logic        rx_stalled;

  always_ff @(posedge usb_clkout or negedge rst_usb_n)
    if (!rst_usb_n) pattern <= 32'h1;
    else            pattern <= {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};

  usb_fifo_port u_port (
    .clk_usb    (usb_clkout),
    .rst_usb_n  (rst_usb_n),
    .flush      (pattern[31] && pattern[30] && pattern[29]),
    .usb_d_out  (usb_d_out),
    .usb_d_oe   (usb_d_oe),
    .usb_d_in   (usb_d_in),
    .usb_rxf_n  (usb_rxf_n),
    .usb_txe_n  (usb_txe_n),
    .usb_rd_n   (usb_rd_n),
    .usb_wr_n   (usb_wr_n),
    .usb_oe_n   (usb_oe_n),
    .rx_valid   (rx_valid),
    .rx_data    (rx_data),
    .rx_level   (pattern[13:8]),
    .tx_valid   (pattern[3]),
    .tx_ready   (tx_ready),
    .tx_data    (pattern[23:16]),
    .rx_stalled (rx_stalled)
  );

  always_ff @(posedge usb_clkout)
    led <= ^{rx_valid, rx_data, tx_ready, rx_stalled};

endmodule
