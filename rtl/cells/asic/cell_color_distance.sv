module cell_color_distance (
  input  logic [23:0] color_a,
  input  logic [23:0] color_b,
  output logic [9:0]  distance
);

  always_comb begin
    distance = 10'd0;
    for (int channel = 0; channel < 3; channel++) begin
      logic [7:0] a, b, magnitude;
      a = color_a[channel * 8 +: 8];
      b = color_b[channel * 8 +: 8];
      magnitude = a > b ? a - b : b - a;
      distance = distance + 10'(magnitude);
    end
  end

endmodule
