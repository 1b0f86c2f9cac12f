module mem_registers (
  input  logic        clk_sys,
  input  logic        rst_sys_n,
  input  logic        rst_control_n,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,
  output logic        cfg_error,

  input  logic        initialized,
  input  logic        restarting,
  input  logic [31:0] refresh_count_gray,
  input  logic [3:0]  refresh_owed_max_gray,

  input  logic        read_granted,
  input  logic        write_granted,
  input  logic        error_returned
);
  logic [1:0]  status;
  logic [31:0] refresh_gray_sys;
  logic [3:0]  owed_gray_sys;
  logic [31:0] refresh_count;
  logic [3:0]  owed_max;
  logic [31:0] read_bursts;
  logic [31:0] write_bursts;
  logic [31:0] error_tokens;
  logic [31:0] read_value;
  logic        mapped;

  // Controller status on the power-up reset of sys, which also resets the
  // controller, so a host sys reset never clears what the controller shows.
  sync_level #(.WIDTH(2)) status_sync (
    .clk (clk_sys), .rst_n (rst_control_n), .d ({restarting, initialized}), .q (status)
  );
  sync_level #(.WIDTH(32)) refresh_sync (
    .clk (clk_sys), .rst_n (rst_control_n), .d (refresh_count_gray), .q (refresh_gray_sys)
  );
  sync_level #(.WIDTH(4)) owed_sync (
    .clk (clk_sys), .rst_n (rst_control_n), .d (refresh_owed_max_gray), .q (owed_gray_sys)
  );

  for (genvar i = 0; i < 32; i++) begin : gen_refresh_binary
    assign refresh_count[i] = ^refresh_gray_sys[31:i];
  end

  for (genvar i = 0; i < 4; i++) begin : gen_owed_binary
    assign owed_max[i] = ^owed_gray_sys[3:i];
  end

  // traffic counters
  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      read_bursts <= '0;
      write_bursts <= '0;
      error_tokens <= '0;
    end else begin
      read_bursts <= read_bursts + 32'(read_granted);
      write_bursts <= write_bursts + 32'(write_granted);
      error_tokens <= error_tokens + 32'(error_returned);
    end

  // register file
  always_comb begin
    mapped = 1'b1;
    unique case (cfg_addr)
      16'h0000: read_value = {30'd0, status};
      16'h0004: read_value = refresh_count;
      16'h0008: read_value = {28'd0, owed_max};
      16'h000C: read_value = read_bursts;
      16'h0010: read_value = write_bursts;
      16'h0014: read_value = error_tokens;
      default: begin
        read_value = '0;
        mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      cfg_done <= 1'b0;
      cfg_rdata <= '0;
      cfg_error <= 1'b0;
    end else begin
      cfg_done <= cfg_valid && !cfg_done;
      cfg_rdata <= (cfg_valid && !cfg_write && mapped) ? read_value : 32'd0;
      cfg_error <= cfg_valid && (cfg_write || !mapped);
    end

  logic unused_wdata;
  assign unused_wdata = ^cfg_wdata;
endmodule
