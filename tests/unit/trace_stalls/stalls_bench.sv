module stalls_bench #(
  parameter int TIMESTAMP_BITS = 16
) (
  input  logic                  clk_sys,
  input  logic                  rst_sys_n,

  // 0: stall_served from served_mask and stall_minimum from minimum_input,
  // 1: connected to trace_unit as in the system
  input  logic                  system_mode,
  input  logic [11:0]           stall_level,
  input  logic [15:0]           minimum_input,
  input  logic [11:0]           served_mask,

  input  logic [7:0]            dma_valid,
  input  logic [7:0][7:0]       dma_code,
  input  logic [7:0][23:0]      dma_payload,
  input  logic [1:0]            other_valid,
  input  logic [1:0][7:0]       other_code,
  input  logic [1:0][23:0]      other_payload,
  input  logic [7:0][15:0]      level_value,

  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [15:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_done,
  output logic [31:0]           cfg_rdata,
  output logic                  cfg_error,

  // 1: the former sees M - 1, 2: the stall level a cycle late, 4: M a cycle late
  input  logic [2:0]            plant,

  output logic [11:0]           stall_request,
  output logic [11:0][7:0]      stall_code,
  output logic [11:0][23:0]     stall_payload,
  output logic [11:0]           stall_served,
  output logic [1:0]            other_presented,
  output logic [15:0]           stall_minimum
);

  logic [15:0]        minimum;
  logic [15:0]        minimum_late;
  logic [15:0]        former_minimum;
  logic [11:0]        level_late;
  logic [11:0]        former_level;

  assign minimum = system_mode ? stall_minimum : minimum_input;
  always_ff @(posedge clk_sys) begin
    level_late <= stall_level;
    minimum_late <= minimum;
  end

  always_comb begin
    former_minimum = plant[2] ? minimum_late : minimum;
    if (plant[0] && former_minimum != 16'd0)
      former_minimum = former_minimum - 16'd1;
  end
  assign former_level = plant[1] ? level_late : stall_level;

  trace_stalls #(.CROSSINGS (12)) u_stalls (
    .clk_sys,
    .rst_sys_n,
    .stall_level   (former_level),
    .stall_minimum (former_minimum),
    .stall_served,
    .stall_request,
    .stall_code,
    .stall_payload
  );

  // source arbitration of the system
  logic [15:0]       event_valid;
  logic [15:0][7:0]  event_code;
  logic [15:0][23:0] event_payload;
  logic [11:0]       served_system;
  logic [1:0]        shared_busy;

  always_comb begin
    served_system = '0;
    shared_busy = '0;
    event_valid = '0;
    event_code = '0;
    event_payload = '0;
    other_presented = '0;

    for (int i = 0; i < 8; i++) begin
      event_valid[i] = dma_valid[i];
      event_code[i] = dma_code[i];
      event_payload[i] = dma_payload[i];
    end

    // crossings 0 to 5 own sources 8 to 13
    for (int c = 0; c < 6; c++)
      served_system[c] = stall_request[c];

    // crossings 6 to 8 on source 14, 9 to 11 on source 15, in crossing order
    for (int c = 6; c < 12; c++) begin
      int s;
      s = c < 9 ? 0 : 1;
      if (stall_request[c] && !shared_busy[s]) begin
        served_system[c] = 1'b1;
        shared_busy[s] = 1'b1;
      end
    end
    for (int s = 0; s < 2; s++)
      if (other_valid[s] && !shared_busy[s]) begin
        other_presented[s] = 1'b1;
        event_valid[14 + s] = 1'b1;
        event_code[14 + s] = other_code[s];
        event_payload[14 + s] = other_payload[s];
      end

    for (int c = 0; c < 12; c++)
      if (served_system[c]) begin
        int s;
        s = c < 6 ? 8 + c : (c < 9 ? 14 : 15);
        event_valid[s] = 1'b1;
        event_code[s] = stall_code[c];
        event_payload[s] = stall_payload[c];
      end
  end

  assign stall_served = !rst_sys_n ? '0 : system_mode ? served_system : served_mask & stall_request;

  trace_unit #(
    .SOURCES        (16),
    .LEVELS         (8),
    .TIMESTAMP_BITS (TIMESTAMP_BITS)
  ) u_trace (
    .clk_sys,
    .rst_sys_n,
    .cfg_valid,
    .cfg_write,
    .cfg_addr,
    .cfg_wdata,
    .cfg_done,
    .cfg_rdata,
    .cfg_error,
    .event_valid   (system_mode ? event_valid : 16'd0),
    .event_code,
    .event_payload,
    .level_value,
    .trace_trigger (),
    .stall_minimum
  );
endmodule
