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
  localparam int OUTPUTS = 1 + 4 + 2 + 13 + 4 + 32;

  // CKE low, COMMAND INHIBIT, DQM high
  localparam logic [OUTPUTS-1:0] IDLE = {1'b0, 4'b1111, 2'd0, 13'd0, 4'hF, 32'd0};

  logic [OUTPUTS-1:0] launch;
  logic [OUTPUTS-1:0] launch_held;
  logic [OUTPUTS-1:0] pins;
  logic               dq_oe_held;
  logic [31:0]        tristate;
  logic [31:0]        delayed;

  assign launch = {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm, dq_out};

  // The holding registers feed the rising half of every ODDRX1F, so they
  // clear with the controller. Otherwise their power-up value reaches the
  // pins in the first half cycle of clk_mem while rst_mem_n is still low.
  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) begin
      launch_held <= IDLE;
      dq_oe_held <= 1'b0;
    end else begin
      launch_held <= launch;
      dq_oe_held <= dq_oe;
    end

  // Every output leaves on the falling edge through an ODDRX1F whose rising
  // half repeats the previous value. The half-cycle shift centres commands
  // on the forwarded clock and leaves the read capture edge where it is.
  for (genvar i = 0; i < OUTPUTS; i++) begin : gen_output
    ODDRX1F output_register (
      .SCLK (clk_mem),
      .RST  (1'b0),
      .D0   (launch_held[i]),
      .D1   (launch[i]),
      .Q    (pins[i])
    );
  end

  assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
          sdram_ba, sdram_a, sdram_dqm, sdram_dq_out} = pins;

  // The tristate register holds the inverted enable and presets to off, so
  // the pad buffer's T input sees it through two cancelling inversions and
  // the register packs as TSREG. The enable is stretched by one cycle
  // because the last data word stays on the pins half a cycle past its slot.
  for (genvar i = 0; i < 32; i++) begin : gen_dq
    OFS1P3BX tristate_register (
      .SCLK (clk_mem),
      .SP   (1'b1),
      .PD   (1'b0),
      .D    (~(dq_oe | dq_oe_held)),
      .Q    (tristate[i])
    );

    DELAYG #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (INPUT_DELAY_TAPS)
    ) input_delay (
      .A (sdram_dq_in[i]),
      .Z (delayed[i])
    );

    IFS1P3DX input_register (
      .SCLK (clk_mem),
      .SP   (1'b1),
      .CD   (1'b0),
      .D    (delayed[i]),
      .Q    (dq_in[i])
    );
  end

  assign sdram_dq_oe = ~tristate;
endmodule
