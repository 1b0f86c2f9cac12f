module register_interconnect (
  input  logic        clk_sys,
  input  logic        rst_sys_n,

  input  logic        rb_req_valid,
  output logic        rb_req_ready,
  input  logic        rb_req_write,
  input  logic [31:0] rb_req_addr,
  input  logic [31:0] rb_req_wdata,
  output logic        rb_rsp_valid,
  output logic [31:0] rb_rsp_rdata,
  output logic        rb_rsp_error,

  output logic        system_cfg_valid,
  output logic        system_cfg_write,
  output logic [15:0] system_cfg_addr,
  output logic [31:0] system_cfg_wdata,
  input  logic        system_cfg_done,
  input  logic [31:0] system_cfg_rdata,
  input  logic        system_cfg_error,

  output logic        dma_cfg_valid,
  output logic        dma_cfg_write,
  output logic [15:0] dma_cfg_addr,
  output logic [31:0] dma_cfg_wdata,
  input  logic        dma_cfg_done,
  input  logic [31:0] dma_cfg_rdata,
  input  logic        dma_cfg_error,

  output logic        sdram_cfg_valid,
  output logic        sdram_cfg_write,
  output logic [15:0] sdram_cfg_addr,
  output logic [31:0] sdram_cfg_wdata,
  input  logic        sdram_cfg_done,
  input  logic [31:0] sdram_cfg_rdata,
  input  logic        sdram_cfg_error,

  output logic        display_cfg_valid,
  output logic        display_cfg_write,
  output logic [15:0] display_cfg_addr,
  output logic [31:0] display_cfg_wdata,
  input  logic        display_cfg_done,
  input  logic [31:0] display_cfg_rdata,
  input  logic        display_cfg_error,

  output logic        trace_cfg_valid,
  output logic        trace_cfg_write,
  output logic [15:0] trace_cfg_addr,
  output logic [31:0] trace_cfg_wdata,
  input  logic        trace_cfg_done,
  input  logic [31:0] trace_cfg_rdata,
  input  logic        trace_cfg_error,

  output logic        core_cfg_valid,
  output logic        core_cfg_write,
  output logic [15:0] core_cfg_addr,
  output logic [31:0] core_cfg_wdata,
  input  logic        core_cfg_done,
  input  logic [31:0] core_cfg_rdata,
  input  logic        core_cfg_error
);

  localparam int BLOCKS        = 6;
  localparam int TIMEOUT_LIMIT = 4096;

  // address map
  logic [BLOCKS-1:0] hit;

  assign hit[0] = rb_req_addr[31:8]  == 24'h00_0000;
  assign hit[1] = rb_req_addr[31:11] == 21'(32'h0001_0000 >> 11);
  assign hit[2] = rb_req_addr[31:8]  == 24'h00_0200;
  assign hit[3] = rb_req_addr[31:8]  == 24'h00_0300;
  assign hit[4] = rb_req_addr[31:16] == 16'h0004;
  assign hit[5] = rb_req_addr[31:13] == 19'(32'h0010_0000 >> 13);

  logic [BLOCKS-1:0] done;
  logic [BLOCKS-1:0] error;
  logic [31:0]       rdata [BLOCKS];

  assign done  = {core_cfg_done, trace_cfg_done, display_cfg_done, sdram_cfg_done, dma_cfg_done, system_cfg_done};
  assign error = {core_cfg_error, trace_cfg_error, display_cfg_error, sdram_cfg_error, dma_cfg_error, system_cfg_error};
  assign rdata = '{system_cfg_rdata, dma_cfg_rdata, sdram_cfg_rdata, display_cfg_rdata, trace_cfg_rdata, core_cfg_rdata};

  // request held toward the selected block
  logic [BLOCKS-1:0] selected;
  logic [BLOCKS-1:0] answering;
  logic              write;
  logic [15:0]       offset;
  logic [31:0]       wdata;
  logic [11:0]       timer;
  logic              busy;
  logic              abandoned;
  logic              answer_done;
  logic              answer_error;
  logic [31:0]       answer_rdata;

  assign rb_req_ready = rst_sys_n && !busy && !rb_rsp_valid;

  always_comb begin
    answer_done  = 1'b0;
    answer_error = 1'b0;
    answer_rdata = '0;
    for (int i = 0; i < BLOCKS; i++)
      if (answering[i]) begin
        answer_done  = done[i];
        answer_error = error[i];
        answer_rdata = rdata[i];
      end
  end

  // After the time-out cfg_valid is low for two cycles in which cfg_done of
  // the block is still taken as its response, because a block may execute a
  // request in the cycle after cfg_valid falls and answer in the next. Only a
  // request not answered by then ends with the time-out error.
  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      selected     <= '0;
      answering    <= '0;
      write        <= 1'b0;
      offset       <= '0;
      wdata        <= '0;
      timer        <= '0;
      busy         <= 1'b0;
      abandoned    <= 1'b0;
      rb_rsp_valid <= 1'b0;
      rb_rsp_rdata <= '0;
      rb_rsp_error <= 1'b0;
    end else begin
      rb_rsp_valid <= 1'b0;

      if (rb_req_valid && rb_req_ready) begin
        write     <= rb_req_write;
        offset    <= rb_req_addr[15:0];
        wdata     <= rb_req_wdata;
        timer     <= '0;
        abandoned <= 1'b0;
        if (rb_req_addr[1:0] != 2'b00 || hit == '0) begin
          rb_rsp_valid <= 1'b1;
          rb_rsp_rdata <= '0;
          rb_rsp_error <= 1'b1;
        end else begin
          selected  <= hit;
          answering <= hit;
          busy      <= 1'b1;
        end
      end

      if (busy) begin
        timer <= timer + 1'b1;
        if (answer_done || (abandoned && timer == 12'(1))) begin
          selected     <= '0;
          answering    <= '0;
          busy         <= 1'b0;
          abandoned    <= 1'b0;
          rb_rsp_valid <= 1'b1;
          rb_rsp_error <= !answer_done || answer_error;
          rb_rsp_rdata <= (answer_done && !answer_error && !write) ? answer_rdata : '0;
        end else if (!abandoned && timer == 12'(TIMEOUT_LIMIT - 1)) begin
          selected  <= '0;
          abandoned <= 1'b1;
          timer     <= '0;
        end
      end
    end

  // every block sees the held fields, and only the selected one sees valid
  assign {core_cfg_valid, trace_cfg_valid, display_cfg_valid, sdram_cfg_valid, dma_cfg_valid, system_cfg_valid} = selected;

  assign system_cfg_write  = write;
  assign dma_cfg_write     = write;
  assign sdram_cfg_write   = write;
  assign display_cfg_write = write;
  assign trace_cfg_write   = write;
  assign core_cfg_write    = write;

  assign system_cfg_addr   = offset;
  assign dma_cfg_addr      = offset;
  assign sdram_cfg_addr    = offset;
  assign display_cfg_addr  = offset;
  assign trace_cfg_addr    = offset;
  assign core_cfg_addr     = offset;

  assign system_cfg_wdata  = wdata;
  assign dma_cfg_wdata     = wdata;
  assign sdram_cfg_wdata   = wdata;
  assign display_cfg_wdata = wdata;
  assign trace_cfg_wdata   = wdata;
  assign core_cfg_wdata    = wdata;

endmodule
