module distance_reference (
  input  logic [23:0] color_a,
  input  logic [23:0] color_b,
  output logic [9:0]  distance
);
  logic signed [9:0] difference [3];

  always_comb begin
    distance = '0;
    for (int c = 0; c < 3; c++) begin
      difference[c] = signed'({2'b00, color_a[8*c +: 8]}) - signed'({2'b00, color_b[8*c +: 8]});
      distance += difference[c] < 0 ? 10'(-difference[c]) : 10'(difference[c]);
    end
  end
endmodule
