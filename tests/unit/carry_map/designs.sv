module compare_subtract (
  input  logic [15:0] a, b,
  output logic        less
);
  logic [16:0] difference;

  assign difference = {1'b0, a} - {1'b0, b};
  assign less = difference[16];
endmodule

module adders (
  input  logic [11:0] a, b,
  input  logic [15:0] c, d,
  output logic [12:0] sum,
  output logic [15:0] difference
);
  assign sum = a + b;
  assign difference = c - d;
endmodule

module carry_compare (
  input  logic [19:0]        a, b,
  input  logic signed [18:0] c, d,
  output logic               at_least, signed_less
);
  assign at_least = a >= b;
  assign signed_less = c < d;
endmodule

module counter (
  input  logic        clk, reset, enable,
  output logic [19:0] count
);
  always_ff @(posedge clk)
    if (reset)
      count <= '0;
    else if (enable)
      count <= count + 20'd1;
endmodule

// a carry in from the fabric keeps the synth_ecp5 chain and its feed-in
module carry_in_adder (
  input  logic [11:0] a, b,
  input  logic        carry,
  input  logic [2:0]  c, d,
  output logic [12:0] sum,
  output logic [2:0]  narrow_sum
);
  assign sum = a + b + carry;
  assign narrow_sum = c + d;
endmodule
