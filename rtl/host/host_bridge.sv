module host_bridge (
  input  logic        clk_usb,
  input  logic        rst_usb_n,
  input  logic        clk_sys,
  input  logic        rst_sys_n,

  output logic [7:0]  usb_d_out,
  output logic [7:0]  usb_d_oe,
  input  logic [7:0]  usb_d_in,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,

  output logic        rb_req_valid,
  input  logic        rb_req_ready,
  output logic        rb_req_write,
  output logic [31:0] rb_req_addr,
  output logic [31:0] rb_req_wdata,
  input  logic        rb_rsp_valid,
  input  logic [31:0] rb_rsp_rdata,
  input  logic        rb_rsp_error,

  output logic        host_wr_valid,
  input  logic        host_wr_ready,
  output logic [63:0] host_wr_data,
  input  logic        host_rd_valid,
  output logic        host_rd_ready,
  input  logic [63:0] host_rd_data,

  output logic        receive_stalled,
  output logic        transmit_stalled
);

  localparam int BYTE_FIFO_DEPTH_LOG2 = 5;

  // reset of each side, held for three cycles of the other clock and then synchronized
  logic usb_reset_held_sys;
  logic sys_reset_held_usb;
  logic usb_running_sys;
  logic sys_running_usb;

  reset_sync u_usb_reset_hold (.clk(clk_sys), .arst_n(rst_usb_n), .rst_n(usb_reset_held_sys));
  reset_sync u_sys_reset_hold (.clk(clk_usb), .arst_n(rst_sys_n), .rst_n(sys_reset_held_usb));

  sync_level u_usb_reset_to_sys (.clk(clk_sys), .rst_n(rst_sys_n), .d(usb_reset_held_sys), .q(usb_running_sys));
  sync_level u_sys_reset_to_usb (.clk(clk_usb), .rst_n(rst_usb_n), .d(sys_reset_held_usb), .q(sys_running_usb));

  // usb pins
  logic                            rx_push;
  logic [7:0]                      rx_push_data;
  logic [BYTE_FIFO_DEPTH_LOG2:0]   rx_push_level;
  logic                            tx_pop_valid;
  logic                            tx_pop_ready;
  logic [7:0]                      tx_pop_data;
  logic                            rx_stalled_usb;

  usb_fifo_port #(.RX_DEPTH_LOG2(BYTE_FIFO_DEPTH_LOG2)) u_usb_fifo_port (
    .clk_usb   (clk_usb),
    .rst_usb_n (rst_usb_n),
    .flush     (!sys_running_usb),
    .usb_d_out (usb_d_out),
    .usb_d_oe  (usb_d_oe),
    .usb_d_in  (usb_d_in),
    .usb_rxf_n (usb_rxf_n),
    .usb_txe_n (usb_txe_n),
    .usb_rd_n  (usb_rd_n),
    .usb_wr_n  (usb_wr_n),
    .usb_oe_n  (usb_oe_n),
    .rx_valid  (rx_push),
    .rx_data   (rx_push_data),
    .rx_level  (rx_push_level),
    .tx_valid  (tx_pop_valid),
    .tx_ready  (tx_pop_ready),
    .tx_data   (tx_pop_data),
    .rx_stalled (rx_stalled_usb)
  );

  // byte crossings
  logic                            rx_pop_valid;
  logic                            rx_pop_ready;
  logic [7:0]                      rx_pop_data;
  logic                            tx_push_valid;
  logic                            tx_push_ready;
  logic [7:0]                      tx_push_data;

  // The receive strobe reserves room before each byte, so the write side is
  // only refused while the crossing restarts after a reset.
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(8), .DEPTH_LOG2(BYTE_FIFO_DEPTH_LOG2)) u_receive_crossing (
    .wr_clk   (clk_usb),
    .wr_rst_n (rst_usb_n),
    .wr_valid (rx_push),
    .wr_ready (),
    .wr_data  (rx_push_data),
    .wr_level (rx_push_level),
    .rd_clk   (clk_sys),
    .rd_rst_n (rst_sys_n),
    .rd_valid (rx_pop_valid),
    .rd_ready (rx_pop_ready),
    .rd_data  (rx_pop_data),
    .rd_level ()
  );

  async_fifo #(.WIDTH(8), .DEPTH_LOG2(BYTE_FIFO_DEPTH_LOG2)) u_transmit_crossing (
    .wr_clk   (clk_sys),
    .wr_rst_n (rst_sys_n),
    .wr_valid (tx_push_valid),
    .wr_ready (tx_push_ready),
    .wr_data  (tx_push_data),
    .wr_level (),
    .rd_clk   (clk_usb),
    .rd_rst_n (rst_usb_n),
    .rd_valid (tx_pop_valid),
    .rd_ready (tx_pop_ready),
    .rd_data  (tx_pop_data),
    .rd_level ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // packets
  packet_engine u_packet_engine (
    .clk_sys       (clk_sys),
    .rst_sys_n     (rst_sys_n),
    .usb_in_reset  (!usb_running_sys),
    .rx_valid      (rx_pop_valid),
    .rx_ready      (rx_pop_ready),
    .rx_data       (rx_pop_data),
    .tx_valid      (tx_push_valid),
    .tx_ready      (tx_push_ready),
    .tx_data       (tx_push_data),
    .rb_req_valid  (rb_req_valid),
    .rb_req_ready  (rb_req_ready),
    .rb_req_write  (rb_req_write),
    .rb_req_addr   (rb_req_addr),
    .rb_req_wdata  (rb_req_wdata),
    .rb_rsp_valid  (rb_rsp_valid),
    .rb_rsp_rdata  (rb_rsp_rdata),
    .rb_rsp_error  (rb_rsp_error),
    .host_wr_valid (host_wr_valid),
    .host_wr_ready (host_wr_ready),
    .host_wr_data  (host_wr_data),
    .host_rd_valid (host_rd_valid),
    .host_rd_ready (host_rd_ready),
    .host_rd_data  (host_rd_data)
  );

  // stalls for the trace
  sync_level u_receive_stall_sync (.clk(clk_sys), .rst_n(rst_sys_n), .d(rx_stalled_usb), .q(receive_stalled));

  assign transmit_stalled = tx_push_valid && !tx_push_ready;

endmodule
