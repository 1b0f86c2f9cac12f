module cell_ram_tdp_1024x36 (
  input  logic        clk_a,
  input  logic        en_a,
  input  logic        we_a,
  input  logic [9:0]  addr_a,
  input  logic [35:0] wdata_a,
  output logic [35:0] rdata_a,
  input  logic        clk_b,
  input  logic        en_b,
  input  logic        we_b,
  input  logic [9:0]  addr_b,
  input  logic [35:0] wdata_b,
  output logic [35:0] rdata_b
);

  // bits 17:0 in half 0, bits 35:18 in half 1
  for (genvar half = 0; half < 2; half++) begin : gen_half
    cell_ram_tdp_1024x18 ram (
      .clk_a   (clk_a),
      .en_a    (en_a),
      .we_a    (we_a),
      .addr_a  (addr_a),
      .wdata_a (wdata_a[18*half +: 18]),
      .rdata_a (rdata_a[18*half +: 18]),
      .clk_b   (clk_b),
      .en_b    (en_b),
      .we_b    (we_b),
      .addr_b  (addr_b),
      .wdata_b (wdata_b[18*half +: 18]),
      .rdata_b (rdata_b[18*half +: 18])
    );
  end

endmodule
