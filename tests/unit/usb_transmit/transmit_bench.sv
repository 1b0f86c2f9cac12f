module transmit_bench (
  input  logic       clk_usb,
  input  logic       rst_usb_n,

  // the port sees TXE_N through a rising-edge register, so it decides on
  // the TXE_N of the edge before
  input  logic       plant,

  output logic [7:0] usb_d_out,
  output logic [7:0] usb_d_oe,
  input  logic [7:0] usb_d_in,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,

  output logic       rx_valid,
  output logic [7:0] rx_data,
  input  logic [5:0] rx_level,

  input  logic       tx_valid,
  output logic       tx_ready,
  input  logic [7:0] tx_data
);

  logic txe_late;

  always_ff @(posedge clk_usb)
    txe_late <= usb_txe_n;

  usb_fifo_port u_port (
    .clk_usb,
    .rst_usb_n,
    .flush      (1'b0),
    .usb_d_out,
    .usb_d_oe,
    .usb_d_in,
    .usb_rxf_n,
    .usb_txe_n  (plant ? txe_late : usb_txe_n),
    .usb_rd_n,
    .usb_wr_n,
    .usb_oe_n,
    .rx_valid,
    .rx_data,
    .rx_level,
    .tx_valid,
    .tx_ready,
    .tx_data,
    .rx_stalled ()
  );
endmodule
