module flow_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,

  // requests are registered, so the bank access is one advance later
  input  logic             center_read,
  input  logic [4:0]       center_slot,
  input  logic [9:0]       center_column,
  output logic [29:0]      center_data,

  input  logic             write,
  input  logic [4:0]       write_slot,
  input  logic [9:0]       write_column,
  input  logic [29:0]      write_data,

  input  logic [3:0]       tap_read,
  input  logic [3:0][4:0]  tap_slot,
  input  logic [3:0][8:0]  tap_column_half,
  output logic [3:0][29:0] tap_data
);

  // a bank holds the slots of one row parity and the columns of one column
  // parity. its nine slots sit three to a RAM, 320 words each. the decode is
  // written as tables because synthesis turns division by three and the
  // multiplication by five into carry chains and a multiplier block.
  function automatic logic [1:0] slot_ram(logic [3:0] slot_pair);
    case (slot_pair)
      4'd0, 4'd1, 4'd2: return 2'd0;
      4'd3, 4'd4, 4'd5: return 2'd1;
      default:          return 2'd2;
    endcase
  endfunction

  function automatic logic [1:0] slot_part(logic [3:0] slot_pair);
    case (slot_pair)
      4'd0, 4'd3, 4'd6: return 2'd0;
      4'd1, 4'd4, 4'd7: return 2'd1;
      default:          return 2'd2;
    endcase
  endfunction

  // part * 320 + column half, as 64 * (5 * part + column_half[8:6]) + column_half[5:0]
  function automatic logic [9:0] slot_address(logic [3:0] slot_pair, logic [8:0] column_half);
    logic [3:0] high;
    case (slot_part(slot_pair))
      2'd0:    high = 4'(column_half[8:6]);
      2'd1:    high = 4'(column_half[8:6]) + 4'd5;
      default: high = 4'(column_half[8:6]) + 4'd10;
    endcase
    return {high, column_half[5:0]};
  endfunction

  // access registers
  logic [3:0][2:0] write_port_a;
  logic [3:0][2:0] center_port_a;
  logic [9:0]      write_address;
  logic [9:0]      center_address;
  logic [29:0]     write_value;
  logic [3:0][1:0] tap_ram;
  logic [3:0][9:0] tap_address;
  logic [1:0]      center_bank;
  logic [1:0]      center_ram;

  // port selects are reset, so that no write or read reaches a bank before
  // the first step
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_port_a  <= '0;
      center_port_a <= '0;
    end else if (enable) begin
      for (int bank = 0; bank < 4; bank++)
        for (int ram = 0; ram < 3; ram++) begin
          write_port_a[bank][ram]  <= write && {write_slot[0], write_column[0]} == 2'(bank)
                                      && slot_ram(write_slot[4:1]) == 2'(ram);
          center_port_a[bank][ram] <= center_read && {center_slot[0], center_column[0]} == 2'(bank)
                                      && slot_ram(center_slot[4:1]) == 2'(ram);
        end
    end

  always_ff @(posedge clk)
    if (enable) begin
      write_address  <= slot_address(write_slot[4:1], write_column[9:1]);
      write_value    <= write_data;
      center_address <= slot_address(center_slot[4:1], center_column[9:1]);
      center_bank    <= {center_slot[0], center_column[0]};
      center_ram     <= slot_ram(center_slot[4:1]);
      for (int bank = 0; bank < 4; bank++) begin
        tap_ram[bank]     <= slot_ram(tap_slot[bank][4:1]);
        tap_address[bank] <= slot_address(tap_slot[bank][4:1], tap_column_half[bank]);
      end
    end

  // banks
  logic [3:0][2:0][35:0] data_a;
  logic [3:0][2:0][35:0] data_b;

  for (genvar bank = 0; bank < 4; bank++) begin : banks
    for (genvar ram = 0; ram < 3; ram++) begin : rams
      cell_ram_tdp_1024x36 ram_cell (
        .clk_a  (clk),
        .en_a   (enable),
        .we_a   (write_port_a[bank][ram]),
        .addr_a (write_port_a[bank][ram] ? write_address : center_address),
        .wdata_a({6'd0, write_value}),
        .rdata_a(data_a[bank][ram]),
        .clk_b  (clk),
        .en_b   (enable),
        .we_b   (1'b0),
        .addr_b (tap_address[bank]),
        .wdata_b(36'd0),
        .rdata_b(data_b[bank][ram])
      );
    end
  end

  // output select, two advances after the access
  logic [1:0][1:0]      center_bank_delay;
  logic [1:0][1:0]      center_ram_delay;
  logic [1:0][3:0][1:0] tap_ram_delay;

  always_ff @(posedge clk)
    if (enable) begin
      center_bank_delay <= {center_bank_delay[0], center_bank};
      center_ram_delay  <= {center_ram_delay[0], center_ram};
      tap_ram_delay     <= {tap_ram_delay[0], tap_ram};
      center_data <= data_a[center_bank_delay[1]][center_ram_delay[1]][29:0];
      for (int bank = 0; bank < 4; bank++)
        tap_data[bank] <= data_b[bank][tap_ram_delay[1][bank]][29:0];
    end

`ifndef SYNTHESIS
  // port checks at the access
  logic [3:0] tap_access;
  logic [3:0][4:0] tap_access_slot;
  logic [4:0] write_access_slot;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      tap_access <= '0;
    else if (enable)
      tap_access <= tap_read;

  logic [9:0] write_access_column;
  logic [4:0] center_access_slot;
  logic [9:0] center_access_column;

  always_ff @(posedge clk)
    if (enable) begin
      tap_access_slot      <= tap_slot;
      write_access_slot    <= write_slot;
      write_access_column  <= write_column;
      center_access_slot   <= center_slot;
      center_access_column <= center_column;
    end

  // starts clear, because flops hold random values until the first reset
  logic checking;

  initial checking = 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      checking <= 1'b0;
    else if (enable)
      checking <= 1'b1;

  always_ff @(posedge clk)
    if (enable && checking)
      for (int bank = 0; bank < 4; bank++) begin
        if (|write_port_a[bank] && |center_port_a[bank])
          $error("%m: write and center read meet in bank %0d (write slot %0d column %0d, center slot %0d column %0d)",
                 bank, write_access_slot, write_access_column, center_access_slot, center_access_column);
        if (|write_port_a[bank] && tap_access[bank] && tap_access_slot[bank] == write_access_slot)
          $error("%m: tap read of slot %0d while it is written", write_access_slot);
      end
`endif

endmodule
