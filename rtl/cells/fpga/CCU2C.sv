`ifdef SYNTHESIS
// port and parameter list of the ECP5 primitive, for synthesis only
(* blackbox *)
module CCU2C #(
  parameter [15:0] INIT0  = 16'h0000,
  parameter [15:0] INIT1  = 16'h0000,
  parameter INJECT1_0     = "YES",
  parameter INJECT1_1     = "YES"
) (
  input  CIN, A0, B0, C0, D0, A1, B1, C1, D1,
  output S0, S1, COUT
);
endmodule
`else
module CCU2C #(
  parameter [15:0] INIT0  = 16'h0000,
  parameter [15:0] INIT1  = 16'h0000,
  parameter INJECT1_0     = "YES",
  parameter INJECT1_1     = "YES"
) (
  input  logic CIN, A0, B0, C0, D0, A1, B1, C1, D1,
  output logic S0, S1, COUT
);

  // modelled: both halves without carry injection
  initial
    if (INJECT1_0 != "NO" || INJECT1_1 != "NO")
      $fatal(1, "CCU2C %m: only INJECT1 NO is modelled");

  // the propagate LUT4 reads all four inputs, the generate LUT2 only A and B
  // with INIT[3:0], which is also the LUT4 quarter where C and D are low
  logic propagate_0, propagate_1;
  logic generate_0, generate_1;
  logic half_carry;

  assign propagate_0 = INIT0[{D0, C0, B0, A0}];
  assign generate_0  = INIT0[{2'b00, B0, A0}];
  assign S0          = propagate_0 ^ CIN;
  assign half_carry  = propagate_0 ? CIN : generate_0;

  assign propagate_1 = INIT1[{D1, C1, B1, A1}];
  assign generate_1  = INIT1[{2'b00, B1, A1}];
  assign S1          = propagate_1 ^ half_carry;
  assign COUT        = propagate_1 ? half_carry : generate_1;

endmodule
`endif
