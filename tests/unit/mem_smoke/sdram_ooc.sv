module sdram_ooc (
  input  logic        clk_mem,
  input  logic        rst_mem_n,
  input  logic        mem_restart,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [23:0] cmd_addr,
  input  logic [4:0]  cmd_len,
  input  logic [2:0]  cmd_id,
  input  logic        wdata_valid,
  output logic        wdata_ready,
  input  logic [63:0] wdata,
  input  logic [10:0] wdata_level,
  input  logic        wdata_flush,
  output logic        rdata_valid,
  output logic [63:0] rdata,
  output logic [2:0]  rdata_id,
  output logic        rdata_last,
  output logic        rdata_error,
  input  logic [10:0] rdata_free,
  output logic        done_valid,
  output logic [2:0]  done_id,
  output logic        done_error,
  input  logic [4:0]  done_level,
  output logic        initialized,
  output logic        restarting,
  output logic [31:0] refresh_count_gray,
  output logic [3:0]  refresh_owed_max_gray,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  output logic [31:0] sdram_dq_out,
  output logic [31:0] sdram_dq_oe,
  input  logic [31:0] sdram_dq_in
);
  logic        cke, cs_n, ras_n, cas_n, we_n, dq_oe;
  logic [1:0]  ba;
  logic [12:0] a;
  logic [3:0]  dqm;
  logic [31:0] dq_out, dq_in;

  logic        refresh_toggle;
  logic [1:0][3:0] refresh_owed_held;

  sdram_controller controller (.*);

  sdram_phy phy (.*);
endmodule
