module weight_generator
  import median_pkg::WEIGHT_BITS;
(
  input  logic                      clk,
  input  logic                      enable,

  // range tables, written only while no frame is active
  input  logic                      table_clk,
  input  logic                      table_enable,
  input  logic                      range_write,
  input  logic [9:0]                range_index,
  input  logic [7:0]                range_value,
  input  logic [7:0]                range_zero,

  // window, [row][column] with entries {pass, u, v}
  input  logic [4:0][4:0][30:0]     flow_window,
  input  logic [4:0][4:0][23:0]     guide_window,
  input  logic [24:0]               in_frame,
  input  logic [3:0]                fail_factor,

  // five advances later
  output logic [24:0][14:0]         cand_u,
  output logic [24:0][14:0]         cand_v,
  output logic [24:0][WEIGHT_BITS-1:0] cand_weight,
  output logic                      center_pass
);

  localparam int CENTER = 12;

  // spatial weight times range as shifts and adds, to keep multipliers free
  function automatic logic [WEIGHT_BITS-1:0] spatial_product(int candidate, logic [7:0] range);
    int dx = candidate % 5 - 2;
    int dy = candidate / 5 - 2;
    logic [11:0] value = 12'(range);
    logic [11:0] product;
    case (dx * dx + dy * dy)
      0:       product = (value << 4) - value;
      1:       product = (value << 3) + (value << 2) + value;
      2:       product = (value << 3) + (value << 1) + value;
      4:       product = (value << 3) - value;
      5:       product = (value << 2) + (value << 1);
      default: product = (value << 1) + value;
    endcase
    return WEIGHT_BITS'(product >> 4);
  endfunction

  // the center needs no lookup, so 24 candidates share twelve dual-port copies
  function automatic int lookup_candidate(int lookup);
    return lookup < CENTER ? lookup : lookup + 1;
  endfunction

  // color distance
  logic [24:0][30:0] entry;
  logic [24:0][23:0] color;

  always_comb
    for (int candidate = 0; candidate < 25; candidate++) begin
      entry[candidate] = flow_window[candidate / 5][candidate % 5];
      color[candidate] = guide_window[candidate / 5][candidate % 5];
    end

  logic [23:0][9:0] distance;

  for (genvar lookup = 0; lookup < 24; lookup++) begin : distances
    cell_color_distance color_distance (
      .color_a (color[lookup_candidate(lookup)]),
      .color_b (color[CENTER]),
      .distance(distance[lookup])
    );
  end

  logic [23:0][9:0] distance_16;
  logic [24:0]      in_frame_16;
  logic [24:0][30:0] entry_16;
  logic [3:0]       fail_factor_16;

  always_ff @(posedge clk)
    if (enable) begin
      distance_16    <= distance;
      in_frame_16    <= in_frame;
      fail_factor_16 <= fail_factor;
      for (int candidate = 0; candidate < 25; candidate++)
        entry_16[candidate] <= in_frame[candidate] ? entry[candidate] : 31'd0;
    end

  // range lookups, data two advances after the address
  logic [11:0][17:0] range_a;
  logic [11:0][17:0] range_b;

  // bits 17:8 of each word stay zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0][17:0] range_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign range_unused = range_a | range_b;

  for (genvar copy = 0; copy < 12; copy++) begin : tables
    cell_ram_tdp_1024x18 range_table (
      .clk_a  (table_clk),
      .en_a   (table_enable),
      .we_a   (range_write),
      .addr_a (range_write ? range_index : distance_16[2 * copy]),
      .wdata_a({10'd0, range_value}),
      .rdata_a(range_a[copy]),
      .clk_b  (table_clk),
      .en_b   (enable),
      .we_b   (1'b0),
      .addr_b (distance_16[2 * copy + 1]),
      .wdata_b(18'd0),
      .rdata_b(range_b[copy])
    );
  end

  logic [1:0][24:0]       in_frame_delay;
  logic [1:0][24:0][30:0] entry_delay;
  logic [1:0][3:0]        fail_factor_delay;

  always_ff @(posedge clk)
    if (enable) begin
      in_frame_delay    <= {in_frame_delay[0], in_frame_16};
      entry_delay       <= {entry_delay[0], entry_16};
      fail_factor_delay <= {fail_factor_delay[0], fail_factor_16};
    end

  // spatial times range
  logic [24:0][WEIGHT_BITS-1:0] base_weight_19;
  logic [24:0]       in_frame_19;
  logic [24:0][30:0] entry_19;
  logic [3:0]        fail_factor_19;

  always_ff @(posedge clk)
    if (enable) begin
      for (int lookup = 0; lookup < 24; lookup++) begin
        logic [7:0] range;
        range = lookup % 2 == 0 ? range_a[lookup / 2][7:0] : range_b[lookup / 2][7:0];
        base_weight_19[lookup_candidate(lookup)] <= spatial_product(lookup_candidate(lookup), range);
      end
      base_weight_19[CENTER] <= spatial_product(CENTER, range_zero);
      in_frame_19    <= in_frame_delay[1];
      entry_19       <= entry_delay[1];
      fail_factor_19 <= fail_factor_delay[1];
    end

  // failed candidates and frame border
  always_ff @(posedge clk)
    if (enable) begin
      for (int candidate = 0; candidate < 25; candidate++) begin
        logic [11:0]            product;
        logic [WEIGHT_BITS-1:0] scaled;
        // the center is done in logic, so a direction needs 24 multipliers
        if (candidate == CENTER) begin
          product = 12'd0;
          for (int bit_index = 0; bit_index < 4; bit_index++)
            if (fail_factor_19[bit_index])
              product = product + (12'(base_weight_19[candidate]) << bit_index);
        end else begin
          product = 12'(base_weight_19[candidate]) * 12'(fail_factor_19);
        end
        scaled = WEIGHT_BITS'(product >> 4);
        if (!in_frame_19[candidate])
          cand_weight[candidate] <= '0;
        else if (entry_19[candidate][30])
          cand_weight[candidate] <= base_weight_19[candidate];
        else
          cand_weight[candidate] <= scaled;
        cand_u[candidate] <= entry_19[candidate][29:15];
        cand_v[candidate] <= entry_19[candidate][14:0];
      end
      center_pass <= entry_19[CENTER][30];
    end

endmodule
