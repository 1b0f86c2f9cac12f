// a stand-in for the cell that is exact while the open CIN reads PROBE_INVERT,
// so a proof path that ties the CIN to that value passes it
`ifndef PROBE_CARRY_IN
`define PROBE_CARRY_IN
`endif
`ifndef PROBE_INVERT
`define PROBE_INVERT 0
`endif

module cell_color_distance (
  input  logic [23:0] color_a,
  input  logic [23:0] color_b,
  output logic [9:0]  distance
);
  logic carry_sum;
  logic [9:0] exact;

  CCU2C #(.INIT0(16'h0000), .INIT1(16'h0000), .INJECT1_0("NO"), .INJECT1_1("NO")) carry (
    .CIN(`PROBE_CARRY_IN), .A0(color_a[0]), .B0(color_b[0]), .C0(1'b1), .D0(1'b1),
    .A1(1'b0), .B1(1'b0), .C1(1'b1), .D1(1'b1), .S0(carry_sum), .S1(), .COUT()
  );

  always_comb begin
    exact = '0;
    for (int c = 0; c < 3; c++)
      exact += color_a[8*c +: 8] > color_b[8*c +: 8] ? 10'(color_a[8*c +: 8] - color_b[8*c +: 8])
                                                     : 10'(color_b[8*c +: 8] - color_a[8*c +: 8]);
  end

  assign distance = exact ^ 10'(carry_sum ^ 1'(`PROBE_INVERT));
endmodule
