module cell_color_distance (
  input  logic [23:0] color_a,
  input  logic [23:0] color_b,
  output logic [9:0]  distance
);

  // one chain of 28 CCU2C, positions in halves
  localparam int HALVES     = 56;
  localparam int DIFFERENCE = 1;   // t = a + ~b, channel c bit i at 1 + 9c + i
  localparam int GREATER    = 9;   // p = a > b, channel c at 9 + 9c
  localparam int PAIR       = 28;  // ~(x0 + x1 + p0), bits 0 to 8
  localparam int MAGNITUDE  = 36;  // x2 + p2, bits 1 to 7
  localparam int TOTAL      = 45;  // bits 0 to 9

  // a channel gives x = t ^ {8{~p}} and |a - b| = x + p. the pair adds
  // y = t ^ {8{p}} = ~x instead, because its generate LUT2 must be the low
  // quarter of its four-input propagate LUT, which is A ^ B. then
  // x0 + x1 + p0 = ~(y0 + y1 + ~p0) over nine bits.
  //
  // a spare half has a zero LUT4 (C and D high), so its sum is its carry in
  // and its carry out is its LUT2 alone. it ends one adder and starts the next.
  //
  // bit 0 of x2 + p2 is ~t2[0] and its carry out is t2[0] & p2, so the top
  // half of the pair starts the magnitude at bit 1 and the total reads t2[0].
  function automatic logic [15:0] half_init(int half);
    if (half >= TOTAL + 9)
      return 16'h0000;
    if (half == TOTAL + 8)
      return 16'h5000;  // ~A, generate 0
    if (half > TOTAL)
      return 16'h900C;  // ~A ^ B, generate B
    if (half == TOTAL)
      return 16'h6005;  // ~A ^ ~B, generate ~A
    if (half == TOTAL - 1)
      return 16'h000A;  // carry in A
    if (half > MAGNITUDE)
      return 16'h9000;  // ~(A ^ B), generate 0
    if (half == MAGNITUDE)
      return 16'h0008;  // carry in A & B
    if (half >= PAIR)
      return 16'h6996;  // A ^ B ^ C ^ D, generate A ^ B
    if (half == PAIR - 1)
      return 16'h0005;  // carry in ~A
    if ((half - DIFFERENCE) % 9 == 8 || half == 0)
      return 16'h0000;  // carry in 0
    return 16'h900A;    // ~(A ^ B), generate A
  endfunction

  // half inputs
  for (genvar half = 0; half < HALVES; half++) begin : halves
    logic a, b, c, d;
    // the sums of the chain head, the total head and the last half are not read
    /* verilator lint_off UNUSEDSIGNAL */
    logic s;
    /* verilator lint_on UNUSEDSIGNAL */

    if (half == PAIR - 1) begin : pair_head
      assign {a, b, c, d} = {halves[GREATER].s, 3'b011};
    end else if (half >= PAIR && half < PAIR + 8) begin : pair_bit
      assign {a, b} = {halves[DIFFERENCE + half - PAIR].s, halves[GREATER].s};
      assign {c, d} = {halves[DIFFERENCE + 9 + half - PAIR].s, halves[GREATER + 9].s};
    end else if (half >= MAGNITUDE && half < MAGNITUDE + 8) begin : magnitude_bit
      assign {a, b, c, d} = {halves[DIFFERENCE + 18 + half - MAGNITUDE].s, halves[GREATER + 18].s, 2'b11};
    end else if (half == TOTAL - 1) begin : total_head
      assign {a, b, c, d} = {halves[GREATER + 9].s, 3'b011};
    end else if (half == TOTAL) begin : total_low
      assign {a, b, c, d} = {halves[PAIR].s, halves[DIFFERENCE + 18].s, 2'b11};
    end else if (half > TOTAL && half < TOTAL + 8) begin : total_bit
      assign {a, b, c, d} = {halves[PAIR + half - TOTAL].s, halves[MAGNITUDE + half - TOTAL].s, 2'b11};
    end else if (half == TOTAL + 8) begin : total_top
      assign {a, b, c, d} = {halves[PAIR + 8].s, 3'b011};
    end else if (half > 0 && half < PAIR && (half - DIFFERENCE) % 9 != 8) begin : difference_bit
      localparam int BIT = (half - DIFFERENCE) / 9 * 8 + (half - DIFFERENCE) % 9;
      assign {a, b, c, d} = {color_a[BIT], color_b[BIT], 2'b11};
    end else begin : spare
      assign {a, b, c, d} = 4'b0011;
    end
  end

  // carry chain
  for (genvar slice = 0; slice < HALVES / 2; slice++) begin : slices
    logic carry_in;
    /* verilator lint_off UNUSEDSIGNAL */
    logic carry_out;
    /* verilator lint_on UNUSEDSIGNAL */

    if (slice == 0) begin : head
      assign carry_in = 1'b0;
    end else begin : body
      assign carry_in = slices[slice - 1].carry_out;
    end

    CCU2C #(
      .INIT0    (half_init(2 * slice)),
      .INIT1    (half_init(2 * slice + 1)),
      .INJECT1_0("NO"),
      .INJECT1_1("NO")
    ) adder (
      .CIN (carry_in),
      .A0  (halves[2 * slice].a),
      .B0  (halves[2 * slice].b),
      .C0  (halves[2 * slice].c),
      .D0  (halves[2 * slice].d),
      .A1  (halves[2 * slice + 1].a),
      .B1  (halves[2 * slice + 1].b),
      .C1  (halves[2 * slice + 1].c),
      .D1  (halves[2 * slice + 1].d),
      .S0  (halves[2 * slice].s),
      .S1  (halves[2 * slice + 1].s),
      .COUT(carry_out)
    );
  end

  for (genvar i = 0; i < 10; i++) begin : total
    assign distance[i] = halves[TOTAL + i].s;
  end

endmodule
