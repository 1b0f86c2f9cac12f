// $alu cells with a constant carry in and B inversion, onto CCU2C chains
//
// nextpnr-ecp5 0.11.1 packs a feed-in slice ahead of every chain whose CIN is
// tied to a constant. Here the first half makes the carry out of bit 0 from
// A0 and B0 alone (its LUT4 is zero, so the incoming carry is ignored), and
// bit 0 of the sum is a separate XOR. Other $alu cells are left to the
// synth_ecp5 mapping.

(* techmap_celltype = "$alu" *)
module _84_ccu2c_constant_carry_alu (A, B, CI, BI, X, Y, CO);
  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH = 1;
  parameter B_WIDTH = 1;
  parameter Y_WIDTH = 1;

  parameter _TECHMAP_CONSTMSK_CI_ = 0;
  parameter _TECHMAP_CONSTVAL_CI_ = 0;
  parameter _TECHMAP_CONSTMSK_BI_ = 0;
  parameter _TECHMAP_CONSTVAL_BI_ = 0;

  (* force_downto *)
  input [A_WIDTH-1:0] A;
  (* force_downto *)
  input [B_WIDTH-1:0] B;
  (* force_downto *)
  output [Y_WIDTH-1:0] X, Y;
  input CI, BI;
  (* force_downto *)
  output [Y_WIDTH-1:0] CO;

  // small adders go to LUTs as in synth_ecp5
  wire _TECHMAP_FAIL_ = Y_WIDTH <= 4 || _TECHMAP_CONSTMSK_CI_ != 1 || _TECHMAP_CONSTMSK_BI_ != 1;

  localparam CARRY_IN = _TECHMAP_CONSTVAL_CI_ == 1;
  localparam INVERT   = _TECHMAP_CONSTVAL_BI_ == 1;

  // carry out of bit 0 as a LUT2 on (B0, A0)
  function [3:0] first_carry;
    input carry_in, invert;
    integer index;
    reg a, b;
    begin
      for (index = 0; index < 4; index = index + 1) begin
        a = index[0];
        b = index[1] ^ invert;
        first_carry[index] = carry_in ? (a | b) : (a & b);
      end
    end
  endfunction

  localparam [15:0] FIRST_INIT = {12'h000, first_carry(CARRY_IN, INVERT)};
  localparam [15:0] BIT_INIT   = 16'b1001011010101010;

  (* force_downto *)
  wire [Y_WIDTH-1:0] A_buf, B_buf;
  \$pos #(.A_SIGNED(A_SIGNED), .A_WIDTH(A_WIDTH), .Y_WIDTH(Y_WIDTH)) A_conv (.A(A), .Y(A_buf));
  \$pos #(.A_SIGNED(B_SIGNED), .A_WIDTH(B_WIDTH), .Y_WIDTH(Y_WIDTH)) B_conv (.A(B), .Y(B_buf));

  localparam SLICES = (Y_WIDTH + 1) / 2;

  (* force_downto *)
  wire [2*SLICES-1:0] AA = A_buf;
  (* force_downto *)
  wire [2*SLICES-1:0] BX = B_buf;
  (* force_downto *)
  wire [2*SLICES-1:0] BB = INVERT ? ~BX : BX;
  (* force_downto *)
  wire [SLICES-1:0] FCO;
  (* force_downto *)
  wire [2*SLICES-1:0] S;

  genvar i;
  generate
    for (i = 0; i < SLICES; i = i + 1) begin : slice
      // an odd width leaves the top half spare, and its sum is then the
      // carry out of the top bit, so no feed-out slice is needed
      localparam SPARE = 2 * i + 1 == Y_WIDTH;

      localparam [15:0] INIT0 = i == 0 ? FIRST_INIT : BIT_INIT;
      localparam [15:0] INIT1 = SPARE ? 16'h0000 : BIT_INIT;

      wire a1 = SPARE ? 1'b1 : AA[2*i+1];
      wire b1 = SPARE ? 1'b1 : BX[2*i+1];
      wire c1 = SPARE ? 1'b1 : INVERT;

      // the chain head leaves CIN open, which nextpnr takes as no feed-in
      if (i == 0) begin : head
        CCU2C #(.INIT0(INIT0), .INIT1(INIT1), .INJECT1_0("NO"), .INJECT1_1("NO")) ccu2c_i (
          .CIN(),
          .A0(AA[0]), .B0(BX[0]), .C0(1'b1), .D0(1'b1),
          .A1(a1), .B1(b1), .C1(c1), .D1(1'b1),
          .S0(S[0]), .S1(S[1]),
          .COUT(FCO[0])
        );
      end else begin : body
        CCU2C #(.INIT0(INIT0), .INIT1(INIT1), .INJECT1_0("NO"), .INJECT1_1("NO")) ccu2c_i (
          .CIN(FCO[i-1]),
          .A0(AA[2*i]), .B0(BX[2*i]), .C0(INVERT), .D0(1'b1),
          .A1(a1), .B1(b1), .C1(c1), .D1(1'b1),
          .S0(S[2*i]), .S1(S[2*i+1]),
          .COUT(FCO[i])
        );
      end
    end

    // sum and carry of bit 0
    assign Y[0]  = AA[0] ^ BB[0] ^ CARRY_IN;
    assign CO[0] = CARRY_IN ? (AA[0] | BB[0]) : (AA[0] & BB[0]);

    for (i = 1; i < Y_WIDTH; i = i + 1) begin : sum
      assign Y[i] = S[i];
      if (i % 2 == 1)
        assign CO[i] = FCO[i / 2];
      else if (i == Y_WIDTH - 1)
        assign CO[i] = S[i + 1];
      else
        assign CO[i] = (AA[i] & BB[i]) | (FCO[i / 2 - 1] & (AA[i] | BB[i]));
    end
  endgenerate

  assign X = AA[Y_WIDTH-1:0] ^ BB[Y_WIDTH-1:0];
endmodule
