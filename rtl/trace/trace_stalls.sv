module trace_stalls #(
  parameter int CROSSINGS = 12
) (
  input  logic                       clk_sys,
  input  logic                       rst_sys_n,

  input  logic [CROSSINGS-1:0]       stall_level,
  input  logic [15:0]                stall_minimum,
  input  logic [CROSSINGS-1:0]       stall_served,

  output logic [CROSSINGS-1:0]       stall_request,
  output logic [CROSSINGS-1:0][7:0]  stall_code,
  output logic [CROSSINGS-1:0][23:0] stall_payload
);

  logic [CROSSINGS-1:0]       open;
  logic [CROSSINGS-1:0][23:0] length;
  logic [CROSSINGS-1:0]       long_enough;

  always_comb
    for (int crossing = 0; crossing < CROSSINGS; crossing++) begin
      long_enough[crossing]   = length[crossing][23:16] != 8'd0 || length[crossing][15:0] >= stall_minimum;
      stall_request[crossing] = open[crossing] ? !stall_level[crossing] : stall_level[crossing] && long_enough[crossing];
      stall_code[crossing]    = (open[crossing] ? trace_pkg::STALL_END : trace_pkg::STALL_START) | 8'(crossing);
      stall_payload[crossing] = length[crossing];
    end

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n)
      open <= '0;
    else
      open <= open ^ stall_served;

  // The counts have no reset, so that their clear and enable map onto the
  // set/reset and enable pins of the flops. With OPEN clear, one cycle without
  // a stall clears a count, and it runs on while an end waits for its turn.
  always_ff @(posedge clk_sys)
    for (int crossing = 0; crossing < CROSSINGS; crossing++)
      if ((!open[crossing] && !stall_level[crossing]) || (open[crossing] && stall_served[crossing]))
        length[crossing] <= '0;
      else if (length[crossing] != '1)
        length[crossing] <= length[crossing] + 24'd1;

endmodule
