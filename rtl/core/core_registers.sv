module core_registers (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        core_clock_enable,

  input  logic        reg_req_toggle,
  input  logic        reg_req_write,
  input  logic [12:2] reg_req_addr,
  input  logic [31:0] reg_req_wdata,
  output logic        reg_ack_toggle,
  output logic [31:0] reg_ack_rdata,
  output logic        reg_ack_error,

  input  logic        frame_active,
  input  logic        input_stall,
  input  logic        output_stall,
  input  logic [31:0] frame_count,
  input  logic [31:0] frame_cycles,
  input  logic [31:0] cycle_counter,
  input  logic [31:0] stall_cycles,

  output logic        frame_enable,
  output logic [9:0]  width,
  output logic [8:0]  height,
  output logic [15:0] threshold,
  output logic [3:0]  fail_factor,
  output logic        range_write,
  output logic [9:0]  range_index,
  output logic [7:0]  range_value,
  output logic [7:0]  range_zero
);

  localparam logic [31:0] CORE_ID = 32'h464C_5752;

  logic phase;
  logic reg_clk;
  logic tick;

  cell_clock_divider divider (
    .clk    (clk_core),
    .enable (core_clock_enable),
    .rst_n  (rst_core_n),
    .phase  (phase),
    .reg_clk(reg_clk)
  );

  assign tick = phase && core_clock_enable;

  // request synchronizer and sequence
  logic       request_meta;
  logic       request_seen;
  logic       request_done;
  logic [1:0] wait_count;
  logic       busy;
  logic       execute;
  logic       read_range;
  logic [31:0] read_value;
  logic        error_value;

  always_ff @(posedge reg_clk or negedge rst_core_n)
    if (!rst_core_n) begin
      request_meta <= 1'b0;
      request_seen <= 1'b0;
    end else if (tick) begin
      request_meta <= reg_req_toggle;
      request_seen <= request_meta;
    end

  assign execute = !busy && request_seen != request_done;

  // register map
  logic [10:0] offset;
  logic        is_range;
  logic        width_ok;
  logic        height_ok;

  assign offset    = reg_req_addr;
  assign is_range  = offset[10];
  assign width_ok  = reg_req_wdata[31:10] == 0 && !reg_req_wdata[0]
                     && reg_req_wdata[9:0] >= 10'd16 && reg_req_wdata[9:0] <= 10'd640;
  assign height_ok = reg_req_wdata[31:9] == 0 && reg_req_wdata[8:0] >= 9'd8 && reg_req_wdata[8:0] <= 9'd400;

  always_comb begin
    read_value  = 32'd0;
    error_value = 1'b0;
    if (is_range)
      error_value = reg_req_write && frame_active;
    else
      case (offset[9:0])
        10'h000: begin read_value = CORE_ID;                                    error_value = reg_req_write; end
        10'h001: read_value = {31'd0, frame_enable};
        10'h002: begin read_value = {29'd0, output_stall, input_stall, frame_active}; error_value = reg_req_write; end
        10'h003: begin read_value = {22'd0, width};  error_value = reg_req_write && !width_ok; end
        10'h004: begin read_value = {23'd0, height}; error_value = reg_req_write && !height_ok; end
        10'h005: read_value = {16'd0, threshold};
        10'h006: read_value = {28'd0, fail_factor};
        10'h007: begin read_value = frame_count;   error_value = reg_req_write; end
        10'h008: begin read_value = frame_cycles;  error_value = reg_req_write; end
        10'h009: begin read_value = cycle_counter; error_value = reg_req_write; end
        10'h00A: begin read_value = stall_cycles;  error_value = reg_req_write; end
        default: error_value = 1'b1;
      endcase
  end

  // writes and snapshot at the execute tick, read data two ticks later so
  // that the read-back table has returned its word, toggle one tick after.
  logic [31:0] held_value;
  logic        held_error;
  logic [7:0]  shadow_value;

  always_ff @(posedge reg_clk or negedge rst_core_n)
    if (!rst_core_n) begin
      request_done   <= 1'b0;
      busy           <= 1'b0;
      wait_count     <= 2'd0;
      read_range     <= 1'b0;
      held_value     <= 32'd0;
      held_error     <= 1'b0;
      reg_ack_toggle <= 1'b0;
      reg_ack_rdata  <= 32'd0;
      reg_ack_error  <= 1'b0;
      frame_enable   <= 1'b0;
      width          <= 10'd640;
      height         <= 9'd400;
      threshold      <= 16'd29;
      fail_factor    <= 4'd2;
      range_write    <= 1'b0;
    end else if (tick) begin
      range_write <= 1'b0;
      if (execute) begin
        busy         <= 1'b1;
        wait_count   <= 2'd0;
        request_done <= request_seen;
        read_range   <= is_range && !reg_req_write;
        held_value   <= reg_req_write || error_value ? 32'd0 : read_value;
        held_error   <= error_value;
        if (reg_req_write && !error_value) begin
          if (is_range)
            range_write <= 1'b1;
          else
            case (offset[9:0])
              10'h001: frame_enable <= reg_req_wdata[0];
              10'h003: width        <= reg_req_wdata[9:0];
              10'h004: height       <= reg_req_wdata[8:0];
              10'h005: threshold    <= reg_req_wdata[15:0];
              10'h006: fail_factor  <= reg_req_wdata[3:0];
              default: ;
            endcase
        end
      end else if (busy) begin
        wait_count <= wait_count + 2'd1;
        if (wait_count == 2'd1) begin
          reg_ack_rdata <= read_range && !held_error ? {24'd0, shadow_value} : held_value;
          reg_ack_error <= held_error;
        end
        if (wait_count == 2'd2) begin
          reg_ack_toggle <= request_done;
          busy           <= 1'b0;
        end
      end
    end

  // the range table and its read-back copy
  always_ff @(posedge reg_clk)
    if (tick && execute && is_range && reg_req_write && !error_value) begin
      range_index <= offset[9:0];
      range_value <= reg_req_wdata[7:0];
      if (offset[9:0] == 10'd0)
        range_zero <= reg_req_wdata[7:0];
    end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] shadow_data;
  /* verilator lint_on UNUSEDSIGNAL */

  cell_ram_tdp_1024x18 shadow (
    .clk_a  (reg_clk),
    .en_a   (tick),
    .we_a   (execute && is_range && reg_req_write && !error_value),
    .addr_a (offset[9:0]),
    .wdata_a({10'd0, reg_req_wdata[7:0]}),
    /* verilator lint_off PINCONNECTEMPTY */
    .rdata_a(),
    /* verilator lint_on PINCONNECTEMPTY */
    .clk_b  (reg_clk),
    .en_b   (tick),
    .we_b   (1'b0),
    .addr_b (offset[9:0]),
    .wdata_b(18'd0),
    .rdata_b(shadow_data)
  );

  assign shadow_value = shadow_data[7:0];

endmodule
