module timeout_bench (
  input  logic             clk_sys,
  input  logic             rst_sys_n,

  // the interconnect hears cfg_done only while cfg_valid is high, so it
  // stops listening when it abandons a request
  input  logic             plant,

  input  logic             rb_req_valid,
  output logic             rb_req_ready,
  input  logic             rb_req_write,
  input  logic [31:0]      rb_req_addr,
  input  logic [31:0]      rb_req_wdata,
  output logic             rb_rsp_valid,
  output logic [31:0]      rb_rsp_rdata,
  output logic             rb_rsp_error,

  // blocks in address-map order: system, dma, sdram, display, trace, core
  output logic [5:0]       cfg_valid,
  output logic [5:0]       cfg_write,
  output logic [5:0][15:0] cfg_addr,
  output logic [5:0][31:0] cfg_wdata,
  input  logic [5:0]       cfg_done,
  input  logic [5:0][31:0] cfg_rdata,
  input  logic [5:0]       cfg_error
);

  logic [5:0] heard;

  assign heard = plant ? cfg_done & cfg_valid : cfg_done;

  register_interconnect u_interconnect (
    .clk_sys, .rst_sys_n,
    .rb_req_valid, .rb_req_ready, .rb_req_write, .rb_req_addr, .rb_req_wdata,
    .rb_rsp_valid, .rb_rsp_rdata, .rb_rsp_error,
    .system_cfg_valid  (cfg_valid[0]), .system_cfg_write  (cfg_write[0]), .system_cfg_addr  (cfg_addr[0]),
    .system_cfg_wdata  (cfg_wdata[0]), .system_cfg_done   (heard[0]),     .system_cfg_rdata (cfg_rdata[0]),
    .system_cfg_error  (cfg_error[0]),
    .dma_cfg_valid     (cfg_valid[1]), .dma_cfg_write     (cfg_write[1]), .dma_cfg_addr     (cfg_addr[1]),
    .dma_cfg_wdata     (cfg_wdata[1]), .dma_cfg_done      (heard[1]),     .dma_cfg_rdata    (cfg_rdata[1]),
    .dma_cfg_error     (cfg_error[1]),
    .sdram_cfg_valid   (cfg_valid[2]), .sdram_cfg_write   (cfg_write[2]), .sdram_cfg_addr   (cfg_addr[2]),
    .sdram_cfg_wdata   (cfg_wdata[2]), .sdram_cfg_done    (heard[2]),     .sdram_cfg_rdata  (cfg_rdata[2]),
    .sdram_cfg_error   (cfg_error[2]),
    .display_cfg_valid (cfg_valid[3]), .display_cfg_write (cfg_write[3]), .display_cfg_addr (cfg_addr[3]),
    .display_cfg_wdata (cfg_wdata[3]), .display_cfg_done  (heard[3]),     .display_cfg_rdata (cfg_rdata[3]),
    .display_cfg_error (cfg_error[3]),
    .trace_cfg_valid   (cfg_valid[4]), .trace_cfg_write   (cfg_write[4]), .trace_cfg_addr   (cfg_addr[4]),
    .trace_cfg_wdata   (cfg_wdata[4]), .trace_cfg_done    (heard[4]),     .trace_cfg_rdata  (cfg_rdata[4]),
    .trace_cfg_error   (cfg_error[4]),
    .core_cfg_valid    (cfg_valid[5]), .core_cfg_write    (cfg_write[5]), .core_cfg_addr    (cfg_addr[5]),
    .core_cfg_wdata    (cfg_wdata[5]), .core_cfg_done     (heard[5]),     .core_cfg_rdata   (cfg_rdata[5]),
    .core_cfg_error    (cfg_error[5])
  );
endmodule
