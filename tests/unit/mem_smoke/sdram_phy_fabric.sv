// fabric stand-in for the phy, for out-of-context timing only: the I/O cell
// registers become fabric flops, so nextpnr places the design without pads
module sdram_phy #(
  parameter int INPUT_DELAY_TAPS = 80
) (
  input  logic        clk_mem,
  input  logic        rst_mem_n,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_out,
  input  logic        dq_oe,
  output logic [31:0] dq_in,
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
  logic dq_oe_held;

  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) begin
      {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm, sdram_dq_out}
        <= {1'b0, 4'b1111, 2'd0, 13'd0, 4'hF, 32'd0};
      dq_oe_held <= 1'b0;
      sdram_dq_oe <= '0;
    end else begin
      {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm, sdram_dq_out}
        <= {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm, dq_out};
      dq_oe_held <= dq_oe;
      sdram_dq_oe <= {32{dq_oe | dq_oe_held}};
    end

  always_ff @(posedge clk_mem)
    dq_in <= sdram_dq_in;
endmodule
